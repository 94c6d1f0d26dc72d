// ---------------------------------------------------------------------------
// tlc_slice.v : canceller partition for one transmitter
// ---------------------------------------------------------------------------
module tlc_slice #(
    parameter TAPS = 8
) (
    input  wire          clk,
    input  wire          rst_n,

    // code of this transmitter
    input  wire          code_chip,
    input  wire          code_active,
    input  wire          code_first,
    input  wire [3:0]    code_profile,

    // normalized errors of the eight receivers
    input  wire [95:0]   error_i,
    input  wire [95:0]   error_q,

    // replica of this transmitter for the eight receivers
    output wire [111:0]  replica_i,
    output wire [111:0]  replica_q,

    // control
    input  wire          ctrl_adapt,
    input  wire [3:0]    ctrl_mu_shift,
    input  wire          ctrl_bist_hold,

    // host tap access
    input  wire          host_req,
    input  wire          host_write,
    input  wire [1:0]    host_lane,
    input  wire [7:0]    host_addr,
    input  wire [31:0]   host_wdata,
    output wire          host_ack,
    output wire [31:0]   host_rdata,

    // memory BIST
    input  wire          bist_en_a,
    input  wire          bist_en_b,
    input  wire          bist_men,
    input  wire          bist_wen,
    input  wire          bist_ren,
    input  wire [7:0]    bist_addr,
    input  wire          bist_data,
    output wire [3:0]    bist_fail,

    // test
    input  wire          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire          scan_en,
    input  wire [4:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [4:0]    scan_out
);

    // ========================================================================
    // Parameter range
    // ========================================================================

    // Sixteen profiles of 2 x TAPS words fill the macro at 8 taps, and the
    // slot counters are sized for 6 to 8, so other values stop elaboration.
    generate
        if (TAPS > 8 || TAPS < 6) begin : g_taps_range
            tlc_slice_taps_must_be_6_to_8 u_taps_range ();
        end
    endgenerate

    // ========================================================================
    // Pin registers
    // ========================================================================

    wire          code_chip_q;
    wire          code_active_q;
    wire          code_first_q;
    wire [3:0]    code_profile_q;
    wire [95:0]   error_i_q;
    wire [95:0]   error_q_q;
    wire          ctrl_adapt_q;
    wire [3:0]    ctrl_mu_shift_q;
    wire          ctrl_bist_hold_q;
    wire          host_req_q;
    wire          host_write_q;
    wire [1:0]    host_lane_q;
    wire [7:0]    host_addr_q;
    wire [31:0]   host_wdata_q;
    wire          bist_en_a_q;
    wire          bist_en_b_q;
    wire          bist_men_q;
    wire          bist_wen_q;
    wire          bist_ren_q;
    wire [7:0]    bist_addr_q;
    wire          bist_data_q;

    wire [111:0]  lane_replica_i;
    wire [111:0]  lane_replica_q;
    wire [3:0]    lane_host_done;
    wire [127:0]  lane_host_data;
    wire [3:0]    lane_bist_fail;

    tlc_slice_ports u_ports (
        .clk              (clk),
        .rst_n            (rst_n),
        .code_chip        (code_chip),
        .code_active      (code_active),
        .code_first       (code_first),
        .code_profile     (code_profile),
        .error_i          (error_i),
        .error_q          (error_q),
        .ctrl_adapt       (ctrl_adapt),
        .ctrl_mu_shift    (ctrl_mu_shift),
        .ctrl_bist_hold   (ctrl_bist_hold),
        .host_req         (host_req),
        .host_write       (host_write),
        .host_lane        (host_lane),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .bist_en_a        (bist_en_a),
        .bist_en_b        (bist_en_b),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .code_chip_q      (code_chip_q),
        .code_active_q    (code_active_q),
        .code_first_q     (code_first_q),
        .code_profile_q   (code_profile_q),
        .error_i_q        (error_i_q),
        .error_q_q        (error_q_q),
        .ctrl_adapt_q     (ctrl_adapt_q),
        .ctrl_mu_shift_q  (ctrl_mu_shift_q),
        .ctrl_bist_hold_q (ctrl_bist_hold_q),
        .host_req_q       (host_req_q),
        .host_write_q     (host_write_q),
        .host_lane_q      (host_lane_q),
        .host_addr_q      (host_addr_q),
        .host_wdata_q     (host_wdata_q),
        .bist_en_a_q      (bist_en_a_q),
        .bist_en_b_q      (bist_en_b_q),
        .bist_men_q       (bist_men_q),
        .bist_wen_q       (bist_wen_q),
        .bist_ren_q       (bist_ren_q),
        .bist_addr_q      (bist_addr_q),
        .bist_data_q      (bist_data_q),
        .lane_replica_i   (lane_replica_i),
        .lane_replica_q   (lane_replica_q),
        .lane_host_done   (lane_host_done),
        .lane_host_data   (lane_host_data),
        .lane_bist_fail   (lane_bist_fail),
        .replica_i        (replica_i),
        .replica_q        (replica_q),
        .host_ack         (host_ack),
        .host_rdata       (host_rdata),
        .bist_fail        (bist_fail)
    );

    // ========================================================================
    // Code history
    // ========================================================================

    wire              lead_first;
    wire [3:0]        lead_profile;
    wire [TAPS-1:0]   tree_chip;
    wire [TAPS-1:0]   tree_active;
    wire [TAPS-1:0]   pair_chip;
    wire [TAPS-1:0]   pair_active;

    tlc_code_history #(
        .TAPS (TAPS)
    ) u_code (
        .clk            (clk),
        .rst_n          (rst_n),
        .code_chip      (code_chip_q),
        .code_active    (code_active_q),
        .code_first     (code_first_q),
        .code_profile   (code_profile_q),
        .lead_first     (lead_first),
        .lead_profile   (lead_profile),
        .tree_chip      (tree_chip),
        .tree_active    (tree_active),
        .pair_chip      (pair_chip),
        .pair_active    (pair_active)
    );

    // ========================================================================
    // Lanes
    // ========================================================================

    tlc_lane #(
        .TAPS (TAPS),
        .LANE (0)
    ) u_lane0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .lead_first     (lead_first),
        .lead_profile   (lead_profile),
        .tree_chip      (tree_chip),
        .tree_active    (tree_active),
        .pair_chip      (pair_chip),
        .pair_active    (pair_active),
        .error_even_i   (error_i_q[11:0]),
        .error_even_q   (error_q_q[11:0]),
        .error_odd_i    (error_i_q[23:12]),
        .error_odd_q    (error_q_q[23:12]),
        .ctrl_adapt     (ctrl_adapt_q),
        .ctrl_mu_shift  (ctrl_mu_shift_q),
        .ctrl_bist_hold (ctrl_bist_hold_q),
        .host_req       (host_req_q),
        .host_write     (host_write_q),
        .host_lane      (host_lane_q),
        .host_addr      (host_addr_q),
        .host_wdata     (host_wdata_q),
        .host_done      (lane_host_done[0]),
        .host_data      (lane_host_data[31:0]),
        .bist_en_a      (bist_en_a_q),
        .bist_en_b      (bist_en_b_q),
        .bist_men       (bist_men_q),
        .bist_wen       (bist_wen_q),
        .bist_ren       (bist_ren_q),
        .bist_addr      (bist_addr_q),
        .bist_data      (bist_data_q),
        .bist_fail      (lane_bist_fail[0]),
        .replica_even_i (lane_replica_i[13:0]),
        .replica_even_q (lane_replica_q[13:0]),
        .replica_odd_i  (lane_replica_i[27:14]),
        .replica_odd_q  (lane_replica_q[27:14])
    );

    tlc_lane #(
        .TAPS (TAPS),
        .LANE (1)
    ) u_lane1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .lead_first     (lead_first),
        .lead_profile   (lead_profile),
        .tree_chip      (tree_chip),
        .tree_active    (tree_active),
        .pair_chip      (pair_chip),
        .pair_active    (pair_active),
        .error_even_i   (error_i_q[35:24]),
        .error_even_q   (error_q_q[35:24]),
        .error_odd_i    (error_i_q[47:36]),
        .error_odd_q    (error_q_q[47:36]),
        .ctrl_adapt     (ctrl_adapt_q),
        .ctrl_mu_shift  (ctrl_mu_shift_q),
        .ctrl_bist_hold (ctrl_bist_hold_q),
        .host_req       (host_req_q),
        .host_write     (host_write_q),
        .host_lane      (host_lane_q),
        .host_addr      (host_addr_q),
        .host_wdata     (host_wdata_q),
        .host_done      (lane_host_done[1]),
        .host_data      (lane_host_data[63:32]),
        .bist_en_a      (bist_en_a_q),
        .bist_en_b      (bist_en_b_q),
        .bist_men       (bist_men_q),
        .bist_wen       (bist_wen_q),
        .bist_ren       (bist_ren_q),
        .bist_addr      (bist_addr_q),
        .bist_data      (bist_data_q),
        .bist_fail      (lane_bist_fail[1]),
        .replica_even_i (lane_replica_i[41:28]),
        .replica_even_q (lane_replica_q[41:28]),
        .replica_odd_i  (lane_replica_i[55:42]),
        .replica_odd_q  (lane_replica_q[55:42])
    );

    tlc_lane #(
        .TAPS (TAPS),
        .LANE (2)
    ) u_lane2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .lead_first     (lead_first),
        .lead_profile   (lead_profile),
        .tree_chip      (tree_chip),
        .tree_active    (tree_active),
        .pair_chip      (pair_chip),
        .pair_active    (pair_active),
        .error_even_i   (error_i_q[59:48]),
        .error_even_q   (error_q_q[59:48]),
        .error_odd_i    (error_i_q[71:60]),
        .error_odd_q    (error_q_q[71:60]),
        .ctrl_adapt     (ctrl_adapt_q),
        .ctrl_mu_shift  (ctrl_mu_shift_q),
        .ctrl_bist_hold (ctrl_bist_hold_q),
        .host_req       (host_req_q),
        .host_write     (host_write_q),
        .host_lane      (host_lane_q),
        .host_addr      (host_addr_q),
        .host_wdata     (host_wdata_q),
        .host_done      (lane_host_done[2]),
        .host_data      (lane_host_data[95:64]),
        .bist_en_a      (bist_en_a_q),
        .bist_en_b      (bist_en_b_q),
        .bist_men       (bist_men_q),
        .bist_wen       (bist_wen_q),
        .bist_ren       (bist_ren_q),
        .bist_addr      (bist_addr_q),
        .bist_data      (bist_data_q),
        .bist_fail      (lane_bist_fail[2]),
        .replica_even_i (lane_replica_i[69:56]),
        .replica_even_q (lane_replica_q[69:56]),
        .replica_odd_i  (lane_replica_i[83:70]),
        .replica_odd_q  (lane_replica_q[83:70])
    );

    tlc_lane #(
        .TAPS (TAPS),
        .LANE (3)
    ) u_lane3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .lead_first     (lead_first),
        .lead_profile   (lead_profile),
        .tree_chip      (tree_chip),
        .tree_active    (tree_active),
        .pair_chip      (pair_chip),
        .pair_active    (pair_active),
        .error_even_i   (error_i_q[83:72]),
        .error_even_q   (error_q_q[83:72]),
        .error_odd_i    (error_i_q[95:84]),
        .error_odd_q    (error_q_q[95:84]),
        .ctrl_adapt     (ctrl_adapt_q),
        .ctrl_mu_shift  (ctrl_mu_shift_q),
        .ctrl_bist_hold (ctrl_bist_hold_q),
        .host_req       (host_req_q),
        .host_write     (host_write_q),
        .host_lane      (host_lane_q),
        .host_addr      (host_addr_q),
        .host_wdata     (host_wdata_q),
        .host_done      (lane_host_done[3]),
        .host_data      (lane_host_data[127:96]),
        .bist_en_a      (bist_en_a_q),
        .bist_en_b      (bist_en_b_q),
        .bist_men       (bist_men_q),
        .bist_wen       (bist_wen_q),
        .bist_ren       (bist_ren_q),
        .bist_addr      (bist_addr_q),
        .bist_data      (bist_data_q),
        .bist_fail      (lane_bist_fail[3]),
        .replica_even_i (lane_replica_i[97:84]),
        .replica_even_q (lane_replica_q[97:84]),
        .replica_odd_i  (lane_replica_i[111:98]),
        .replica_odd_q  (lane_replica_q[111:98])
    );

    // ========================================================================
    // Scan
    // ========================================================================

    // The chains are stitched in the layout flow, which drives scan_out and
    // uses scan_in and scan_en there.
    assign scan_out = 5'd0;

endmodule
