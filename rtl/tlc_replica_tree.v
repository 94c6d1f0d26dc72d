// ---------------------------------------------------------------------------
// tlc_replica_tree.v : replica of one receiver component
// ---------------------------------------------------------------------------
module tlc_replica_tree #(
    parameter TAPS = 8
) (
    input  wire                clk,
    input  wire                rst_n,

    // history positions 0 .. TAPS-1
    input  wire [TAPS-1:0]     chip,
    input  wire [TAPS-1:0]     active,

    // working taps, tap k in bits 10k+9..10k
    input  wire [10*TAPS-1:0]  taps,

    // sum of the stage 1 registers
    output wire [13:0]         replica
);

    // Taps 0 .. FIRST-1 form the first half, the rest the second.
    localparam FIRST = (TAPS + 1) / 2;

    // operands: -w as ~w + 1, the ones are added with the half
    wire [11:0]     operand [0:TAPS-1];
    wire [TAPS-1:0] negate;

    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : g_operand
            assign negate[k]  = active[k] & chip[k];
            assign operand[k] = ({{2{taps[10*k+9]}}, taps[10*k+9:10*k]} & {12{active[k]}}) ^ {12{negate[k]}};
        end
    endgenerate

    // half sums
    reg [11:0] sum_first;
    reg [11:0] sum_second;
    integer    i;

    always @(*) begin
        sum_first = 12'd0;
        for (i = 0; i < FIRST; i = i + 1)
            sum_first = sum_first + operand[i] + {11'd0, negate[i]};
    end

    always @(*) begin
        sum_second = 12'd0;
        for (i = FIRST; i < TAPS; i = i + 1)
            sum_second = sum_second + operand[i] + {11'd0, negate[i]};
    end

    // stage 1
    reg [11:0] half_first;
    reg [11:0] half_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_first  <= 12'd0;
            half_second <= 12'd0;
        end else begin
            half_first  <= sum_first;
            half_second <= sum_second;
        end
    end

    // stage 2 ends in the replica output register
    assign replica = {{2{half_first[11]}}, half_first} + {{2{half_second[11]}}, half_second};

endmodule
