// ---------------------------------------------------------------------------
// sg13g2_slgcp_1.v : behavioral clock gate for RTL simulation
// ---------------------------------------------------------------------------
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    // enable latch, open while CLK is low
    reg enable_latched;

    always @(*)
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
