// ---------------------------------------------------------------------------
// tlc.v : transmit-leakage canceller, top level
// ---------------------------------------------------------------------------
module tlc (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          cfg_clk,
    input  wire          cfg_rst_n,

    // raw samples
    input  wire          raw_valid,
    input  wire [95:0]   raw_i,
    input  wire [95:0]   raw_q,

    // cleaned samples
    output wire          clean_valid,
    output wire [95:0]   clean_i,
    output wire [95:0]   clean_q,

    // frame
    input  wire          frame_start,
    input  wire [3:0]    frame_profile,

    // register port
    input  wire          reg_req,
    input  wire          reg_write,
    input  wire [11:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    output wire          reg_ack,
    output wire [31:0]   reg_rdata,

    // test
    input  wire          test_mode,
    input  wire          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [28:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [28:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // The core reset also feeds the data input of each partition's reset
    // register in the spine, which has no reset of its own.
    /* verilator lint_off SYNCASYNCNET */
    wire core_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    wire port_rst_n;

    tlc_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .cfg_clk    (cfg_clk),
        .cfg_rst_n  (cfg_rst_n),
        .test_mode  (test_mode),
        .core_rst_n (core_rst_n),
        .port_rst_n (port_rst_n)
    );

    // ------------------------------------------------------------------------
    // Register port and register file
    // ------------------------------------------------------------------------
    wire         request;
    wire         request_write;
    wire [11:0]  request_addr;
    wire [31:0]  request_wdata;
    wire         core_ack;
    wire [31:0]  core_rdata;

    tlc_reg_port u_reg_port (
        .cfg_clk       (cfg_clk),
        .rst_n         (port_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .request       (request),
        .request_write (request_write),
        .request_addr  (request_addr),
        .request_wdata (request_wdata),
        .core_ack      (core_ack),
        .core_rdata    (core_rdata)
    );

    wire         adapt;
    wire [3:0]   mu_shift;
    wire [7:0]   code_delay;
    wire [3:0]   tx_enable;
    wire [15:0]  frame_length;
    wire [91:0]  seed_a;
    wire [115:0] seed_b;
    wire [123:0] seed_c;
    wire [23:0]  seed_s;
    wire         bist_start;
    wire         bist_busy;
    wire         bist_done;
    wire [15:0]  bist_fail;
    wire [15:0]  bist_cycles;
    wire [3:0]   host_req;
    wire         host_write;
    wire [1:0]   host_lane;
    wire [7:0]   host_addr;
    wire [31:0]  host_wdata;
    wire [3:0]   spine_host_ack;
    wire [127:0] spine_host_rdata;

    tlc_reg_file u_reg_file (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .request       (request),
        .request_write (request_write),
        .request_addr  (request_addr),
        .request_wdata (request_wdata),
        .core_ack      (core_ack),
        .core_rdata    (core_rdata),
        .adapt         (adapt),
        .mu_shift      (mu_shift),
        .code_delay    (code_delay),
        .tx_enable     (tx_enable),
        .frame_length  (frame_length),
        .seed_a        (seed_a),
        .seed_b        (seed_b),
        .seed_c        (seed_c),
        .seed_s        (seed_s),
        .bist_start    (bist_start),
        .bist_fail     (bist_fail),
        .bist_done     (bist_done),
        .bist_busy     (bist_busy),
        .bist_cycles   (bist_cycles),
        .host_req      (host_req),
        .host_write    (host_write),
        .host_lane     (host_lane),
        .host_addr     (host_addr),
        .host_wdata    (host_wdata),
        .host_ack      (spine_host_ack),
        .host_rdata    (spine_host_rdata)
    );

    // ------------------------------------------------------------------------
    // Frame control and code generators
    // ------------------------------------------------------------------------
    wire         reload;
    wire [3:0]   transmit;
    wire         in_length;
    wire         code_first;
    wire [3:0]   code_profile;
    wire [3:0]   code_chip;
    wire [3:0]   code_active;

    tlc_frame_ctrl u_frame (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .frame_start   (frame_start),
        .frame_profile (frame_profile),
        .code_delay    (code_delay),
        .tx_enable     (tx_enable),
        .frame_length  (frame_length),
        .reload        (reload),
        .transmit      (transmit),
        .in_length     (in_length),
        .code_first    (code_first),
        .code_profile  (code_profile)
    );


    tlc_code_gen u_code_gen0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .reload      (reload),
        .transmit    (transmit[0]),
        .in_length   (in_length),
        .seed_a      (seed_a[22:0]),
        .seed_b      (seed_b[28:0]),
        .seed_c      (seed_c[30:0]),
        .seed_s      (seed_s[5:0]),
        .code_chip   (code_chip[0]),
        .code_active (code_active[0])
    );


    tlc_code_gen u_code_gen1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .reload      (reload),
        .transmit    (transmit[1]),
        .in_length   (in_length),
        .seed_a      (seed_a[45:23]),
        .seed_b      (seed_b[57:29]),
        .seed_c      (seed_c[61:31]),
        .seed_s      (seed_s[11:6]),
        .code_chip   (code_chip[1]),
        .code_active (code_active[1])
    );


    tlc_code_gen u_code_gen2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .reload      (reload),
        .transmit    (transmit[2]),
        .in_length   (in_length),
        .seed_a      (seed_a[68:46]),
        .seed_b      (seed_b[86:58]),
        .seed_c      (seed_c[92:62]),
        .seed_s      (seed_s[17:12]),
        .code_chip   (code_chip[2]),
        .code_active (code_active[2])
    );


    tlc_code_gen u_code_gen3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .reload      (reload),
        .transmit    (transmit[3]),
        .in_length   (in_length),
        .seed_a      (seed_a[91:69]),
        .seed_b      (seed_b[115:87]),
        .seed_c      (seed_c[123:93]),
        .seed_s      (seed_s[23:18]),
        .code_chip   (code_chip[3]),
        .code_active (code_active[3])
    );


    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------
    wire         bist_hold;
    wire         bist_en_a;
    wire         bist_en_b;
    wire         bist_men;
    wire         bist_wen;
    wire         bist_ren;
    wire [7:0]   bist_addr;
    wire         bist_data;
    wire [15:0]  spine_bist_fail;

    tlc_bist_ctrl u_bist (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .start      (bist_start),
        .busy       (bist_busy),
        .done       (bist_done),
        .fail       (bist_fail),
        .cycles     (bist_cycles),
        .slice_fail (spine_bist_fail),
        .bist_hold  (bist_hold),
        .bist_en_a  (bist_en_a),
        .bist_en_b  (bist_en_b),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data)
    );

    // ------------------------------------------------------------------------
    // Sample path
    // ------------------------------------------------------------------------
    wire         sample_valid;
    wire [95:0]  sample_i;
    wire [95:0]  sample_q;
    wire [119:0] short_i;
    wire [119:0] short_q;
    wire [119:0] long_i;
    wire [119:0] long_q;
    wire         junction_valid;
    wire [95:0]  junction_i;
    wire [95:0]  junction_q;
    wire [95:0]  error_i;
    wire [95:0]  error_q;

    tlc_sample_in u_sample_in (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .raw_valid    (raw_valid),
        .raw_i        (raw_i),
        .raw_q        (raw_q),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q)
    );

    tlc_junction u_junction (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .raw_valid   (sample_valid),
        .raw_i       (sample_i),
        .raw_q       (sample_q),
        .short_i     (short_i),
        .short_q     (short_q),
        .long_i      (long_i),
        .long_q      (long_q),
        .clean_valid (junction_valid),
        .clean_i     (junction_i),
        .clean_q     (junction_q),
        .error_i     (error_i),
        .error_q     (error_q)
    );

    tlc_sample_out u_sample_out (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .sample_valid (junction_valid),
        .sample_i     (junction_i),
        .sample_q     (junction_q),
        .clean_valid  (clean_valid),
        .clean_i      (clean_i),
        .clean_q      (clean_q)
    );

    // ------------------------------------------------------------------------
    // Spines and partitions
    // ------------------------------------------------------------------------
    wire [3:0]   slice_rst_n;
    wire [3:0]   slice_code_chip;
    wire [3:0]   slice_code_active;
    wire [3:0]   slice_code_first;
    wire [15:0]  slice_code_profile;
    wire [383:0] slice_error_i;
    wire [383:0] slice_error_q;
    wire [3:0]   slice_ctrl_adapt;
    wire [15:0]  slice_ctrl_mu_shift;
    wire [3:0]   slice_ctrl_bist_hold;
    wire [3:0]   slice_host_req;
    wire [3:0]   slice_host_write;
    wire [7:0]   slice_host_lane;
    wire [31:0]  slice_host_addr;
    wire [127:0] slice_host_wdata;
    wire [3:0]   slice_bist_en_a;
    wire [3:0]   slice_bist_en_b;
    wire [3:0]   slice_bist_men;
    wire [3:0]   slice_bist_wen;
    wire [3:0]   slice_bist_ren;
    wire [31:0]  slice_bist_addr;
    wire [3:0]   slice_bist_data;
    wire [447:0] slice_replica_i;
    wire [447:0] slice_replica_q;
    wire [3:0]   slice_host_ack;
    wire [127:0] slice_host_rdata;
    wire [15:0]  slice_bist_fail;
    wire [447:0] spine_replica_i;
    wire [447:0] spine_replica_q;


    tlc_spine u_spine0 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .code_chip            (code_chip[0]),
        .code_active          (code_active[0]),
        .code_first           (code_first),
        .code_profile         (code_profile),
        .error_i              (error_i),
        .error_q              (error_q),
        .ctrl_adapt           (adapt),
        .ctrl_mu_shift        (mu_shift),
        .ctrl_bist_hold       (bist_hold),
        .host_req             (host_req[0]),
        .host_write           (host_write),
        .host_lane            (host_lane),
        .host_addr            (host_addr),
        .host_wdata           (host_wdata),
        .bist_en_a            (bist_en_a),
        .bist_en_b            (bist_en_b),
        .bist_men             (bist_men),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_data            (bist_data),
        .slice_rst_n          (slice_rst_n[0]),
        .slice_code_chip      (slice_code_chip[0]),
        .slice_code_active    (slice_code_active[0]),
        .slice_code_first     (slice_code_first[0]),
        .slice_code_profile   (slice_code_profile[3:0]),
        .slice_error_i        (slice_error_i[95:0]),
        .slice_error_q        (slice_error_q[95:0]),
        .slice_ctrl_adapt     (slice_ctrl_adapt[0]),
        .slice_ctrl_mu_shift  (slice_ctrl_mu_shift[3:0]),
        .slice_ctrl_bist_hold (slice_ctrl_bist_hold[0]),
        .slice_host_req       (slice_host_req[0]),
        .slice_host_write     (slice_host_write[0]),
        .slice_host_lane      (slice_host_lane[1:0]),
        .slice_host_addr      (slice_host_addr[7:0]),
        .slice_host_wdata     (slice_host_wdata[31:0]),
        .slice_bist_en_a      (slice_bist_en_a[0]),
        .slice_bist_en_b      (slice_bist_en_b[0]),
        .slice_bist_men       (slice_bist_men[0]),
        .slice_bist_wen       (slice_bist_wen[0]),
        .slice_bist_ren       (slice_bist_ren[0]),
        .slice_bist_addr      (slice_bist_addr[7:0]),
        .slice_bist_data      (slice_bist_data[0]),
        .slice_replica_i      (slice_replica_i[111:0]),
        .slice_replica_q      (slice_replica_q[111:0]),
        .slice_host_ack       (slice_host_ack[0]),
        .slice_host_rdata     (slice_host_rdata[31:0]),
        .slice_bist_fail      (slice_bist_fail[3:0]),
        .replica_i            (spine_replica_i[111:0]),
        .replica_q            (spine_replica_q[111:0]),
        .host_ack             (spine_host_ack[0]),
        .host_rdata           (spine_host_rdata[31:0]),
        .bist_fail            (spine_bist_fail[3:0])
    );

    tlc_slice u_slice0 (
        .clk            (clk),
        .rst_n          (slice_rst_n[0]),
        .code_chip      (slice_code_chip[0]),
        .code_active    (slice_code_active[0]),
        .code_first     (slice_code_first[0]),
        .code_profile   (slice_code_profile[3:0]),
        .error_i        (slice_error_i[95:0]),
        .error_q        (slice_error_q[95:0]),
        .replica_i      (slice_replica_i[111:0]),
        .replica_q      (slice_replica_q[111:0]),
        .ctrl_adapt     (slice_ctrl_adapt[0]),
        .ctrl_mu_shift  (slice_ctrl_mu_shift[3:0]),
        .ctrl_bist_hold (slice_ctrl_bist_hold[0]),
        .host_req       (slice_host_req[0]),
        .host_write     (slice_host_write[0]),
        .host_lane      (slice_host_lane[1:0]),
        .host_addr      (slice_host_addr[7:0]),
        .host_wdata     (slice_host_wdata[31:0]),
        .host_ack       (slice_host_ack[0]),
        .host_rdata     (slice_host_rdata[31:0]),
        .bist_en_a      (slice_bist_en_a[0]),
        .bist_en_b      (slice_bist_en_b[0]),
        .bist_men       (slice_bist_men[0]),
        .bist_wen       (slice_bist_wen[0]),
        .bist_ren       (slice_bist_ren[0]),
        .bist_addr      (slice_bist_addr[7:0]),
        .bist_data      (slice_bist_data[0]),
        .bist_fail      (slice_bist_fail[3:0]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[4:0]),
        .scan_out       (scan_out[4:0])
    );


    tlc_spine u_spine1 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .code_chip            (code_chip[1]),
        .code_active          (code_active[1]),
        .code_first           (code_first),
        .code_profile         (code_profile),
        .error_i              (error_i),
        .error_q              (error_q),
        .ctrl_adapt           (adapt),
        .ctrl_mu_shift        (mu_shift),
        .ctrl_bist_hold       (bist_hold),
        .host_req             (host_req[1]),
        .host_write           (host_write),
        .host_lane            (host_lane),
        .host_addr            (host_addr),
        .host_wdata           (host_wdata),
        .bist_en_a            (bist_en_a),
        .bist_en_b            (bist_en_b),
        .bist_men             (bist_men),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_data            (bist_data),
        .slice_rst_n          (slice_rst_n[1]),
        .slice_code_chip      (slice_code_chip[1]),
        .slice_code_active    (slice_code_active[1]),
        .slice_code_first     (slice_code_first[1]),
        .slice_code_profile   (slice_code_profile[7:4]),
        .slice_error_i        (slice_error_i[191:96]),
        .slice_error_q        (slice_error_q[191:96]),
        .slice_ctrl_adapt     (slice_ctrl_adapt[1]),
        .slice_ctrl_mu_shift  (slice_ctrl_mu_shift[7:4]),
        .slice_ctrl_bist_hold (slice_ctrl_bist_hold[1]),
        .slice_host_req       (slice_host_req[1]),
        .slice_host_write     (slice_host_write[1]),
        .slice_host_lane      (slice_host_lane[3:2]),
        .slice_host_addr      (slice_host_addr[15:8]),
        .slice_host_wdata     (slice_host_wdata[63:32]),
        .slice_bist_en_a      (slice_bist_en_a[1]),
        .slice_bist_en_b      (slice_bist_en_b[1]),
        .slice_bist_men       (slice_bist_men[1]),
        .slice_bist_wen       (slice_bist_wen[1]),
        .slice_bist_ren       (slice_bist_ren[1]),
        .slice_bist_addr      (slice_bist_addr[15:8]),
        .slice_bist_data      (slice_bist_data[1]),
        .slice_replica_i      (slice_replica_i[223:112]),
        .slice_replica_q      (slice_replica_q[223:112]),
        .slice_host_ack       (slice_host_ack[1]),
        .slice_host_rdata     (slice_host_rdata[63:32]),
        .slice_bist_fail      (slice_bist_fail[7:4]),
        .replica_i            (spine_replica_i[223:112]),
        .replica_q            (spine_replica_q[223:112]),
        .host_ack             (spine_host_ack[1]),
        .host_rdata           (spine_host_rdata[63:32]),
        .bist_fail            (spine_bist_fail[7:4])
    );

    tlc_slice u_slice1 (
        .clk            (clk),
        .rst_n          (slice_rst_n[1]),
        .code_chip      (slice_code_chip[1]),
        .code_active    (slice_code_active[1]),
        .code_first     (slice_code_first[1]),
        .code_profile   (slice_code_profile[7:4]),
        .error_i        (slice_error_i[191:96]),
        .error_q        (slice_error_q[191:96]),
        .replica_i      (slice_replica_i[223:112]),
        .replica_q      (slice_replica_q[223:112]),
        .ctrl_adapt     (slice_ctrl_adapt[1]),
        .ctrl_mu_shift  (slice_ctrl_mu_shift[7:4]),
        .ctrl_bist_hold (slice_ctrl_bist_hold[1]),
        .host_req       (slice_host_req[1]),
        .host_write     (slice_host_write[1]),
        .host_lane      (slice_host_lane[3:2]),
        .host_addr      (slice_host_addr[15:8]),
        .host_wdata     (slice_host_wdata[63:32]),
        .host_ack       (slice_host_ack[1]),
        .host_rdata     (slice_host_rdata[63:32]),
        .bist_en_a      (slice_bist_en_a[1]),
        .bist_en_b      (slice_bist_en_b[1]),
        .bist_men       (slice_bist_men[1]),
        .bist_wen       (slice_bist_wen[1]),
        .bist_ren       (slice_bist_ren[1]),
        .bist_addr      (slice_bist_addr[15:8]),
        .bist_data      (slice_bist_data[1]),
        .bist_fail      (slice_bist_fail[7:4]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[9:5]),
        .scan_out       (scan_out[9:5])
    );


    tlc_spine u_spine2 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .code_chip            (code_chip[2]),
        .code_active          (code_active[2]),
        .code_first           (code_first),
        .code_profile         (code_profile),
        .error_i              (error_i),
        .error_q              (error_q),
        .ctrl_adapt           (adapt),
        .ctrl_mu_shift        (mu_shift),
        .ctrl_bist_hold       (bist_hold),
        .host_req             (host_req[2]),
        .host_write           (host_write),
        .host_lane            (host_lane),
        .host_addr            (host_addr),
        .host_wdata           (host_wdata),
        .bist_en_a            (bist_en_a),
        .bist_en_b            (bist_en_b),
        .bist_men             (bist_men),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_data            (bist_data),
        .slice_rst_n          (slice_rst_n[2]),
        .slice_code_chip      (slice_code_chip[2]),
        .slice_code_active    (slice_code_active[2]),
        .slice_code_first     (slice_code_first[2]),
        .slice_code_profile   (slice_code_profile[11:8]),
        .slice_error_i        (slice_error_i[287:192]),
        .slice_error_q        (slice_error_q[287:192]),
        .slice_ctrl_adapt     (slice_ctrl_adapt[2]),
        .slice_ctrl_mu_shift  (slice_ctrl_mu_shift[11:8]),
        .slice_ctrl_bist_hold (slice_ctrl_bist_hold[2]),
        .slice_host_req       (slice_host_req[2]),
        .slice_host_write     (slice_host_write[2]),
        .slice_host_lane      (slice_host_lane[5:4]),
        .slice_host_addr      (slice_host_addr[23:16]),
        .slice_host_wdata     (slice_host_wdata[95:64]),
        .slice_bist_en_a      (slice_bist_en_a[2]),
        .slice_bist_en_b      (slice_bist_en_b[2]),
        .slice_bist_men       (slice_bist_men[2]),
        .slice_bist_wen       (slice_bist_wen[2]),
        .slice_bist_ren       (slice_bist_ren[2]),
        .slice_bist_addr      (slice_bist_addr[23:16]),
        .slice_bist_data      (slice_bist_data[2]),
        .slice_replica_i      (slice_replica_i[335:224]),
        .slice_replica_q      (slice_replica_q[335:224]),
        .slice_host_ack       (slice_host_ack[2]),
        .slice_host_rdata     (slice_host_rdata[95:64]),
        .slice_bist_fail      (slice_bist_fail[11:8]),
        .replica_i            (spine_replica_i[335:224]),
        .replica_q            (spine_replica_q[335:224]),
        .host_ack             (spine_host_ack[2]),
        .host_rdata           (spine_host_rdata[95:64]),
        .bist_fail            (spine_bist_fail[11:8])
    );

    tlc_slice u_slice2 (
        .clk            (clk),
        .rst_n          (slice_rst_n[2]),
        .code_chip      (slice_code_chip[2]),
        .code_active    (slice_code_active[2]),
        .code_first     (slice_code_first[2]),
        .code_profile   (slice_code_profile[11:8]),
        .error_i        (slice_error_i[287:192]),
        .error_q        (slice_error_q[287:192]),
        .replica_i      (slice_replica_i[335:224]),
        .replica_q      (slice_replica_q[335:224]),
        .ctrl_adapt     (slice_ctrl_adapt[2]),
        .ctrl_mu_shift  (slice_ctrl_mu_shift[11:8]),
        .ctrl_bist_hold (slice_ctrl_bist_hold[2]),
        .host_req       (slice_host_req[2]),
        .host_write     (slice_host_write[2]),
        .host_lane      (slice_host_lane[5:4]),
        .host_addr      (slice_host_addr[23:16]),
        .host_wdata     (slice_host_wdata[95:64]),
        .host_ack       (slice_host_ack[2]),
        .host_rdata     (slice_host_rdata[95:64]),
        .bist_en_a      (slice_bist_en_a[2]),
        .bist_en_b      (slice_bist_en_b[2]),
        .bist_men       (slice_bist_men[2]),
        .bist_wen       (slice_bist_wen[2]),
        .bist_ren       (slice_bist_ren[2]),
        .bist_addr      (slice_bist_addr[23:16]),
        .bist_data      (slice_bist_data[2]),
        .bist_fail      (slice_bist_fail[11:8]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[14:10]),
        .scan_out       (scan_out[14:10])
    );


    tlc_spine u_spine3 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .code_chip            (code_chip[3]),
        .code_active          (code_active[3]),
        .code_first           (code_first),
        .code_profile         (code_profile),
        .error_i              (error_i),
        .error_q              (error_q),
        .ctrl_adapt           (adapt),
        .ctrl_mu_shift        (mu_shift),
        .ctrl_bist_hold       (bist_hold),
        .host_req             (host_req[3]),
        .host_write           (host_write),
        .host_lane            (host_lane),
        .host_addr            (host_addr),
        .host_wdata           (host_wdata),
        .bist_en_a            (bist_en_a),
        .bist_en_b            (bist_en_b),
        .bist_men             (bist_men),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_data            (bist_data),
        .slice_rst_n          (slice_rst_n[3]),
        .slice_code_chip      (slice_code_chip[3]),
        .slice_code_active    (slice_code_active[3]),
        .slice_code_first     (slice_code_first[3]),
        .slice_code_profile   (slice_code_profile[15:12]),
        .slice_error_i        (slice_error_i[383:288]),
        .slice_error_q        (slice_error_q[383:288]),
        .slice_ctrl_adapt     (slice_ctrl_adapt[3]),
        .slice_ctrl_mu_shift  (slice_ctrl_mu_shift[15:12]),
        .slice_ctrl_bist_hold (slice_ctrl_bist_hold[3]),
        .slice_host_req       (slice_host_req[3]),
        .slice_host_write     (slice_host_write[3]),
        .slice_host_lane      (slice_host_lane[7:6]),
        .slice_host_addr      (slice_host_addr[31:24]),
        .slice_host_wdata     (slice_host_wdata[127:96]),
        .slice_bist_en_a      (slice_bist_en_a[3]),
        .slice_bist_en_b      (slice_bist_en_b[3]),
        .slice_bist_men       (slice_bist_men[3]),
        .slice_bist_wen       (slice_bist_wen[3]),
        .slice_bist_ren       (slice_bist_ren[3]),
        .slice_bist_addr      (slice_bist_addr[31:24]),
        .slice_bist_data      (slice_bist_data[3]),
        .slice_replica_i      (slice_replica_i[447:336]),
        .slice_replica_q      (slice_replica_q[447:336]),
        .slice_host_ack       (slice_host_ack[3]),
        .slice_host_rdata     (slice_host_rdata[127:96]),
        .slice_bist_fail      (slice_bist_fail[15:12]),
        .replica_i            (spine_replica_i[447:336]),
        .replica_q            (spine_replica_q[447:336]),
        .host_ack             (spine_host_ack[3]),
        .host_rdata           (spine_host_rdata[127:96]),
        .bist_fail            (spine_bist_fail[15:12])
    );

    tlc_slice u_slice3 (
        .clk            (clk),
        .rst_n          (slice_rst_n[3]),
        .code_chip      (slice_code_chip[3]),
        .code_active    (slice_code_active[3]),
        .code_first     (slice_code_first[3]),
        .code_profile   (slice_code_profile[15:12]),
        .error_i        (slice_error_i[383:288]),
        .error_q        (slice_error_q[383:288]),
        .replica_i      (slice_replica_i[447:336]),
        .replica_q      (slice_replica_q[447:336]),
        .ctrl_adapt     (slice_ctrl_adapt[3]),
        .ctrl_mu_shift  (slice_ctrl_mu_shift[15:12]),
        .ctrl_bist_hold (slice_ctrl_bist_hold[3]),
        .host_req       (slice_host_req[3]),
        .host_write     (slice_host_write[3]),
        .host_lane      (slice_host_lane[7:6]),
        .host_addr      (slice_host_addr[31:24]),
        .host_wdata     (slice_host_wdata[127:96]),
        .host_ack       (slice_host_ack[3]),
        .host_rdata     (slice_host_rdata[127:96]),
        .bist_en_a      (slice_bist_en_a[3]),
        .bist_en_b      (slice_bist_en_b[3]),
        .bist_men       (slice_bist_men[3]),
        .bist_wen       (slice_bist_wen[3]),
        .bist_ren       (slice_bist_ren[3]),
        .bist_addr      (slice_bist_addr[31:24]),
        .bist_data      (slice_bist_data[3]),
        .bist_fail      (slice_bist_fail[15:12]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[19:15]),
        .scan_out       (scan_out[19:15])
    );


    // ------------------------------------------------------------------------
    // Arm sums
    // ------------------------------------------------------------------------
    tlc_arm_sum u_arm_short (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .replica_a_i (spine_replica_i[111:0]),
        .replica_a_q (spine_replica_q[111:0]),
        .replica_b_i (spine_replica_i[223:112]),
        .replica_b_q (spine_replica_q[223:112]),
        .sum_i       (short_i),
        .sum_q       (short_q)
    );

    tlc_arm_sum u_arm_long (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .replica_a_i (spine_replica_i[335:224]),
        .replica_a_q (spine_replica_q[335:224]),
        .replica_b_i (spine_replica_i[447:336]),
        .replica_b_q (spine_replica_q[447:336]),
        .sum_i       (long_i),
        .sum_q       (long_q)
    );

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------
    // The chains of the top (ports 20 to 28) are stitched in the layout flow,
    // so their outputs are tied low here and their inputs are left open.
    assign scan_out[28:20] = 9'd0;

endmodule
