// ---------------------------------------------------------------------------
// tlc_tap_bank.v : working taps of two receivers
// ---------------------------------------------------------------------------
module tlc_tap_bank #(
    parameter TAPS = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,

    // bits 15..5 of the stored Q and I taps in the capture registers
    input  wire [21:0]         read_a,
    input  wire [21:0]         read_b,
    input  wire [TAPS-1:0]     load_even,
    input  wire [TAPS-1:0]     load_odd,
    input  wire                odd_from_b,

    // taps, tap k in bits 10k+9..10k
    output wire [10*TAPS-1:0]  even_i,
    output wire [10*TAPS-1:0]  even_q,
    output wire [10*TAPS-1:0]  odd_i,
    output wire [10*TAPS-1:0]  odd_q
);

    // stored tap to working tap, (stored + 32) >>> 6 clamped to +-511
    function [9:0] working_tap;
        input [10:0] upper;
        begin
            if (upper == 11'h3ff)
                working_tap = 10'h1ff;
            else if (upper == 11'h400)
                working_tap = 10'h201;
            else
                working_tap = upper[10:1] + {9'd0, upper[0]};
        end
    endfunction

    wire [19:0] rounded_a;
    wire [19:0] rounded_b;
    wire [19:0] odd_data;

    assign rounded_a = {working_tap(read_a[21:11]), working_tap(read_a[10:0])};
    assign rounded_b = {working_tap(read_b[21:11]), working_tap(read_b[10:0])};
    assign odd_data  = odd_from_b ? rounded_b : rounded_a;

    // one gated register per tap and receiver
    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : g_tap
            wire       even_clk;
            wire       odd_clk;
            reg [19:0] even_tap;
            reg [19:0] odd_tap;

            tlc_clock_gate u_gate_even (
                .clk         (clk),
                .enable      (load_even[k]),
                .test_enable (test_mode),
                .gated_clk   (even_clk)
            );

            tlc_clock_gate u_gate_odd (
                .clk         (clk),
                .enable      (load_odd[k]),
                .test_enable (test_mode),
                .gated_clk   (odd_clk)
            );

            always @(posedge even_clk or negedge rst_n) begin
                if (!rst_n)
                    even_tap <= 20'd0;
                else
                    even_tap <= rounded_a;
            end

            always @(posedge odd_clk or negedge rst_n) begin
                if (!rst_n)
                    odd_tap <= 20'd0;
                else
                    odd_tap <= odd_data;
            end

            assign even_i[10*k+9:10*k] = even_tap[9:0];
            assign even_q[10*k+9:10*k] = even_tap[19:10];
            assign odd_i[10*k+9:10*k]  = odd_tap[9:0];
            assign odd_q[10*k+9:10*k]  = odd_tap[19:10];
        end
    endgenerate

endmodule
