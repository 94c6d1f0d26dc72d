// ---------------------------------------------------------------------------
// tlc_error_latency_tb.sv : edges from the top error register to the tap write
// ---------------------------------------------------------------------------
module tlc_error_latency_tb;

    `include "tlc_sim_harness.svh"

    localparam int EXPECTED_EDGES = 5;

    // =======================================================================
    // Probes
    // =======================================================================
    // error_edge is the clock edge that loads the first nonzero error into
    // the junction's error register; write_edge[t][m] is the edge at which
    // macro m of partition t first writes a nonzero word on port B.
    longint error_edge = -1;
    longint write_edge [0:3][0:3];
    bit     early_write = 1'b0;

    initial
        foreach (write_edge[t, m])
            write_edge[t][m] = -1;

    always @(negedge clk)
        if (error_edge < 0 && (dut.u_junction.error_i != 96'd0 || dut.u_junction.error_q != 96'd0))
            error_edge = clk_cycle;

    // pins at the falling edge are those that the macro takes at the next
    // rising edge
    `define WATCH_MACRO(T, M) \
        always @(negedge clk) \
            if (dut.u_slice``T.u_lane``M.u_ram.u_macro.B_MEN && dut.u_slice``T.u_lane``M.u_ram.u_macro.B_WEN && \
                !dut.u_slice``T.u_lane``M.u_ram.u_macro.B_BIST_EN && \
                dut.u_slice``T.u_lane``M.u_ram.u_macro.B_DIN != 32'd0 && write_edge[T][M] < 0) begin \
                if (error_edge < 0) \
                    early_write = 1'b1; \
                else \
                    write_edge[T][M] = clk_cycle + 1; \
            end

    `WATCH_MACRO(0, 0)
    `WATCH_MACRO(0, 1)
    `WATCH_MACRO(0, 2)
    `WATCH_MACRO(0, 3)
    `WATCH_MACRO(1, 0)
    `WATCH_MACRO(1, 1)
    `WATCH_MACRO(1, 2)
    `WATCH_MACRO(1, 3)
    `WATCH_MACRO(2, 0)
    `WATCH_MACRO(2, 1)
    `WATCH_MACRO(2, 2)
    `WATCH_MACRO(2, 3)
    `WATCH_MACRO(3, 0)
    `WATCH_MACRO(3, 1)
    `WATCH_MACRO(3, 2)
    `WATCH_MACRO(3, 3)

    // =======================================================================
    // Sequence
    // =======================================================================
    // With every tap at zero and zero samples the error is zero, so the one
    // sample of 1,000 on every receiver gives the only nonzero write-back.
    initial begin
        logic [31:0] status;
        longint      edges;

        reset_design();
        run_bist(status);
        reg_wr(REG_TX_ENABLE, 32'hF);
        reg_wr(REG_CODE_DELAY, 32'd12);
        reg_wr(REG_CONTROL, 32'h01);

        @(negedge clk);
        raw_valid   = 1'b1;
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
        repeat (100) @(negedge clk);
        raw_i = {8{12'd1000}};
        @(negedge clk);
        raw_i = 96'd0;
        repeat (40) @(negedge clk);

        if (early_write)
            fail("a nonzero tap write came before the error");
        if (error_edge < 0)
            fail("the error register never changed");
        for (int t = 0; t < 4; t++) begin
            edges = -1;
            for (int m = 0; m < 4; m++) begin
                if (write_edge[t][m] < 0)
                    fail($sformatf("partition %0d lane %0d wrote no updated tap", t, m));
                else if (write_edge[t][m] - error_edge != EXPECTED_EDGES)
                    fail($sformatf("partition %0d lane %0d writes %0d edges after the error register",
                                   t, m, write_edge[t][m] - error_edge));
                if (edges < 0 || (write_edge[t][m] >= 0 && write_edge[t][m] - error_edge < edges))
                    edges = write_edge[t][m] - error_edge;
            end
            $display("FIGURE error_to_tap_write_cycles_slice%0d %0d", t, edges);
        end
        finish_test();
    end

    initial begin
        #1ms;
        fail("watchdog");
        finish_test();
    end

endmodule
