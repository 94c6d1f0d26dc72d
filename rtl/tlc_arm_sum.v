// ---------------------------------------------------------------------------
// tlc_arm_sum.v : replica sum of two partitions
// ---------------------------------------------------------------------------
module tlc_arm_sum (
    input  wire         clk,
    input  wire         rst_n,

    // spine replica registers, receiver r at 14r
    input  wire [111:0] replica_a_i,
    input  wire [111:0] replica_a_q,
    input  wire [111:0] replica_b_i,
    input  wire [111:0] replica_b_q,

    // arm sum, receiver r at 15r
    output reg  [119:0] sum_i,
    output reg  [119:0] sum_q
);

    genvar r;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_receiver
            wire signed [13:0] a_i = replica_a_i[14 * r +: 14];
            wire signed [13:0] a_q = replica_a_q[14 * r +: 14];
            wire signed [13:0] b_i = replica_b_i[14 * r +: 14];
            wire signed [13:0] b_q = replica_b_q[14 * r +: 14];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum_i[15 * r +: 15] <= 15'd0;
                    sum_q[15 * r +: 15] <= 15'd0;
                end else begin
                    sum_i[15 * r +: 15] <= {a_i[13], a_i} + {b_i[13], b_i};
                    sum_q[15 * r +: 15] <= {a_q[13], a_q} + {b_q[13], b_q};
                end
            end
        end
    endgenerate

endmodule
