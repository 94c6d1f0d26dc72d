// ---------------------------------------------------------------------------
// tlc_sample_in.v : raw sample input register
// ---------------------------------------------------------------------------
module tlc_sample_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        raw_valid,
    input  wire [95:0] raw_i,
    input  wire [95:0] raw_q,
    output reg         sample_valid,
    output reg  [95:0] sample_i,
    output reg  [95:0] sample_q
);

    // edge E1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_i     <= 96'd0;
            sample_q     <= 96'd0;
        end else begin
            sample_valid <= raw_valid;
            sample_i     <= raw_i;
            sample_q     <= raw_q;
        end
    end

endmodule
