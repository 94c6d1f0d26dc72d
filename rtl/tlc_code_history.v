// ---------------------------------------------------------------------------
// tlc_code_history.v : chip lead registers and code history
// ---------------------------------------------------------------------------
module tlc_code_history #(
    parameter TAPS = 8
) (
    input  wire                clk,
    input  wire                rst_n,

    // code input register
    input  wire                code_chip,
    input  wire                code_active,
    input  wire                code_first,
    input  wire [3:0]          code_profile,

    // first lead register
    output wire                lead_first,
    output wire [3:0]          lead_profile,

    // positions 0 .. TAPS-1 for the trees
    output wire [TAPS-1:0]     tree_chip,
    output wire [TAPS-1:0]     tree_active,

    // Positions 7 .. TAPS+6 for the engines. The engine registers its chip
    // one edge before the tap sum, which finds chip n-k at position 8+k.
    output wire [TAPS-1:0]     pair_chip,
    output wire [TAPS-1:0]     pair_active
);

    // lead registers 1 to 4
    reg [3:0]       lead_chip;
    reg [3:0]       lead_active;
    reg             first_q;
    reg [3:0]       profile_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_chip   <= 4'd0;
            lead_active <= 4'd0;
            first_q     <= 1'b0;
            profile_q   <= 4'd0;
        end else begin
            lead_chip   <= {lead_chip[2:0], code_chip};
            lead_active <= {lead_active[2:0], code_active};
            first_q     <= code_first;
            profile_q   <= code_profile;
        end
    end

    assign lead_first   = first_q;
    assign lead_profile = profile_q;

    // history positions 0 .. TAPS+6
    localparam DEPTH = TAPS + 7;

    reg [DEPTH-1:0] chip_q;
    reg [DEPTH-1:0] active_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_q   <= {DEPTH{1'b0}};
            active_q <= {DEPTH{1'b0}};
        end else begin
            chip_q   <= {chip_q[DEPTH-2:0], lead_chip[3]};
            active_q <= {active_q[DEPTH-2:0], lead_active[3]};
        end
    end

    assign tree_chip   = chip_q[TAPS-1:0];
    assign tree_active = active_q[TAPS-1:0];
    assign pair_chip   = chip_q[TAPS+6:7];
    assign pair_active = active_q[TAPS+6:7];

endmodule
