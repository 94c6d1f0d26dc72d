// ---------------------------------------------------------------------------
// tlc_tap_ram.v : tap memory, one two-port 256x32 macro
// ---------------------------------------------------------------------------
module tlc_tap_ram (
    input  wire        clk,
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

endmodule
