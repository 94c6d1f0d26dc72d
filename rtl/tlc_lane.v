// ---------------------------------------------------------------------------
// tlc_lane.v : one macro with its engine, taps and trees
// ---------------------------------------------------------------------------
module tlc_lane #(
    parameter TAPS = 8,
    parameter LANE = 0
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,

    // code
    input  wire                lead_first,
    input  wire [3:0]          lead_profile,
    input  wire [TAPS-1:0]     tree_chip,
    input  wire [TAPS-1:0]     tree_active,
    input  wire [TAPS-1:0]     pair_chip,
    input  wire [TAPS-1:0]     pair_active,

    // errors of receivers 2m and 2m+1
    input  wire [11:0]         error_even_i,
    input  wire [11:0]         error_even_q,
    input  wire [11:0]         error_odd_i,
    input  wire [11:0]         error_odd_q,

    // control
    input  wire                ctrl_adapt,
    input  wire [3:0]          ctrl_mu_shift,
    input  wire                ctrl_bist_hold,

    // host tap access
    input  wire                host_req,
    input  wire                host_write,
    input  wire [1:0]          host_lane,
    input  wire [7:0]          host_addr,
    input  wire [31:0]         host_wdata,
    output wire                host_done,
    output wire [31:0]         host_data,

    // memory BIST
    input  wire                bist_en_a,
    input  wire                bist_en_b,
    input  wire                bist_men,
    input  wire                bist_wen,
    input  wire                bist_ren,
    input  wire [7:0]          bist_addr,
    input  wire                bist_data,
    output wire                bist_fail,

    // replicas of receivers 2m and 2m+1
    output wire [13:0]         replica_even_i,
    output wire [13:0]         replica_even_q,
    output wire [13:0]         replica_odd_i,
    output wire [13:0]         replica_odd_q
);

    // macro pins
    wire        ram_a_men;
    wire [7:0]  ram_a_addr;
    wire [31:0] ram_a_dout;
    wire        ram_b_men;
    wire        ram_b_wen;
    wire        ram_b_ren;
    wire [7:0]  ram_b_addr;
    wire [31:0] ram_b_din;
    wire [31:0] ram_b_dout;
    wire        ram_bist_en_a;
    wire        ram_bist_en_b;
    wire        ram_bist_men_a;
    wire        ram_bist_men_b;
    wire        ram_bist_wen;
    wire        ram_bist_ren;
    wire [7:0]  ram_bist_addr;
    wire [31:0] ram_bist_din;

    // working tap loads
    wire [21:0]        read_a;
    wire [21:0]        read_b;
    wire [TAPS-1:0]    load_even;
    wire [TAPS-1:0]    load_odd;
    wire               odd_from_b;
    wire [10*TAPS-1:0] even_i;
    wire [10*TAPS-1:0] even_q;
    wire [10*TAPS-1:0] odd_i;
    wire [10*TAPS-1:0] odd_q;

    // Tap memory
    tlc_tap_ram u_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .a_men       (ram_a_men),
        .a_ren       (ram_a_men),
        .a_addr      (ram_a_addr),
        .a_dout      (ram_a_dout),
        .b_men       (ram_b_men),
        .b_wen       (ram_b_wen),
        .b_ren       (ram_b_ren),
        .b_addr      (ram_b_addr),
        .b_din       (ram_b_din),
        .b_dout      (ram_b_dout),
        .bist_en_a   (ram_bist_en_a),
        .bist_en_b   (ram_bist_en_b),
        .bist_men_a  (ram_bist_men_a),
        .bist_men_b  (ram_bist_men_b),
        .bist_wen    (ram_bist_wen),
        .bist_ren    (ram_bist_ren),
        .bist_addr   (ram_bist_addr),
        .bist_din    (ram_bist_din)
    );

    // Engine
    tlc_tap_engine #(
        .TAPS (TAPS),
        .LANE (LANE)
    ) u_engine (
        .clk            (clk),
        .rst_n          (rst_n),
        .lead_first     (lead_first),
        .lead_profile   (lead_profile),
        .pair_chip      (pair_chip),
        .pair_active    (pair_active),
        .error_even_i   (error_even_i),
        .error_even_q   (error_even_q),
        .error_odd_i    (error_odd_i),
        .error_odd_q    (error_odd_q),
        .ctrl_adapt     (ctrl_adapt),
        .ctrl_mu_shift  (ctrl_mu_shift),
        .ctrl_bist_hold (ctrl_bist_hold),
        .host_req       (host_req),
        .host_write     (host_write),
        .host_lane      (host_lane),
        .host_addr      (host_addr),
        .host_wdata     (host_wdata),
        .host_done      (host_done),
        .host_data      (host_data),
        .bist_en_a      (bist_en_a),
        .bist_en_b      (bist_en_b),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_fail      (bist_fail),
        .ram_a_men      (ram_a_men),
        .ram_a_addr     (ram_a_addr),
        .ram_a_dout     (ram_a_dout),
        .ram_b_men      (ram_b_men),
        .ram_b_wen      (ram_b_wen),
        .ram_b_ren      (ram_b_ren),
        .ram_b_addr     (ram_b_addr),
        .ram_b_din      (ram_b_din),
        .ram_b_dout     (ram_b_dout),
        .ram_bist_en_a  (ram_bist_en_a),
        .ram_bist_en_b  (ram_bist_en_b),
        .ram_bist_men_a (ram_bist_men_a),
        .ram_bist_men_b (ram_bist_men_b),
        .ram_bist_wen   (ram_bist_wen),
        .ram_bist_ren   (ram_bist_ren),
        .ram_bist_addr  (ram_bist_addr),
        .ram_bist_din   (ram_bist_din),
        .read_a         (read_a),
        .read_b         (read_b),
        .load_even      (load_even),
        .load_odd       (load_odd),
        .odd_from_b     (odd_from_b)
    );

    // Working taps
    tlc_tap_bank #(
        .TAPS (TAPS)
    ) u_taps (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .read_a     (read_a),
        .read_b     (read_b),
        .load_even  (load_even),
        .load_odd   (load_odd),
        .odd_from_b (odd_from_b),
        .even_i     (even_i),
        .even_q     (even_q),
        .odd_i      (odd_i),
        .odd_q      (odd_q)
    );

    // Replica trees
    tlc_replica_tree #(
        .TAPS (TAPS)
    ) u_tree0 (
        .clk     (clk),
        .rst_n   (rst_n),
        .chip    (tree_chip),
        .active  (tree_active),
        .taps    (even_i),
        .replica (replica_even_i)
    );

    tlc_replica_tree #(
        .TAPS (TAPS)
    ) u_tree1 (
        .clk     (clk),
        .rst_n   (rst_n),
        .chip    (tree_chip),
        .active  (tree_active),
        .taps    (even_q),
        .replica (replica_even_q)
    );

    tlc_replica_tree #(
        .TAPS (TAPS)
    ) u_tree2 (
        .clk     (clk),
        .rst_n   (rst_n),
        .chip    (tree_chip),
        .active  (tree_active),
        .taps    (odd_i),
        .replica (replica_odd_i)
    );

    tlc_replica_tree #(
        .TAPS (TAPS)
    ) u_tree3 (
        .clk     (clk),
        .rst_n   (rst_n),
        .chip    (tree_chip),
        .active  (tree_active),
        .taps    (odd_q),
        .replica (replica_odd_q)
    );

endmodule
