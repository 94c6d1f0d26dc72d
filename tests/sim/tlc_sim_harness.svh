// ---------------------------------------------------------------------------
// tlc_sim_harness.svh : clocks, design and resets for the own tests
// ---------------------------------------------------------------------------

// ===========================================================================
// Clocks
// ===========================================================================
logic   clk       = 1'b0;
logic   cfg_clk   = 1'b0;
longint clk_cycle = 0;

always #3.75 clk = ~clk;

initial begin
    #3.3;
    forever #10 cfg_clk = ~cfg_clk;
end

always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

// ===========================================================================
// Design
// ===========================================================================
logic        rst_n         = 1'b0;
logic        cfg_rst_n     = 1'b0;
logic        raw_valid     = 1'b0;
logic [95:0] raw_i         = 96'd0;
logic [95:0] raw_q         = 96'd0;
logic        frame_start   = 1'b0;
logic [3:0]  frame_profile = 4'd0;
logic        test_mode     = 1'b0;
logic        scan_en       = 1'b0;
logic [28:0] scan_in       = 29'd0;
wire         clean_valid;
wire  [95:0] clean_i;
wire  [95:0] clean_q;
wire         reg_ack;
wire  [31:0] reg_rdata;
wire  [28:0] scan_out;

`include "tlc_tb_reg.svh"

tlc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .raw_valid     (raw_valid),
    .raw_i         (raw_i),
    .raw_q         (raw_q),
    .clean_valid   (clean_valid),
    .clean_i       (clean_i),
    .clean_q       (clean_q),
    .frame_start   (frame_start),
    .frame_profile (frame_profile),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
);

// ===========================================================================
// Common steps
// ===========================================================================
task automatic reset_design();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n     = 1'b1;
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
endtask

task automatic run_bist(output logic [31:0] status);
    longint start;
    reg_wr(REG_BIST_CONTROL, 32'd1);
    start = clk_cycle;
    do
        reg_rd(REG_BIST_STATUS, status);
    while (!status[16] && clk_cycle - start < 20000);
    if (!status[16])
        fail("BIST not done after 20,000 cycles");
endtask

task automatic finish_test();
    if (errors == 0)
        $display("TEST PASS");
    else begin
        $error("TEST FAIL: %0d errors", errors);
    end
    $finish;
endtask
