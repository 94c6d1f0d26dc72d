// ---------------------------------------------------------------------------
// tlc_junction.v : replica subtraction, errors and normalization
// ---------------------------------------------------------------------------
module tlc_junction (
    input  wire         clk,
    input  wire         rst_n,

    // raw samples from the input register (E1)
    input  wire         raw_valid,
    input  wire [95:0]  raw_i,
    input  wire [95:0]  raw_q,

    // arm sums, receiver r at 15r
    input  wire [119:0] short_i,
    input  wire [119:0] short_q,
    input  wire [119:0] long_i,
    input  wire [119:0] long_q,

    // cleaned samples (E3)
    output reg          clean_valid,
    output reg  [95:0]  clean_i,
    output reg  [95:0]  clean_q,

    // normalized errors, the top error register (E4)
    output reg  [95:0]  error_i,
    output reg  [95:0]  error_q
);

    // clamp to -2,048 .. +2,047
    function [11:0] sat12;
        input [15:0] value;
        begin
            if (value[15:11] == 5'b00000 || value[15:11] == 5'b11111) begin
                sat12 = value[11:0];
            end else if (value[15]) begin
                sat12 = 12'h800;
            end else begin
                sat12 = 12'h7FF;
            end
        end
    endfunction

    // alignment register, edge E2
    reg        align_valid;
    reg [95:0] align_i;
    reg [95:0] align_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_valid <= 1'b0;
            align_i     <= 96'd0;
            align_q     <= 96'd0;
        end else begin
            align_valid <= raw_valid;
            align_i     <= raw_i;
            align_q     <= raw_q;
        end
    end

    // valid at edge E3
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clean_valid <= 1'b0;
        end else begin
            clean_valid <= align_valid;
        end
    end

    genvar r;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_receiver

            // ----------------------------------------------------------------
            // Error and cleaned sample, edge E3
            // ----------------------------------------------------------------
            wire [11:0] raw_r_i   = align_i[12 * r +: 12];
            wire [11:0] raw_r_q   = align_q[12 * r +: 12];
            wire [14:0] short_r_i = short_i[15 * r +: 15];
            wire [14:0] short_r_q = short_q[15 * r +: 15];
            wire [14:0] long_r_i  = long_i[15 * r +: 15];
            wire [14:0] long_r_q  = long_q[15 * r +: 15];

            // raw - S - L as raw + ~S + ~L + 2, compressed to two operands
            // first so that only one carry chain sits before the clamp
            wire [15:0] raw_ext_i   = {{4{raw_r_i[11]}}, raw_r_i};
            wire [15:0] raw_ext_q   = {{4{raw_r_q[11]}}, raw_r_q};
            wire [15:0] short_inv_i = ~{short_r_i[14], short_r_i};
            wire [15:0] short_inv_q = ~{short_r_q[14], short_r_q};
            wire [15:0] long_inv_i  = ~{long_r_i[14], long_r_i};
            wire [15:0] long_inv_q  = ~{long_r_q[14], long_r_q};

            wire [15:0] partial_i = raw_ext_i ^ short_inv_i ^ long_inv_i;
            wire [15:0] partial_q = raw_ext_q ^ short_inv_q ^ long_inv_q;
            wire [14:0] carries_i = (raw_ext_i[14:0] & short_inv_i[14:0])
                                  | (raw_ext_i[14:0] & long_inv_i[14:0])
                                  | (short_inv_i[14:0] & long_inv_i[14:0]);
            wire [14:0] carries_q = (raw_ext_q[14:0] & short_inv_q[14:0])
                                  | (raw_ext_q[14:0] & long_inv_q[14:0])
                                  | (short_inv_q[14:0] & long_inv_q[14:0]);

            wire [15:0] difference_i;
            wire [15:0] difference_q;

            assign difference_i = partial_i + {carries_i, 1'b1} + 16'd1;
            assign difference_q = partial_q + {carries_q, 1'b1} + 16'd1;

            reg [15:0] exact_i;
            reg [15:0] exact_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    exact_i                <= 16'd0;
                    exact_q                <= 16'd0;
                    clean_i[12 * r +: 12]  <= 12'd0;
                    clean_q[12 * r +: 12]  <= 12'd0;
                end else begin
                    exact_i                <= difference_i;
                    exact_q                <= difference_q;
                    clean_i[12 * r +: 12]  <= sat12(difference_i);
                    clean_q[12 * r +: 12]  <= sat12(difference_q);
                end
            end

            // ----------------------------------------------------------------
            // Normalized error and magnitude mean, edge E4
            // ----------------------------------------------------------------
            reg  [15:0] mean;
            reg  [3:0]  shift;

            always @(*) begin
                if (mean[15]) begin
                    shift = 4'd8;
                end else if (mean[14]) begin
                    shift = 4'd7;
                end else if (mean[13]) begin
                    shift = 4'd6;
                end else if (mean[12]) begin
                    shift = 4'd5;
                end else if (mean[11]) begin
                    shift = 4'd4;
                end else if (mean[10]) begin
                    shift = 4'd3;
                end else if (mean[9]) begin
                    shift = 4'd2;
                end else if (mean[8]) begin
                    shift = 4'd1;
                end else begin
                    shift = 4'd0;
                end
            end

            wire signed [15:0] signed_i = exact_i;
            wire signed [15:0] signed_q = exact_q;
            wire        [15:0] scaled_i;
            wire        [15:0] scaled_q;

            assign scaled_i = signed_i >>> shift;
            assign scaled_q = signed_q >>> shift;

            // The new mean, mean + ((a - mean) >>> 4), equals (15 mean + a) >> 4.
            // The sum is formed from four operands in carry-save form, with
            // |e| taken as (e ^ sign) + sign and all the +1 terms in the low
            // bits of 16 mean, so that the loop holds a single carry chain.
            wire sign_i = exact_i[15];
            wire sign_q = exact_q[15];

            wire [19:0] mean_times_16 = {mean, 2'b00, sign_i | sign_q, ~(sign_i ^ sign_q)};
            wire [19:0] mean_negated  = {4'hF, ~mean};
            wire [19:0] flipped_i     = {4'h0, exact_i ^ {16{sign_i}}};
            wire [19:0] flipped_q     = {4'h0, exact_q ^ {16{sign_q}}};

            wire [19:0] level1_sum   = mean_times_16 ^ mean_negated ^ flipped_i;
            wire [18:0] level1_carry = (mean_times_16[18:0] & mean_negated[18:0])
                                     | (mean_times_16[18:0] & flipped_i[18:0])
                                     | (mean_negated[18:0] & flipped_i[18:0]);
            wire [19:0] level1_shift = {level1_carry, 1'b0};
            wire [19:0] level2_sum   = level1_sum ^ level1_shift ^ flipped_q;
            wire [18:0] level2_carry = (level1_sum[18:0] & level1_shift[18:0])
                                     | (level1_sum[18:0] & flipped_q[18:0])
                                     | (level1_shift[18:0] & flipped_q[18:0]);

            /* verilator lint_off UNUSEDSIGNAL */
            wire [19:0] weighted;
            /* verilator lint_on UNUSEDSIGNAL */

            assign weighted = level2_sum + {level2_carry, 1'b0};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    mean                  <= 16'd0;
                    error_i[12 * r +: 12] <= 12'd0;
                    error_q[12 * r +: 12] <= 12'd0;
                end else if (clean_valid) begin
                    mean                  <= weighted[19:4];
                    error_i[12 * r +: 12] <= sat12(scaled_i);
                    error_q[12 * r +: 12] <= sat12(scaled_q);
                end else begin
                    error_i[12 * r +: 12] <= 12'd0;
                    error_q[12 * r +: 12] <= 12'd0;
                end
            end
        end
    endgenerate

endmodule
