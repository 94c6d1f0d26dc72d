// ---------------------------------------------------------------------------
// tlc_tb_reg.svh : register map and register-port driver tasks
// ---------------------------------------------------------------------------

// ===========================================================================
// Register map
// ===========================================================================
localparam logic [11:0] REG_ID           = 12'h000;
localparam logic [11:0] REG_CONTROL      = 12'h001;
localparam logic [11:0] REG_CODE_DELAY   = 12'h002;
localparam logic [11:0] REG_TX_ENABLE    = 12'h003;
localparam logic [11:0] REG_FRAME_LENGTH = 12'h004;
localparam logic [11:0] REG_STATUS       = 12'h008;
localparam logic [11:0] REG_BIST_CONTROL = 12'h009;
localparam logic [11:0] REG_BIST_STATUS  = 12'h00A;
localparam logic [11:0] REG_BIST_CYCLES  = 12'h00B;
localparam logic [11:0] REG_TAP_ADDR     = 12'h00C;
localparam logic [11:0] REG_TAP_DATA     = 12'h00D;
localparam logic [11:0] REG_SEED_BASE    = 12'h010;

localparam logic [31:0] ID_VALUE         = 32'h544C_4301;
localparam int          REG_TIMEOUT      = 400;

// reset values of SEED_A<t>, SEED_B<t>, SEED_C<t>, SEED_S<t>, by address
localparam logic [31:0] RESET_SEEDS [0:15] = '{
    32'h005D_E9E1, 32'h00ED_D1A2, 32'h0781_6A04, 32'h0000_0005,
    32'h0037_A3B9, 32'h1109_6CA4, 32'h153A_8003, 32'h0000_0023,
    32'h002E_C8FD, 32'h01AC_0E8D, 32'h1870_5043, 32'h0000_002D,
    32'h0014_7D90, 32'h1C78_4E3A, 32'h2664_BD93, 32'h0000_0035};

// ===========================================================================
// Failure count
// ===========================================================================
int errors = 0;

task automatic fail(input string what);
    errors++;
    if (errors <= 30)
        $display("ERROR at %0.1f ns: %s", $realtime, what);
    if (errors == 30)
        $display("ERROR further errors are only counted");
endtask

// ===========================================================================
// Four-phase transfer on cfg_clk
// ===========================================================================
// Inputs change and outputs are sampled 1 ns after the cfg_clk edge, so the
// bench never races the design's registers.
logic        reg_req         = 1'b0;
logic        reg_write       = 1'b0;
logic [11:0] reg_addr        = 12'd0;
logic [31:0] reg_wdata       = 32'd0;

longint      reg_raise_cycle = 0;
longint      reg_ack_cycle   = 0;
realtime     reg_raise_time  = 0;
realtime     reg_ack_time    = 0;

task automatic reg_transfer(input logic write, input logic [11:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            input bit start_now = 1'b0);
    int waited;

    if (!start_now) begin
        @(posedge cfg_clk);
        #1;
    end
    reg_write       = write;
    reg_addr        = addr;
    reg_wdata       = wdata;
    reg_req         = 1'b1;
    reg_raise_cycle = clk_cycle;
    reg_raise_time  = $realtime;

    waited = 0;
    do begin
        @(posedge cfg_clk);
        #1;
        waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    if (!reg_ack) begin
        fail($sformatf("no acknowledgement for the %s of 0x%03h", write ? "write" : "read", addr));
        reg_req = 1'b0;
        rdata   = 32'hDEAD_0000;
        return;
    end
    rdata         = reg_rdata;
    reg_ack_cycle = clk_cycle;
    reg_ack_time  = $realtime;
    reg_req       = 1'b0;

    waited = 0;
    do begin
        @(posedge cfg_clk);
        #1;
        waited++;
    end while (reg_ack && waited < REG_TIMEOUT);
    if (reg_ack)
        fail($sformatf("reg_ack stays high after the request of 0x%03h fell", addr));
    if (write && rdata !== 32'd0)
        fail($sformatf("reg_rdata is 0x%08h after the write of 0x%03h, expected 0", rdata, addr));
endtask

task automatic reg_wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1'b1, addr, data, ignored);
endtask

task automatic reg_rd(input logic [11:0] addr, output logic [31:0] data);
    reg_transfer(1'b0, addr, 32'd0, data);
endtask

task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_rd(addr, value);
    if (value !== expected)
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
endtask

// ===========================================================================
// Host tap access
// ===========================================================================
function automatic logic [31:0] tap_address(input int partition, input int lane,
                                            input int profile, input int slot);
    return {20'd0, partition[1:0], lane[1:0], profile[3:0], slot[3:0]};
endfunction

task automatic tap_wr(input int partition, input int lane, input int profile, input int slot,
                      input logic [31:0] data);
    reg_wr(REG_TAP_ADDR, tap_address(partition, lane, profile, slot));
    reg_wr(REG_TAP_DATA, data);
endtask

task automatic tap_rd(input int partition, input int lane, input int profile, input int slot,
                      output logic [31:0] data);
    reg_wr(REG_TAP_ADDR, tap_address(partition, lane, profile, slot));
    reg_rd(REG_TAP_DATA, data);
endtask

task automatic tap_expect(input int partition, input int lane, input int profile, input int slot,
                          input logic [31:0] expected, input string what);
    logic [31:0] value;
    tap_rd(partition, lane, profile, slot, value);
    if (value !== expected)
        fail($sformatf("%s: tap word %0d/%0d/%0d/%0d reads 0x%08h, expected 0x%08h",
                       what, partition, lane, profile, slot, value, expected));
endtask
