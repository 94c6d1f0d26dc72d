// ---------------------------------------------------------------------------
// tlc_revision.v : metal-programmable revision byte
// ---------------------------------------------------------------------------
module tlc_revision #(
    parameter [7:0] REVISION = 8'h00
) (
    output wire [7:0] revision
);

    // Each bit has a tie-high and a tie-low cell of its own, and its net
    // reaches one of them. The layout keeps both in place, so a change of
    // metal and via layers alone can set the bit to either value.
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bit_source
            wire high;
            wire low;

            (* keep *)
            sg13g2_tiehi u_high (
                .L_HI (high)
            );

            (* keep *)
            sg13g2_tielo u_low (
                .L_LO (low)
            );

            assign revision[b] = REVISION[b] ? high : low;
        end
    endgenerate

endmodule
