// ---------------------------------------------------------------------------
// tlc_tap_ram.v : tap memory, one two-port 256x32 macro
// ---------------------------------------------------------------------------
module tlc_tap_ram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // port A, sweep and profile reads
    input  wire        a_men,
    input  wire        a_ren,
    input  wire [7:0]  a_addr,
    output wire [31:0] a_dout,

    // port B, write-back, profile reads and host access
    input  wire        b_men,
    input  wire        b_wen,
    input  wire        b_ren,
    input  wire [7:0]  b_addr,
    input  wire [31:0] b_din,
    output wire [31:0] b_dout,

    // macro BIST port
    input  wire        bist_en_a,
    input  wire        bist_en_b,
    input  wire        bist_men_a,
    input  wire        bist_men_b,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_din
);

    // macro clock, stopped in test mode so that scan shift cannot access it
    wire ram_clk;

    tlc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (~test_mode),
        .test_enable (1'b0),
        .gated_clk   (ram_clk)
    );

    // all four clock pins share one net; the macro selects with *_BIST_EN
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (ram_clk),
        .A_MEN       (a_men),
        .A_WEN       (1'b0),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (32'd0),
        .A_BIST_CLK  (ram_clk),
        .A_BIST_EN   (bist_en_a),
        .A_BIST_MEN  (bist_men_a),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (32'hffffffff),
        .B_CLK       (ram_clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (32'hffffffff),
        .B_BIST_CLK  (ram_clk),
        .B_BIST_EN   (bist_en_b),
        .B_BIST_MEN  (bist_men_b),
        .B_BIST_WEN  (bist_wen),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (bist_din),
        .B_BIST_BM   (32'hffffffff)
    );

    // ========================================================================
    // BIST_EN rule of the macro
    // ========================================================================

    // MEN and BIST_MEN of a port are low at the macro edges just before and
    // just after every change of that port's BIST_EN. The check rests while
    // any of its inputs is unknown, in reset and in test mode.
    wire [4:0] rule_a_inputs;
    wire [4:0] rule_b_inputs;
    wire       rule_a_known;
    wire       rule_b_known;
    wire       rule_a_busy;
    wire       rule_b_busy;

    assign rule_a_inputs = {rst_n, test_mode, bist_en_a, a_men, bist_men_a};
    assign rule_b_inputs = {rst_n, test_mode, bist_en_b, b_men, bist_men_b};
    assign rule_a_known  = ((^rule_a_inputs) === 1'b0) || ((^rule_a_inputs) === 1'b1);
    assign rule_b_known  = ((^rule_b_inputs) === 1'b0) || ((^rule_b_inputs) === 1'b1);
    assign rule_a_busy   = a_men | bist_men_a;
    assign rule_b_busy   = b_men | bist_men_b;

    // rst_n only switches the check off here, it clocks nothing
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge ram_clk) disable iff (!rst_n || test_mode)
        !(rule_a_known && ($past(rule_a_known) === 1'b1) && (bist_en_a != $past(bist_en_a)) && (rule_a_busy || $past(rule_a_busy))));

    assert property (@(posedge ram_clk) disable iff (!rst_n || test_mode)
        !(rule_b_known && ($past(rule_b_known) === 1'b1) && (bist_en_b != $past(bist_en_b)) && (rule_b_busy || $past(rule_b_busy))));
    /* verilator lint_on SYNCASYNCNET */

endmodule
