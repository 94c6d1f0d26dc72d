// ---------------------------------------------------------------------------
// tlc_sample_out.v : cleaned sample output register
// ---------------------------------------------------------------------------
module tlc_sample_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sample_valid,
    input  wire [95:0] sample_i,
    input  wire [95:0] sample_q,
    output reg         clean_valid,
    output reg  [95:0] clean_i,
    output reg  [95:0] clean_q
);

    // edge E4
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clean_valid <= 1'b0;
            clean_i     <= 96'd0;
            clean_q     <= 96'd0;
        end else begin
            clean_valid <= sample_valid;
            clean_i     <= sample_i;
            clean_q     <= sample_q;
        end
    end

endmodule
