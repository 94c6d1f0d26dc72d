// ---------------------------------------------------------------------------
// tlc_bist_fault_tb.sv : BIST finds a stuck-at bit in one macro
// ---------------------------------------------------------------------------
module tlc_bist_fault_tb;

    `include "tlc_sim_harness.svh"

    initial begin
        int          partition;
        int          lane;
        logic [31:0] status;
        logic [15:0] expected;

        if (!$value$plusargs("fault_partition=%d", partition) || !$value$plusargs("fault_lane=%d", lane)) begin
            fail("the planted fault needs +fault_partition and +fault_lane");
            finish_test();
        end
        expected = 16'd1 << (4 * partition + lane);

        reset_design();
        run_bist(status);
        $display("INFO fault in partition %0d lane %0d: BIST_STATUS 0x%08h", partition, lane, status);
        if (status[15:0] !== expected)
            fail($sformatf("BIST_STATUS.fail is 0x%04h, expected 0x%04h", status[15:0], expected));
        if (status[17] !== 1'b0)
            fail("BIST_STATUS.busy still set with done");
        finish_test();
    end

    initial begin
        #2ms;
        fail("watchdog");
        finish_test();
    end

endmodule
