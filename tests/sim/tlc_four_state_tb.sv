// ---------------------------------------------------------------------------
// tlc_four_state_tb.sv : no output is unknown after reset
// ---------------------------------------------------------------------------
module tlc_four_state_tb;

    `include "tlc_sim_harness.svh"

    // =======================================================================
    // Output check
    // =======================================================================
    bit     checking = 1'b0;
    longint checked  = 0;
    int     unknown  = 0;

    always @(negedge clk)
        if (checking) begin
            checked++;
            if ($isunknown({clean_valid, reg_ack}) || $isunknown({clean_i, clean_q, reg_rdata, scan_out})) begin
                if (unknown < 5)
                    fail($sformatf("cycle %0d: clean_valid %b reg_ack %b clean_i %h clean_q %h reg_rdata %h scan_out %h",
                                   clk_cycle, clean_valid, reg_ack, clean_i, clean_q, reg_rdata, scan_out));
                unknown++;
            end
        end

    // =======================================================================
    // Traffic
    // =======================================================================
    bit traffic = 1'b0;

    always @(negedge clk)
        if (traffic) begin
            raw_valid = $urandom_range(0, 7) != 0;
            raw_i     = {$urandom, $urandom, $urandom};
            raw_q     = {$urandom, $urandom, $urandom};
        end

    // =======================================================================
    // Sequence
    // =======================================================================
    // Stored taps are unknown until BIST or the host writes them, so taps are
    // read only after BIST.
    initial begin
        logic [31:0] value;

        if ($test$plusargs("no_reset")) begin
            rst_n     = 1'b1;
            cfg_rst_n = 1'b1;
            repeat (20) @(negedge clk);
        end else
            reset_design();
        checking = 1'b1;
        traffic  = 1'b1;

        repeat (100) @(negedge clk);
        reg_expect(REG_ID, id_value, "ID");
        reg_wr(REG_CONTROL, 32'h31);
        reg_expect(REG_CONTROL, 32'h31, "CONTROL");
        reg_wr(REG_CONTROL, 32'h00);

        run_bist(value);
        reg_wr(REG_TX_ENABLE, 32'hF);
        reg_wr(REG_CONTROL, 32'h41);
        @(negedge clk);
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
        repeat (300) @(negedge clk);
        reg_wr(REG_CONTROL, 32'h00);
        tap_rd(1, 2, 0, 3, value);
        repeat (50) @(negedge clk);

        $display("INFO %0d cycles checked, %0d with an unknown output", checked, unknown);
        finish_test();
    end

    initial begin
        #1ms;
        fail("watchdog");
        finish_test();
    end

endmodule
