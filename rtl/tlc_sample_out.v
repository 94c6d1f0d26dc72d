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

    // Local reset, a plain copy of the core reset one cycle later
    // The core reset's tree spans the die, and cleared through it the output
    // registers would miss the output budget at the reset edge. This copy
    // sits beside them and drives only their clears.
    reg local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    // edge E4
    always @(posedge clk or negedge local_rst_n) begin
        if (!local_rst_n) begin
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
