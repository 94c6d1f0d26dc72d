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

localparam logic [23:0] ID_PREFIX        = 24'h544C43;
localparam logic [7:0]  ID_REVISION      = 8'h02;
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
// Expected ID
// ===========================================================================
// +revision=HH replaces the release's revision byte, so that a layout-only
// revision runs the same checks without a change of the bench.
logic [31:0] id_value = {ID_PREFIX, ID_REVISION};

initial begin
    string      text;
    logic [7:0] revision;

    if ($value$plusargs("revision=%s", text)) begin
        revision = 8'hxx;
        void'($sscanf(text, "%h", revision));
        if (text.len() != 2 || $isunknown(revision) || $sformatf("%02h", revision) != text.tolower())
            fail($sformatf("+revision=%s is not two hex digits", text));
        else
            id_value = {ID_PREFIX, revision};
    end
end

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

// cfg_clk edges so far, and the count at the last acknowledgement
longint      reg_cfg_edges   = 0;
longint      reg_ack_edge    = -8;

// with reg_early set, a request is raised as soon as reg_ack is seen low
bit          reg_early       = 1'b0;
bit          reg_raised_early = 1'b0;

always @(posedge cfg_clk)
    reg_cfg_edges++;

// After reg_ack rose on edge D the port takes a new request on edge D+3 or
// D+4. Raising it no earlier than 1 ns after D+3 makes the port take it on
// the first edge that sees it, so the bench knows that edge exactly.
task automatic wait_port_free();
    while (reg_cfg_edges < reg_ack_edge + 3) begin
        @(posedge cfg_clk);
        #1;
    end
endtask

task automatic reg_transfer(input logic write, input logic [11:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            input bit start_now = 1'b0);
    int waited;

    if (reg_early) begin
        while (reg_ack) begin
            @(posedge cfg_clk);
            #1;
        end
    end else begin
        if (!start_now) begin
            @(posedge cfg_clk);
            #1;
        end
        wait_port_free();
    end
    reg_raised_early = reg_early;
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
    reg_ack_edge  = reg_cfg_edges;
    reg_req       = 1'b0;
`ifdef REG_TRANSFER_DONE
    `REG_TRANSFER_DONE
`endif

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
