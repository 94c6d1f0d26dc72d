// ---------------------------------------------------------------------------
// RM_IHPSG13_2P_256x32_c2_bm_bist.v : two-port memory with a planted fault
// ---------------------------------------------------------------------------
// The instance under u_slice<fault_partition>.u_lane<fault_lane> holds bit
// fault_bit of every word stuck at fault_value. +no_fault plants nothing.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [7:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [7:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    // =======================================================================
    // Planted fault
    // =======================================================================
    reg  [31:0] stuck_mask  = 32'd0;
    reg  [31:0] stuck_value = 32'd0;

    function automatic bit path_holds(input string path, input string part);
        for (int i = 0; i + part.len() <= path.len(); i++)
            if (path.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        int partition;
        int lane;
        int bit_index;
        int value;

        if (!$test$plusargs("no_fault") &&
            $value$plusargs("fault_partition=%d", partition) &&
            $value$plusargs("fault_lane=%d", lane) &&
            $value$plusargs("fault_bit=%d", bit_index) &&
            $value$plusargs("fault_value=%d", value) &&
            path_holds($sformatf("%m"), $sformatf("u_slice%0d.u_lane%0d.", partition, lane))) begin
            stuck_mask  = 32'd1 << bit_index;
            stuck_value = value != 0 ? stuck_mask : 32'd0;
            $display("INFO %m: bit %0d stuck at %0d", bit_index, value != 0);
        end
    end

    function automatic [31:0] faulty(input [31:0] word);
        faulty = (word & ~stuck_mask) | stuck_value;
    endfunction

    // =======================================================================
    // Array and ports
    // =======================================================================
    // Each port takes its BIST pins while its *_BIST_EN is high. An access
    // is made at the rising clock edge while MEN is high; a write merges DIN
    // under the bit mask, and a read registers the word on DOUT, which holds
    // until the next read.
    reg  [31:0] memory [0:255];
    reg  [31:0] a_data;
    reg  [31:0] b_data;

    wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

    wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
    wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

    always @(posedge a_clk)
        if (a_men) begin
            if (a_wen)
                memory[a_addr] <= faulty((memory[a_addr] & ~a_bm) | (a_din & a_bm));
            if (a_ren)
                a_data <= faulty(a_wen ? (memory[a_addr] & ~a_bm) | (a_din & a_bm) : memory[a_addr]);
        end

    always @(posedge b_clk)
        if (b_men) begin
            if (b_wen)
                memory[b_addr] <= faulty((memory[b_addr] & ~b_bm) | (b_din & b_bm));
            if (b_ren)
                b_data <= faulty(b_wen ? (memory[b_addr] & ~b_bm) | (b_din & b_bm) : memory[b_addr]);
        end

    assign A_DOUT = a_data;
    assign B_DOUT = b_data;

endmodule
