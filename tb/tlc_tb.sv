// ---------------------------------------------------------------------------
// tlc_tb.sv : self-checking testbench of the canceller top
// ---------------------------------------------------------------------------
module tlc_tb;

    // =======================================================================
    // Clocks
    // =======================================================================
    real    clk_period = 7.5;
    real    cfg_period = 20.0;
    real    cfg_phase  = 3.3;

    logic   clk        = 1'b0;
    logic   cfg_clk    = 1'b0;
    longint clk_cycle  = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // cfg_clk starts with an offset, so its edges never meet those of clk
    initial begin
        void'($value$plusargs("cfg_period_ns=%f", cfg_period));
        #(cfg_phase);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
    end

    // =======================================================================
    // Design
    // =======================================================================
    logic        rst_n         = 1'b0;
    logic        cfg_rst_n     = 1'b0;
    logic        raw_valid     = 1'b0;
    logic [95:0] raw_i         = 96'd0;
    logic [95:0] raw_q         = 96'd0;
    logic        frame_start   = 1'b0;
    logic [3:0]  frame_profile = 4'd0;
    logic        test_mode     = 1'b0;
    logic        scan_en       = 1'b0;
    logic [28:0] scan_in       = 29'd0;
    wire         clean_valid;
    wire  [95:0] clean_i;
    wire  [95:0] clean_q;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire  [28:0] scan_out;

    `include "tlc_tb_reg.svh"

    tlc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .raw_valid     (raw_valid),
        .raw_i         (raw_i),
        .raw_q         (raw_q),
        .clean_valid   (clean_valid),
        .clean_i       (clean_i),
        .clean_q       (clean_q),
        .frame_start   (frame_start),
        .frame_profile (frame_profile),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // =======================================================================
    // Specification figures
    // =======================================================================
    localparam int TAPS          = 8;
    localparam int LATENCY       = 4;
    localparam int BIST_LENGTH   = 5146;
    localparam int BIST_LIMIT    = 16000;
    localparam int MIN_DELAY     = 12;

    localparam logic [11:0] UNUSED_ADDRESSES [0:13] = '{
        12'h005, 12'h006, 12'h007, 12'h00E, 12'h00F, 12'h020, 12'h021,
        12'h0FF, 12'h100, 12'h400, 12'h801, 12'h80D, 12'h40A, 12'hFFF};

    longint watchdog_cycles = 500000;

    // =======================================================================
    // Pseudo-random numbers
    // =======================================================================
    // A bench-owned generator keeps the stimulus fixed whatever seeds the
    // simulator's own generator.
    logic [31:0] random_state = 32'h2545_F491;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // =======================================================================
    // Stimulus and observation
    // =======================================================================
    localparam int MODE_IDLE   = 0;
    localparam int MODE_RANDOM = 1;
    localparam int MODE_ZERO   = 2;

    localparam int RING        = 1024;
    localparam int MAX_LINES   = 65536;
    localparam int TAIL        = 32;

    int           mode              = MODE_IDLE;
    event         cycle_done;
    bit           monitors_on       = 1'b0;
    bit           passthrough_on    = 1'b0;
    longint       passthrough_count = 0;
    bit           frame_request     = 1'b0;
    logic [3:0]   frame_request_profile = 4'd0;
    longint       last_frame_cycle  = 0;

    logic         ring_raw_valid [0:RING-1];
    logic [95:0]  ring_raw_i     [0:RING-1];
    logic [95:0]  ring_raw_q     [0:RING-1];
    logic         ring_valid     [0:RING-1];
    logic [95:0]  ring_i         [0:RING-1];
    logic [95:0]  ring_q         [0:RING-1];

    logic [207:0] stim_line      [0:MAX_LINES-1];
    logic [199:0] expect_line    [0:MAX_LINES-1];
    logic [47:0]  config_ops     [0:4095];
    logic [47:0]  post_ops       [0:4095];
    logic         obs_valid      [0:MAX_LINES+TAIL-1];
    logic [191:0] obs_data       [0:MAX_LINES+TAIL-1];
    realtime      obs_time       [0:MAX_LINES+TAIL-1];
    int           stream_length  = 0;
    int           stream_pos     = 0;
    bit           streaming      = 1'b0;
    int           checked_cycles = 0;
    int           mismatch_cycles = 0;

    function automatic int rx_value(input logic [95:0] bus, input int receiver);
        logic [11:0] field;
        field = bus[12 * receiver +: 12];
        return int'($signed(field));
    endfunction

    function automatic int out_rx(input longint cycle, input bit q_channel, input int receiver);
        return rx_value(q_channel ? ring_q[cycle % RING] : ring_i[cycle % RING], receiver);
    endfunction

    task automatic compare_line(input int line);
        logic [199:0] expected;
        bit           bad;

        expected = expect_line[line];
        if (expected[199:197] != 3'd0 || expected[195:193] != 3'd0) begin
            fail($sformatf("exp.hex line %0d is missing or malformed", line));
            return;
        end
        if (!expected[196])
            return;
        checked_cycles++;
        bad = 1'b0;
        if (clean_valid !== expected[192]) begin
            bad = 1'b1;
            if (mismatch_cycles < 8)
                $display("MISMATCH cycle %0d: clean_valid %0b, expected %0b", line, clean_valid, expected[192]);
        end
        for (int r = 0; r < 8; r++) begin
            if (clean_i[12 * r +: 12] !== expected[12 * r +: 12] ||
                clean_q[12 * r +: 12] !== expected[96 + 12 * r +: 12]) begin
                if (mismatch_cycles < 8 && !bad)
                    $display("MISMATCH cycle %0d receiver %0d: clean I %0d Q %0d, expected I %0d Q %0d",
                             line, r, rx_value(clean_i, r), rx_value(clean_q, r),
                             rx_value(expected[95:0], r), rx_value(expected[191:96], r));
                bad = 1'b1;
            end
        end
        if (bad) begin
            if (mismatch_cycles == 0)
                fail($sformatf("cleaned output differs from exp.hex, first at stream cycle %0d", line));
            mismatch_cycles++;
        end
    endtask

    // One process samples the outputs and drives the inputs at every falling
    // edge of clk, so inputs settle half a cycle before the design's edge.
    always @(negedge clk) begin
        int          slot;
        logic [207:0] line;

        clk_cycle = clk_cycle + 1;
        slot      = int'(clk_cycle % RING);

        // outputs of this cycle
        ring_valid[slot] = clean_valid;
        ring_i[slot]     = clean_i;
        ring_q[slot]     = clean_q;
        check_reset_outputs();
        if (passthrough_on)
            check_passthrough(slot);

        // inputs of this cycle
        frame_start = 1'b0;
        if (streaming) begin
            if (stream_pos < stream_length) begin
                compare_line(stream_pos);
                line          = stim_line[stream_pos];
                raw_valid     = line[192];
                raw_q         = line[191:96];
                raw_i         = line[95:0];
                frame_start   = line[196];
                frame_profile = line[203:200];
            end else begin
                raw_valid     = 1'b0;
                raw_i         = 96'd0;
                raw_q         = 96'd0;
                frame_profile = 4'd0;
            end
            obs_valid[stream_pos] = clean_valid;
            obs_data[stream_pos]  = {clean_q, clean_i};
            obs_time[stream_pos]  = $realtime;
            stream_pos++;
            if (stream_pos == stream_length + TAIL)
                streaming = 1'b0;
        end else begin
            case (mode)
                MODE_RANDOM: begin
                    raw_valid     = 1'b1;
                    raw_i         = {next_random(), next_random(), next_random()};
                    raw_q         = {next_random(), next_random(), next_random()};
                    frame_profile = next_random() & 4'hF;
                end
                MODE_ZERO: begin
                    raw_valid     = 1'b1;
                    raw_i         = 96'd0;
                    raw_q         = 96'd0;
                    frame_profile = 4'd0;
                end
                default: begin
                    raw_valid     = 1'b0;
                    raw_i         = 96'd0;
                    raw_q         = 96'd0;
                    frame_profile = 4'd0;
                end
            endcase
            if (frame_request) begin
                frame_start      = 1'b1;
                frame_profile    = frame_request_profile;
                frame_request    = 1'b0;
                last_frame_cycle = clk_cycle;
            end
        end
        ring_raw_valid[slot] = raw_valid;
        ring_raw_i[slot]     = raw_i;
        ring_raw_q[slot]     = raw_q;
        -> cycle_done;
    end

    task automatic wait_cycles(input longint count);
        repeat (count) @(cycle_done);
    endtask

    task automatic wait_until_cycle(input longint cycle);
        while (clk_cycle < cycle)
            @(cycle_done);
    endtask

    // frame_start goes high in the next cycle; the cycle is left in
    // last_frame_cycle
    task automatic start_frame(input logic [3:0] profile);
        frame_request_profile = profile;
        frame_request         = 1'b1;
        while (frame_request)
            @(cycle_done);
    endtask

    // =======================================================================
    // Reset and crossing monitors
    // =======================================================================
    // rst_seen[k] is rst_n as taken by the clock edge k edges back. With the
    // two-stage synchronizer the core is in reset from the second edge after
    // rst_n falls, and the cleaned outputs stay 0 for four more cycles.
    logic [7:0] rst_seen     = 8'd0;
    logic [3:0] cfg_rst_seen = 4'd0;
    bit         ack_before   = 1'b0;
    int         core_reset_cfg_edges = 0;

    always @(posedge clk)
        rst_seen <= {rst_seen[6:0], rst_n};

    always @(posedge cfg_clk)
        cfg_rst_seen <= {cfg_rst_seen[2:0], cfg_rst_n};

    // cfg_clk edges, counted between them; three span eight clk cycles
    longint     cfg_cycle    = 0;

    always @(negedge cfg_clk)
        cfg_cycle++;

    task automatic check_reset_outputs();
        if (monitors_on && rst_seen[4:1] != 4'hF && clean_valid !== 1'b0)
            fail($sformatf("clean_valid is %b in cycle %0d, within the core reset or the four cycles after it",
                           clean_valid, clk_cycle));
        if (monitors_on && rst_seen[4:1] != 4'hF && (clean_i !== 96'd0 || clean_q !== 96'd0))
            fail($sformatf("clean_i %h, clean_q %h in cycle %0d, within the core reset or the four cycles after it",
                           clean_i, clean_q, clk_cycle));
    endtask

    always @(posedge cfg_clk) begin
        #0.5;
        if (monitors_on) begin
            // the requester drops reg_req with cfg_rst_n, two edges before
            // the synchronized reset reaches the port
            if (reg_ack && !ack_before && !reg_req && cfg_rst_n && cfg_rst_seen[2:0] == 3'b111)
                fail("reg_ack rose without a request");
            if (reg_ack && !cfg_rst_seen[2])
                fail("reg_ack is high while the register port is in reset");
            if (reg_ack && !ack_before && core_reset_cfg_edges >= 4)
                fail("reg_ack rose while the core is in reset");
        end
        ack_before = reg_ack;
        core_reset_cfg_edges = !rst_seen[1] ? core_reset_cfg_edges + 1 : 0;
    end

    // With every stored tap zero the replica is zero, and the cleaned sample
    // is the raw one four cycles later.
    task automatic check_passthrough(input int slot);
        int past;
        past = (slot + RING - LATENCY) % RING;
        passthrough_count++;
        if (clean_valid !== ring_raw_valid[past] || clean_i !== ring_raw_i[past] || clean_q !== ring_raw_q[past])
            fail($sformatf("cycle %0d: clean %b/%h/%h is not the raw sample %b/%h/%h of cycle %0d",
                           clk_cycle, clean_valid, clean_i, clean_q, ring_raw_valid[past],
                           ring_raw_i[past], ring_raw_q[past], clk_cycle - LATENCY));
    endtask

    // =======================================================================
    // Reset sequences
    // =======================================================================
    task automatic reset_all();
        mode        = MODE_IDLE;
        monitors_on = 1'b0;
        reg_req     = 1'b0;
        @(cycle_done);
        rst_n       = 1'b0;
        cfg_rst_n   = 1'b0;
        wait_cycles(12);
        @(posedge cfg_clk);
        #1;
        cfg_rst_n   = 1'b1;
        @(cycle_done);
        rst_n       = 1'b1;
        wait_cycles(8);
        monitors_on = 1'b1;
        $asserton;
    endtask

    // rst_n falls in the next cycle and is low for exactly count clock edges
    task automatic pulse_core_reset(input int count);
        @(cycle_done);
        rst_n = 1'b0;
        wait_cycles(count);
        rst_n = 1'b1;
    endtask

    // =======================================================================
    // Register sets
    // =======================================================================
    localparam int RW_COUNT = 21;

    function automatic logic [11:0] rw_address(input int index);
        case (index)
            0:       return REG_CONTROL;
            1:       return REG_CODE_DELAY;
            2:       return REG_TX_ENABLE;
            3:       return REG_FRAME_LENGTH;
            4:       return REG_TAP_ADDR;
            default: return REG_SEED_BASE + 12'(index - 5);
        endcase
    endfunction

    function automatic logic [31:0] rw_mask(input int index);
        case (index)
            0:       return 32'h0000_00F1;
            1:       return 32'h0000_00FF;
            2:       return 32'h0000_000F;
            3:       return 32'h0000_FFFF;
            4:       return 32'h0000_0FFF;
            default:
                case ((index - 5) % 4)
                    0:       return 32'h007F_FFFF;
                    1:       return 32'h1FFF_FFFF;
                    2:       return 32'h7FFF_FFFF;
                    default: return 32'h0000_003F;
                endcase
        endcase
    endfunction

    function automatic logic [31:0] rw_reset(input int index);
        case (index)
            1:       return 32'd12;
            0, 2, 3, 4: return 32'd0;
            default: return RESET_SEEDS[index - 5];
        endcase
    endfunction

    task automatic check_reset_values(input string what, input bit skip_code_delay = 1'b0);
        reg_expect(REG_ID, id_value, what);
        for (int i = 0; i < RW_COUNT; i++)
            if (!(skip_code_delay && i == 1))
                reg_expect(rw_address(i), rw_reset(i), what);
        reg_expect(REG_STATUS, 32'd0, what);
        reg_expect(REG_BIST_CONTROL, 32'd0, what);
        reg_expect(REG_BIST_STATUS, 32'd0, what);
        reg_expect(REG_BIST_CYCLES, 32'd0, what);
    endtask

    // random contents in every read/write register, with adaptation on
    task automatic scramble_registers();
        for (int i = 1; i < RW_COUNT; i++)
            reg_wr(rw_address(i), next_random() | 32'h80);
        reg_wr(REG_CONTROL, 32'h31);
    endtask

    // =======================================================================
    // Case runs
    // =======================================================================
    task automatic perform_ops(input string which, input bit post);
        logic [47:0] op;
        logic [31:0] value;
        longint      start;

        for (int i = 0; i < 4096; i++) begin
            op = post ? post_ops[i] : config_ops[i];
            case (op[47:44])
                4'h1: reg_wr(op[43:32], op[31:0]);
                4'h2: begin
                    reg_rd(op[43:32], value);
                    if (value !== op[31:0])
                        fail($sformatf("%s line %0d: 0x%03h reads 0x%08h, expected 0x%08h",
                                       which, i, op[43:32], value, op[31:0]));
                end
                4'h3: begin
                    reg_wr(REG_BIST_CONTROL, 32'd1);
                    start = clk_cycle;
                    do
                        reg_rd(REG_BIST_STATUS, value);
                    while (!value[16] && clk_cycle - start < 4 * BIST_LIMIT);
                    if (!value[16])
                        fail($sformatf("%s line %0d: BIST not done after %0d cycles", which, i, clk_cycle - start));
                end
                4'h4: wait_cycles(op[31:0]);
                4'hF: return;
                default: begin
                    fail($sformatf("%s line %0d: unknown operation %h", which, i, op[47:44]));
                    return;
                end
            endcase
        end
        fail($sformatf("%s has no end line", which));
    endtask

    task automatic load_case(input string name, output bit ok);
        string folder;
        int    handle;

        folder = {"tests/cases/", name, "/"};
        ok     = 1'b1;
        foreach (stim_line[i]) begin
            stim_line[i]   = 208'd0;
            expect_line[i] = {200{1'b1}};
        end
        foreach (config_ops[i]) begin
            config_ops[i] = 48'hF000_0000_0000;
            post_ops[i]   = 48'hF000_0000_0000;
        end
        foreach (obs_valid[i]) begin
            obs_valid[i] = 1'b0;
            obs_data[i]  = 192'd0;
            obs_time[i]  = 0;
        end
        for (int f = 0; f < 4; f++) begin
            string file;
            file   = {folder, f == 0 ? "config.hex" : f == 1 ? "stim.hex" : f == 2 ? "exp.hex" : "post.hex"};
            handle = $fopen(file, "r");
            if (handle == 0) begin
                fail($sformatf("case file %s cannot be read", file));
                ok = 1'b0;
            end else
                $fclose(handle);
        end
        if (!ok)
            return;
        $readmemh({folder, "config.hex"}, config_ops);
        $readmemh({folder, "stim.hex"}, stim_line);
        $readmemh({folder, "exp.hex"}, expect_line);
        $readmemh({folder, "post.hex"}, post_ops);

        stream_length = -1;
        for (int i = 0; i < MAX_LINES; i++)
            if (stim_line[i][207]) begin
                stream_length = i;
                break;
            end
        if (stream_length < 0) begin
            fail("stim.hex has no end line");
            ok = 1'b0;
        end
    endtask

    // The latency is measured on a marked sample: the first valid sample after
    // an invalid cycle. Its cleaned value, as the reference model gives it, is
    // looked for at the output where clean_valid rises.
    task automatic workload_figures();
        int    marked;
        int    latency;
        int    first_valid;
        int    last_valid;
        int    samples_in;
        int    samples_out;
        real   throughput;

        marked      = -1;
        first_valid = -1;
        last_valid  = -1;
        samples_in  = 0;
        for (int i = 0; i < stream_length; i++)
            if (stim_line[i][192]) begin
                if (first_valid < 0)
                    first_valid = i;
                last_valid = i;
                samples_in++;
                if (marked < 0 && (i == 0 || !stim_line[i - 1][192]) && i + LATENCY < stream_length)
                    marked = i;
            end
        if (marked < 0 || samples_in == 0) begin
            fail("the workload stream has no valid sample to measure");
            return;
        end

        latency = -1;
        for (int d = 1; d < TAIL && marked + d < stream_length + TAIL; d++)
            if (obs_valid[marked + d] && !obs_valid[marked + d - 1] &&
                obs_data[marked + d] == expect_line[marked + LATENCY][191:0]) begin
                latency = d;
                break;
            end
        if (latency < 0) begin
            fail($sformatf("the marked sample of stream cycle %0d never reached the output", marked));
            return;
        end
        if (latency != LATENCY)
            fail($sformatf("raw-to-cleaned latency is %0d cycles, the specification gives %0d", latency, LATENCY));

        samples_out = 0;
        for (int i = first_valid + latency; i <= last_valid + latency; i++)
            if (obs_valid[i])
                samples_out++;
        throughput = 100.0 * samples_out / samples_in;
        if (samples_out != samples_in)
            fail($sformatf("%0d cleaned samples out for %0d raw samples in", samples_out, samples_in));

        $display("INFO marked sample at stream cycle %0d, %0d samples in, %0d out", marked, samples_in, samples_out);
        $display("FIGURE throughput_pct %0.2f", throughput);
        $display("FIGURE latency_cycles %0d", latency);
        $display("FIGURE window_start_ns %0.1f", obs_time[first_valid]);
        $display("FIGURE window_end_ns %0.1f", obs_time[last_valid + latency]);
    endtask

    task automatic run_case(input string name);
        bit ok;

        load_case(name, ok);
        if (!ok)
            return;
        $display("INFO case %s: %0d stream cycles", name, stream_length);
        watchdog_cycles = clk_cycle + stream_length + 60000;

        reset_all();
        perform_ops("config.hex", 1'b0);

        @(cycle_done);
        stream_pos      = 0;
        checked_cycles  = 0;
        mismatch_cycles = 0;
        streaming       = 1'b1;
        wait (!streaming);
        $display("INFO case %s: %0d cycles compared, %0d differ", name, checked_cycles, mismatch_cycles);
        if (checked_cycles == 0)
            fail("exp.hex marks no cycle for comparison");

        perform_ops("post.hex", 1'b1);
        if (name == "workload")
            workload_figures();
    endtask

    // =======================================================================
    // Run bist
    // =======================================================================
    // Cycles after the start write, inside element M2 of each march for any
    // crossing delay of that write
    localparam int TEST_MODE_IN_MARCH_A = 1000;
    localparam int TEST_MODE_IN_MARCH_B = 3600;
    localparam int TEST_MODE_CYCLES     = 4;

    // Test mode stops the macro clocks, so the writes of those cycles are
    // lost and the following element's reads fail in every macro.
    task automatic bist_with_test_mode(input int offset, input string what);
        logic [31:0] value;
        longint      start_raise;

        reg_wr(REG_BIST_CONTROL, 32'd1);
        start_raise = reg_raise_cycle;
        wait_until_cycle(start_raise + offset);
        test_mode = 1'b1;
        wait_cycles(TEST_MODE_CYCLES);
        test_mode = 1'b0;
        do
            reg_rd(REG_BIST_STATUS, value);
        while (!value[16] && clk_cycle - start_raise < BIST_LIMIT + 2000);
        if (value !== 32'h0001_FFFF)
            fail($sformatf("BIST_STATUS 0x%08h after test mode during %s, expected done and every macro failed",
                           value, what));
        reg_expect(REG_BIST_CYCLES, BIST_LENGTH, $sformatf("BIST_CYCLES after test mode during %s", what));
    endtask

    task automatic run_bist();
        logic [31:0] value;
        logic [31:0] cycles;
        logic [31:0] stored [0:15];
        longint      start_raise;
        longint      start_ack;
        longint      last_busy_raise;
        longint      done_ack;

        watchdog_cycles = clk_cycle + 50000;
        reset_all();

        // stored profile 1, one word in every macro
        for (int macro = 0; macro < 16; macro++) begin
            stored[macro] = next_random() | 32'h0001_0001;
            tap_wr(macro / 4, macro % 4, 1, macro, stored[macro]);
        end
        tap_expect(3, 3, 1, 15, stored[15], "tap word before BIST");

        // adapting on live traffic
        reg_wr(REG_TX_ENABLE, 32'hF);
        reg_wr(REG_CONTROL, 32'h21);
        mode = MODE_RANDOM;
        start_frame(4'd1);
        wait_cycles(200);

        // start
        reg_wr(REG_BIST_CONTROL, 32'd1);
        start_raise = reg_raise_cycle;
        start_ack   = reg_ack_cycle;
        reg_rd(REG_BIST_STATUS, value);
        if (value[17:16] != 2'b10 || value[15:0] != 16'd0)
            fail($sformatf("BIST_STATUS 0x%08h during the run, expected busy, not done, no fail", value));

        // registers and tap access during the run
        reg_wr(REG_CONTROL, 32'd0);
        reg_expect(REG_CONTROL, 32'd0, "CONTROL written during BIST");
        reg_wr(REG_STATUS, 32'd1);
        reg_expect(REG_STATUS, 32'd0, "STATUS before the tap access");
        reg_wr(REG_TAP_ADDR, tap_address(2, 1, 1, 9));
        reg_wr(REG_TAP_DATA, 32'h1234_5678);
        reg_expect(REG_STATUS, 32'd1, "STATUS after a tap write during BIST");
        reg_wr(REG_STATUS, 32'd1);
        reg_expect(REG_TAP_DATA, 32'd0, "tap read during BIST");
        reg_expect(REG_STATUS, 32'd1, "STATUS after a tap read during BIST");
        reg_wr(REG_STATUS, 32'd1);

        // a second start and a frame are taken during the run
        reg_wr(REG_BIST_CONTROL, 32'd1);
        start_frame(4'd5);

        // wait for done
        last_busy_raise = start_raise;
        do begin
            reg_rd(REG_BIST_STATUS, value);
            if (!value[16])
                last_busy_raise = reg_raise_cycle;
        end while (!value[16] && clk_cycle - start_ack < BIST_LIMIT + 2000);
        done_ack = reg_ack_cycle;
        if (!value[16])
            fail("BIST_STATUS.done not set");
        if (value[17])
            fail("BIST_STATUS.busy still set with done");
        if (value[15:0] != 16'd0)
            fail($sformatf("BIST fails macros 0x%04h on a good memory", value[15:0]));

        reg_rd(REG_BIST_CYCLES, cycles);
        $display("INFO BIST started at cycle %0d..%0d, done seen by cycle %0d", start_raise, start_ack, done_ack);
        $display("FIGURE bist_cycles %0d", cycles);
        if (cycles != BIST_LENGTH)
            fail($sformatf("BIST_CYCLES is %0d, the specification gives %0d", cycles, BIST_LENGTH));
        if (cycles > BIST_LIMIT)
            fail($sformatf("BIST takes %0d cycles, over the limit of %0d", cycles, BIST_LIMIT));
        if (done_ack - start_raise < longint'(cycles))
            fail($sformatf("done was seen %0d cycles after the start request, under BIST_CYCLES", done_ack - start_raise));
        if (last_busy_raise - start_ack > longint'(cycles))
            fail($sformatf("done was still clear %0d cycles after the start, over BIST_CYCLES",
                           last_busy_raise - start_ack));
        reg_expect(REG_BIST_STATUS, 32'h0001_0000, "BIST_STATUS after the run");
        reg_expect(REG_CONTROL, 32'd0, "CONTROL after BIST");
        reg_expect(REG_STATUS, 32'd0, "STATUS after BIST");

        // fail path of every macro, on each port, then a clean run
        bist_with_test_mode(TEST_MODE_IN_MARCH_A, "march A");
        bist_with_test_mode(TEST_MODE_IN_MARCH_B, "march B");
        reg_wr(REG_BIST_CONTROL, 32'd1);
        start_raise = reg_raise_cycle;
        do
            reg_rd(REG_BIST_STATUS, value);
        while (!value[16] && clk_cycle - start_raise < BIST_LIMIT + 2000);
        if (value !== 32'h0001_0000)
            fail($sformatf("BIST_STATUS 0x%08h after a run that follows failing runs, expected done and no fail", value));

        // every tap is now zero, so the output is the input
        wait_cycles(4 * TAPS + 40);
        passthrough_count = 0;
        passthrough_on    = 1'b1;
        wait_cycles(256);
        passthrough_on    = 1'b0;
        if (passthrough_count != 256)
            fail("the output was not compared with the input after BIST");

        // stored words after the march
        for (int macro = 0; macro < 16; macro++) begin
            tap_expect(macro / 4, macro % 4, 1, macro, 32'd0, "tap word after BIST");
            tap_expect(macro / 4, macro % 4, macro, 15 - macro, 32'd0, "tap word after BIST");
        end
        tap_expect(2, 1, 1, 9, 32'd0, "word of the refused write after BIST");
        reg_expect(REG_STATUS, 32'd0, "STATUS after the reads");
    endtask

    // =======================================================================
    // Run host
    // =======================================================================
    // Tap k of receiver 2m+1 sits in slot TAPS + k of lane m.
    localparam int SWITCH_TAP    = 3;
    localparam int SWITCH_WEIGHT = 200;

    // Samples 0 to 39 of the frame started in frame_cycle: receiver 1 I has
    // magnitude before_weight while the switched tap is still old and
    // after_weight from sample SWITCH_TAP on; receivers 0 and 1 Q are zero.
    task automatic check_switch(input longint frame_cycle, input int code_delay,
                                input int before_weight, input int after_weight, input string what);
        longint cycle;
        int     expected;
        int     value;
        int     wrong;

        wait_until_cycle(frame_cycle + code_delay + 40 + LATENCY + 1);
        wrong = 0;
        for (int n = 0; n < 40; n++) begin
            cycle    = frame_cycle + code_delay + n + LATENCY;
            expected = n < SWITCH_TAP ? before_weight : after_weight;
            value    = out_rx(cycle, 1'b0, 1);
            if ((value != expected && value != -expected) || out_rx(cycle, 1'b1, 1) != 0 ||
                out_rx(cycle, 1'b0, 0) != 0 || out_rx(cycle, 1'b1, 0) != 0) begin
                if (wrong == 0)
                    fail($sformatf("%s: sample %0d (cycle %0d) receiver 1 I %0d, expected +-%0d; receiver 1 Q %0d, receiver 0 %0d/%0d, expected 0",
                                   what, n, cycle, value, expected, out_rx(cycle, 1'b1, 1),
                                   out_rx(cycle, 1'b0, 0), out_rx(cycle, 1'b1, 0)));
                wrong++;
            end
        end
    endtask

    // phase of a time against clk, in tenths of a nanosecond
    function automatic int clock_phase(input realtime moment);
        return int'((moment - clk_period * $floor(moment / clk_period)) * 10.0);
    endfunction

    task automatic run_host();
        logic [31:0] value;
        logic [31:0] written;
        longint      cycle;
        longint      base_latency [int];
        longint      held_max;
        string       held_list;
        int          phase;
        longint      latency;
        int          sign_seen;
        int          value_i;
        int          value_q;

        watchdog_cycles = clk_cycle + 50000;
        reset_all();

        // reset values, then read/write of every RW register
        check_reset_values("reset value");
        for (int pass = 0; pass < 3; pass++) begin
            for (int i = 0; i < RW_COUNT; i++) begin
                value = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'hA5A5_A5A5 ^ (i * 32'h0101_0101)
                                                            : 32'h5A5A_5A5A ^ (i * 32'h0010_0100);
                if (i == 1 && (value & 32'hFF) < MIN_DELAY)
                    value = value | 32'h80;
                reg_wr(rw_address(i), value);
            end
            for (int i = 0; i < RW_COUNT; i++) begin
                value = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'hA5A5_A5A5 ^ (i * 32'h0101_0101)
                                                            : 32'h5A5A_5A5A ^ (i * 32'h0010_0100);
                if (i == 1 && (value & 32'hFF) < MIN_DELAY)
                    value = value | 32'h80;
                reg_expect(rw_address(i), value & rw_mask(i), "read/write register");
            end
        end
        for (int i = 0; i < RW_COUNT; i++)
            reg_wr(rw_address(i), rw_reset(i));

        // read-only registers and unused addresses ignore writes
        reg_wr(REG_ID, 32'h0);
        reg_wr(REG_BIST_STATUS, 32'hFFFF_FFFF);
        reg_wr(REG_BIST_CYCLES, 32'hFFFF_FFFF);
        foreach (UNUSED_ADDRESSES[i]) begin
            reg_wr(UNUSED_ADDRESSES[i], 32'hFFFF_FFFF);
            reg_expect(UNUSED_ADDRESSES[i], 32'd0, "unused address");
        end
        check_reset_values("after writes to read-only and unused addresses");

        // refused tap access while adapting, and STATUS write-one-to-clear
        tap_wr(0, 0, 3, 5, 32'h1111_2222);
        reg_wr(REG_CONTROL, 32'h1);
        reg_wr(REG_TAP_DATA, 32'hDEAD_BEEF);
        reg_expect(REG_STATUS, 32'd1, "STATUS after a tap write while adapting");
        reg_wr(REG_STATUS, 32'd0);
        reg_expect(REG_STATUS, 32'd1, "STATUS after writing 0");
        reg_wr(REG_STATUS, 32'd1);
        reg_expect(REG_STATUS, 32'd0, "STATUS after writing 1");
        reg_expect(REG_TAP_DATA, 32'd0, "tap read while adapting");
        reg_expect(REG_STATUS, 32'd1, "STATUS after a tap read while adapting");
        reg_wr(REG_STATUS, 32'd1);
        reg_wr(REG_CONTROL, 32'h0);
        reg_expect(REG_TAP_DATA, 32'h1111_2222, "tap word after a refused write");

        // full-scale tap words; lane 0 of partition 0 in profile 3 holds
        // only tap 0 of receiver 0
        tap_wr(0, 0, 6, 1, 32'h7FFF_8000);
        tap_expect(0, 0, 6, 1, 32'h7FFF_8000, "full-scale tap word");
        for (int slot = 1; slot < 16; slot++)
            tap_wr(0, 0, 3, slot, 32'd0);
        tap_wr(0, 0, 3, 0, 32'h8000_7FFF);
        tap_expect(0, 0, 3, 0, 32'h8000_7FFF, "full-scale tap word");

        // working taps of +32,767 and -32,768 clamp to +511 and -511
        reg_wr(REG_TX_ENABLE, 32'h1);
        mode = MODE_ZERO;
        wait_cycles(40);
        start_frame(4'd3);
        wait_until_cycle(last_frame_cycle + MIN_DELAY + 48 + LATENCY);
        sign_seen = 0;
        for (int n = 0; n < 40; n++) begin
            cycle   = last_frame_cycle + MIN_DELAY + n + LATENCY;
            value_i = out_rx(cycle, 1'b0, 0);
            value_q = out_rx(cycle, 1'b1, 0);
            sign_seen |= value_i > 0 ? 1 : 2;
            if ((value_i != 511 && value_i != -511) || value_q != -value_i ||
                out_rx(cycle, 1'b0, 1) != 0 || out_rx(cycle, 1'b1, 1) != 0) begin
                fail($sformatf("full-scale taps: sample %0d gives receiver 0 I %0d Q %0d, receiver 1 %0d/%0d, expected I +-511, Q = -I, receiver 1 zero",
                               n, value_i, value_q, out_rx(cycle, 1'b0, 1), out_rx(cycle, 1'b1, 1)));
                break;
            end
        end
        if (sign_seen != 3)
            fail("the code of transmitter 0 keeps one sign over 40 chips");

        // the working tap follows a host write through the sweep;
        // (6432 + 32) >>> 6 = 101 and (-2401 + 32) >>> 6 = -38
        tap_wr(0, 0, 3, 0, {16'hF69F, 16'd6432});
        cycle = reg_ack_cycle + 2 * TAPS + 24;
        wait_until_cycle(cycle + 41);
        for (int n = 0; n < 40; n++) begin
            value_i = out_rx(cycle + n, 1'b0, 0);
            value_q = out_rx(cycle + n, 1'b1, 0);
            if ((value_i != 101 && value_i != -101) || value_q * 101 != -value_i * 38) begin
                fail($sformatf("after a host write, cycle %0d gives receiver 0 I %0d Q %0d, expected I +-101 and Q -+38",
                               cycle + n, value_i, value_q));
                break;
            end
        end

        // writes racing the sweep: profile 3 is in use, so every word is
        // read on port A once in 2 x TAPS cycles
        for (int word = 0; word < 6; word++) begin
            reg_wr(REG_TAP_ADDR, tap_address(word % 4, 1 + word % 3, 3, (word * 5) % 16));
            for (int n = 0; n < 8; n++) begin
                written = next_random();
                repeat (n) @(posedge cfg_clk);
                reg_wr(REG_TAP_DATA, written);
                reg_expect(REG_TAP_DATA, written, "tap word written while the sweep runs");
            end
        end

        // acknowledgement time of a tap write, for each phase of cfg_clk
        // against clk
        reg_wr(REG_TAP_ADDR, tap_address(0, 0, 9, 0));
        for (int n = 0; n < 12; n++) begin
            repeat (n % 4) @(posedge cfg_clk);
            reg_wr(REG_TAP_DATA, next_random());
            latency = reg_ack_cycle - reg_raise_cycle;
            phase   = clock_phase(reg_raise_time);
            if (!base_latency.exists(phase) || latency > base_latency[phase])
                base_latency[phase] = latency;
        end

        // profile 7 holds zeros; profile 8 only tap SWITCH_TAP of receiver 1
        for (int slot = 0; slot < 16; slot++) begin
            tap_wr(0, 0, 7, slot, 32'd0);
            tap_wr(0, 0, 8, slot, slot == TAPS + SWITCH_TAP ? 32'(SWITCH_WEIGHT * 64) : 32'd0);
        end
        wait_until_cycle(last_frame_cycle + 64);
        start_frame(4'd7);
        wait_cycles(64);

        // a tap write during the load of profile 8, with the frame from
        // several cycles before the request to well after it
        held_max = 0;
        for (int lead = -8; lead < 16; lead++) begin
            reg_wr(REG_TAP_ADDR, tap_address(0, 0, 9, (lead + 8) % 16));
            written = next_random();
            wait_until_cycle(last_frame_cycle + 64);
            if (lead < 0) begin
                start_frame(4'd8);
                wait_cycles(-lead);
                reg_wr(REG_TAP_DATA, written);
            end else
                fork
                    reg_wr(REG_TAP_DATA, written);
                    begin
                        wait (reg_req);
                        wait_cycles(lead);
                        start_frame(4'd8);
                    end
                join
            latency = reg_ack_cycle - reg_raise_cycle;
            phase   = clock_phase(reg_raise_time);
            if (!base_latency.exists(phase))
                fail("a tap write during a load met a clock phase not seen before");
            else begin
                held_list = {held_list, $sformatf(" %0d", latency - base_latency[phase])};
                if (latency - base_latency[phase] > held_max)
                    held_max = latency - base_latency[phase];
            end
            check_switch(last_frame_cycle, MIN_DELAY, 0, SWITCH_WEIGHT, $sformatf("switch to profile 8, frame %0d cycles after a tap write", lead));
            reg_expect(REG_TAP_DATA, written, "tap word written during a profile load");
            wait_until_cycle(last_frame_cycle + 64);
            start_frame(4'd7);
            check_switch(last_frame_cycle, MIN_DELAY, SWITCH_WEIGHT, 0, "switch back to profile 7");
        end
        // an access that meets the first load read waits TAPS cycles, less
        // one cfg_clk cycle of rounding at most
        $display("INFO tap writes during profile loads took longer by%s cycles", held_list);
        if (held_max < 4)
            fail($sformatf("no tap write was held by a profile load (at most %0d cycles longer)", held_max));
        check_sweep_clash();
        reg_expect(REG_STATUS, 32'd0, "STATUS after the host run");
    endtask

    // -----------------------------------------------------------------------
    // Tap write against the sweep read of the same word
    // -----------------------------------------------------------------------
    // A write to the word that the sweep reads on port A in the cycle of the
    // access is held one cycle. If a profile load starts in that next cycle,
    // the write then waits for the whole load, while a write to any other
    // word goes ahead of it. Each trial raises the write a fixed number of
    // cfg_clk edges after a frame, so the sweep and both clocks stand in the
    // same phase when it arrives, and a second frame is started at a chosen
    // offset. The bench does not know the arrival cycle and finds the offset
    // from the frames that hold a write.
    localparam int CLASH_PROFILE = 10;
    localparam int CLASH_RAISE   = 18;
    localparam int CLASH_FIRST   = 36;
    localparam int CLASH_LAST    = 60;
    localparam int CLASH_HELD    = 4;

    task automatic clash_trial(input int partition, input int lane, input int slot, input int offset,
                               output longint latency);
        longint aligned;
        longint first_frame;

        reg_wr(REG_TAP_ADDR, tap_address(partition, lane, CLASH_PROFILE, slot));
        wait_until_cycle(last_frame_cycle + 40);
        do
            @(posedge cfg_clk);
        while (cfg_cycle % 3 != 0);
        aligned = cfg_cycle;
        start_frame(CLASH_PROFILE);
        first_frame = last_frame_cycle;
        fork
            begin
                while (cfg_cycle < aligned + CLASH_RAISE - 1)
                    @(posedge cfg_clk);
                reg_wr(REG_TAP_DATA, next_random());
            end
            begin
                wait_until_cycle(first_frame + offset - 1);
                start_frame(CLASH_PROFILE);
            end
        join
        latency = reg_ack_cycle - reg_raise_cycle;
    endtask

    task automatic check_sweep_clash();
        longint latency [0:1][int];
        longint slot_latency [0:15];
        longint value;
        longint base;
        int     first_held [0:1];
        int     last_held [0:1];
        int     held_count;
        int     clash_offset;
        int     clash_slot;
        int     clash_count;

        reg_wr(REG_CONTROL, 32'd0);

        // Frame offsets that hold writes to slots 0 and 1 of lane 0. The
        // last one is where the load starts in the cycle of the access; at
        // most one of the two words is read by the sweep then and is held
        // by a frame one cycle later as well.
        base = 64'h7FFF_FFFF;
        for (int word = 0; word < 2; word++)
            for (int offset = CLASH_FIRST; offset <= CLASH_LAST; offset++) begin
                clash_trial(0, 0, word, offset, value);
                latency[word][offset] = value;
                if (value < base)
                    base = value;
            end
        for (int word = 0; word < 2; word++) begin
            first_held[word] = -1;
            last_held[word]  = -1;
            held_count       = 0;
            for (int offset = CLASH_FIRST; offset <= CLASH_LAST; offset++)
                if (latency[word][offset] >= base + CLASH_HELD) begin
                    if (first_held[word] < 0)
                        first_held[word] = offset;
                    last_held[word] = offset;
                    held_count++;
                end
            $display("INFO tap write to slot %0d held by frames at offsets %0d to %0d of %0d to %0d, base latency %0d cycles",
                     word, first_held[word], last_held[word], CLASH_FIRST, CLASH_LAST, base);
            if (first_held[word] <= CLASH_FIRST || last_held[word] >= CLASH_LAST ||
                held_count != last_held[word] - first_held[word] + 1) begin
                fail($sformatf("frames at offsets %0d to %0d hold a tap write to slot %0d at %0d offsets, not as one run inside the scan",
                               CLASH_FIRST, CLASH_LAST, word, held_count));
                return;
            end
        end
        if (last_held[0] - last_held[1] > 1 || last_held[1] - last_held[0] > 1) begin
            fail($sformatf("the last frames that hold tap writes to slots 0 and 1 are %0d and %0d, more than one cycle apart",
                           last_held[0], last_held[1]));
            return;
        end

        // with the load starting one cycle after the arrival, only the word
        // that the sweep reads then is held
        clash_offset = (last_held[0] < last_held[1] ? last_held[0] : last_held[1]) + 1;
        clash_slot   = -1;
        clash_count  = 0;
        for (int slot = 0; slot < 16; slot++) begin
            clash_trial(0, 0, slot, clash_offset, slot_latency[slot]);
            if (slot_latency[slot] < base)
                base = slot_latency[slot];
        end
        for (int slot = 0; slot < 16; slot++)
            if (slot_latency[slot] >= base + CLASH_HELD) begin
                clash_slot = slot;
                clash_count++;
            end
        $display("INFO a frame at offset %0d holds the tap write to slot %0d only", clash_offset, clash_slot);
        if (clash_count != 1) begin
            fail($sformatf("a frame at offset %0d holds tap writes to %0d slots, expected exactly the one the sweep reads",
                           clash_offset, clash_count));
            return;
        end

        // the same in every lane of every partition
        for (int partition = 0; partition < 4; partition++)
            for (int lane = 0; lane < 4; lane++) begin
                if (partition == 0 && lane == 0)
                    continue;
                clash_trial(partition, lane, clash_slot, clash_offset, value);
                if (value < base + CLASH_HELD)
                    fail($sformatf("partition %0d lane %0d: a tap write to the word the sweep reads was not held (%0d cycles, base %0d)",
                                   partition, lane, value, base));
                clash_trial(partition, lane, (clash_slot + 1) % 16, clash_offset, value);
                if (value >= base + CLASH_HELD)
                    fail($sformatf("partition %0d lane %0d: a tap write to slot %0d was held (%0d cycles, base %0d)",
                                   partition, lane, (clash_slot + 1) % 16, value, base));
            end
    endtask

    // =======================================================================
    // Run resets
    // =======================================================================
    // register-port reset cycles tried at every phase of cfg_clk against clk
    localparam int EARLY_CYCLES = 4;

    task automatic run_resets();
        logic [31:0] value;
        logic [31:0] stored [0:7];
        logic [31:0] last_seed;
        logic [31:0] seed;
        longint      release_cycle;
        bit          acked;
        int          index;
        int          seen;
        int          landed;
        int          trials;
        int          k;

        watchdog_cycles = clk_cycle + 30000;
        reset_all();

        // a stored profile, then adaptation on another one
        for (int n = 0; n < 8; n++) begin
            stored[n] = next_random();
            tap_wr(n % 4, n / 2 % 4, 2, 3 * n % 16, stored[n]);
        end
        scramble_registers();
        reg_wr(REG_CODE_DELAY, 32'd20);
        reg_wr(REG_TX_ENABLE, 32'hF);
        reg_wr(REG_FRAME_LENGTH, 32'd0);
        mode = MODE_RANDOM;
        start_frame(4'd4);
        wait_cycles(150);

        // core reset in the middle of a register write
        fork
            reg_wr(REG_CODE_DELAY, 32'h40);
            begin
                wait (reg_req);
                wait_cycles(2);
                pulse_core_reset(10);
                release_cycle = clk_cycle;
            end
        join
        if (reg_ack_cycle <= release_cycle)
            fail("a write taken before a core reset was acknowledged during the reset");
        wait_cycles(8);
        for (int n = 0; n < 16; n++) begin
            @(cycle_done);
            if (clean_valid !== 1'b1)
                fail($sformatf("clean_valid is %b %0d cycles after the core reset with raw_valid high",
                               clean_valid, clk_cycle - release_cycle));
        end
        reg_expect(REG_CODE_DELAY, 32'h40, "write repeated after a core reset");
        check_reset_values("after a core reset during a write", 1'b1);
        for (int n = 0; n < 8; n++)
            tap_expect(n % 4, n / 2 % 4, 2, 3 * n % 16, stored[n], "stored tap after a core reset");

        // a request raised during the core reset waits for its end
        scramble_registers();
        fork
            begin
                pulse_core_reset(12);
                release_cycle = clk_cycle;
            end
            begin
                wait (!rst_n);
                wait_cycles(3);
                reg_wr(REG_TX_ENABLE, 32'h5);
            end
        join
        if (reg_ack_cycle <= release_cycle)
            fail("a write raised during a core reset was acknowledged before the reset ended");
        reg_expect(REG_TX_ENABLE, 32'h5, "write raised during a core reset");

        // requests in the first cycle after a core reset
        scramble_registers();
        pulse_core_reset(6);
        reg_wr(REG_FRAME_LENGTH, 32'h1234);
        reg_expect(REG_FRAME_LENGTH, 32'h1234, "write just after a core reset");
        pulse_core_reset(6);
        reg_expect(REG_SEED_BASE + 12'd4, RESET_SEEDS[4], "read just after a core reset");

        // core reset of minimum length, alone
        scramble_registers();
        pulse_core_reset(4);
        release_cycle = clk_cycle;
        wait_cycles(8);
        for (int n = 0; n < 8; n++) begin
            @(cycle_done);
            if (clean_valid !== 1'b1)
                fail($sformatf("clean_valid is %b %0d cycles after a 4-cycle core reset",
                               clean_valid, clk_cycle - release_cycle));
        end
        check_reset_values("after a 4-cycle core reset");

        // register-port reset of minimum length, alone and idle
        scramble_registers();
        @(posedge cfg_clk);
        #1;
        cfg_rst_n = 1'b0;
        repeat (4) @(posedge cfg_clk);
        #1;
        cfg_rst_n = 1'b1;
        reg_transfer(1'b0, REG_ID, 32'd0, value, 1'b1);
        if (value !== id_value)
            fail($sformatf("ID reads 0x%08h just after a register-port reset, expected 0x%08h", value, id_value));
        reg_expect(REG_CONTROL, 32'h31, "CONTROL kept through a register-port reset");

        // both resets together at minimum length
        fork
            pulse_core_reset(4);
            begin
                @(posedge cfg_clk);
                #1;
                cfg_rst_n = 1'b0;
                repeat (4) @(posedge cfg_clk);
                #1;
                cfg_rst_n = 1'b1;
                reg_transfer(1'b0, REG_ID, 32'd0, value, 1'b1);
                if (value !== id_value)
                    fail($sformatf("ID reads 0x%08h just after both resets, expected 0x%08h", value, id_value));
            end
        join
        check_reset_values("after both resets of minimum length");

        // register-port reset in each cycle of one write in turn; a write
        // whose acknowledgement was seen must have landed, any other may be
        // lost but never replaced by another value. The requester's fields
        // return to 0 with the reset. The first cycles are tried at each of
        // the three phases of cfg_clk against clk.
        last_seed = RESET_SEEDS[5];
        seen      = 0;
        landed    = 0;
        trials    = 0;
        for (int step = 0; step < 20 + 2 * EARLY_CYCLES; step++) begin
            k     = step < 3 * EARLY_CYCLES ? step / 3 : step - 2 * EARLY_CYCLES;
            seed  = (next_random() & 32'h1FFF_FFFF) | 32'h100;
            acked = 1'b0;
            trials++;
            do
                @(posedge cfg_clk);
            while (step < 3 * EARLY_CYCLES && cfg_cycle % 3 != step % 3);
            #1;
            reg_write = 1'b1;
            reg_addr  = REG_SEED_BASE + 12'd5;
            reg_wdata = seed;
            reg_req   = 1'b1;
            for (index = 0; index < k; index++) begin
                @(posedge cfg_clk);
                #1;
                if (reg_req && reg_ack) begin
                    acked   = 1'b1;
                    reg_req = 1'b0;
                end
            end
            cfg_rst_n = 1'b0;
            reg_req   = 1'b0;
            reg_write = 1'b0;
            reg_addr  = 12'd0;
            reg_wdata = 32'd0;
            repeat (4) @(posedge cfg_clk);
            #1;
            cfg_rst_n = 1'b1;
            reg_transfer(1'b0, REG_SEED_BASE + 12'd5, 32'd0, value, 1'b1);
            if (acked ? value !== seed : value !== seed && value !== last_seed)
                fail($sformatf("register-port reset %0d cycles into a write: SEED_B1 reads 0x%08h, expected 0x%08h%s",
                               k, value, seed, acked ? "" : $sformatf(" or 0x%08h", last_seed)));
            last_seed = value;
            if (value === seed)
                landed++;
            if (acked)
                seen++;
        end
        $display("INFO register-port reset loop: %0d of %0d writes acknowledged before the reset, %0d landed",
                 seen, trials, landed);

        // the same for a tap write, which the core completes in the partition
        // after the register-port side has been reset
        tap_wr(1, 2, 6, 4, 32'h0F0F_0F0F);
        last_seed = 32'h0F0F_0F0F;
        seen      = 0;
        landed    = 0;
        trials    = 0;
        for (int step = 0; step < 14 + 2 * EARLY_CYCLES; step++) begin
            k     = step < 3 * EARLY_CYCLES ? step / 3 : step - 2 * EARLY_CYCLES;
            seed  = next_random() | 32'h1;
            acked = 1'b0;
            trials++;
            do
                @(posedge cfg_clk);
            while (step < 3 * EARLY_CYCLES && cfg_cycle % 3 != step % 3);
            #1;
            reg_write = 1'b1;
            reg_addr  = REG_TAP_DATA;
            reg_wdata = seed;
            reg_req   = 1'b1;
            for (index = 0; index < k; index++) begin
                @(posedge cfg_clk);
                #1;
                if (reg_req && reg_ack) begin
                    acked   = 1'b1;
                    reg_req = 1'b0;
                end
            end
            cfg_rst_n = 1'b0;
            reg_req   = 1'b0;
            reg_write = 1'b0;
            reg_addr  = 12'd0;
            reg_wdata = 32'd0;
            repeat (4) @(posedge cfg_clk);
            #1;
            cfg_rst_n = 1'b1;
            reg_transfer(1'b0, REG_TAP_DATA, 32'd0, value, 1'b1);
            if (acked ? value !== seed : value !== seed && value !== last_seed)
                fail($sformatf("register-port reset %0d cycles into a tap write: the word reads 0x%08h, expected 0x%08h%s",
                               k, value, seed, acked ? "" : $sformatf(" or 0x%08h", last_seed)));
            last_seed = value;
            if (value === seed)
                landed++;
            if (acked)
                seen++;
        end
        $display("INFO register-port reset loop: %0d of %0d tap writes acknowledged before the reset, %0d landed",
                 seen, trials, landed);
        reg_expect(REG_ID, id_value, "ID after the register-port reset loops");
        reg_expect(REG_STATUS, 32'd0, "STATUS after the register-port reset loops");
    endtask

    // =======================================================================
    // Run revision
    // =======================================================================
    task automatic check_id(input string what, input bit start_now = 1'b0);
        logic [31:0] value;
        reg_transfer(1'b0, REG_ID, 32'd0, value, start_now);
        if (value !== id_value)
            fail($sformatf("ID %s reads 0x%08h (revision 0x%02h), expected 0x%08h (revision 0x%02h)",
                           what, value, value[7:0], id_value, id_value[7:0]));
    endtask

    task automatic run_revision();
        watchdog_cycles = clk_cycle + 5000;
        reset_all();
        $display("INFO expected ID 0x%08h", id_value);

        // reads after reset
        for (int n = 0; n < 4; n++)
            check_id($sformatf("read %0d after reset", n + 1));
        wait_cycles(100);
        check_id("100 cycles later");

        // writes ignored
        reg_wr(REG_ID, 32'hFFFF_FFFF);
        check_id("after a write of 0xFFFFFFFF");
        reg_wr(REG_ID, 32'h0000_0000);
        check_id("after a write of 0");

        // register-port reset, read at once and again
        @(posedge cfg_clk);
        #1;
        cfg_rst_n = 1'b0;
        repeat (4) @(posedge cfg_clk);
        #1;
        cfg_rst_n = 1'b1;
        check_id("just after a register-port reset", 1'b1);
        check_id("after a register-port reset");

        // core reset
        pulse_core_reset(4);
        wait_cycles(8);
        check_id("after a core reset");
    endtask

    // =======================================================================
    // Watchdog and verdict
    // =======================================================================
    always @(posedge clk)
        if (clk_cycle > watchdog_cycles) begin
            $display("ERROR watchdog: the run is still going at cycle %0d", clk_cycle);
            $display("BENCH FAIL: watchdog");
            $finish;
        end

    initial begin
        string test;

        // The design's macro-rule assertions hold only once a reset has
        // acted: from a random start the macro control registers are random
        // until the synchronized reset reaches them. reset_all turns them on.
        $assertoff;

        test = "workload";
        void'($value$plusargs("test=%s", test));
        $display("INFO test %s, clk %0.3f ns, cfg_clk %0.3f ns", test, clk_period, cfg_period);
        case (test)
            "bist":     run_bist();
            "host":     begin
                            run_host();
                            run_revision();
                        end
            "resets":   run_resets();
            "revision": run_revision();
            default:    run_case(test);
        endcase

        $display("INFO run ends at cycle %0d", clk_cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
