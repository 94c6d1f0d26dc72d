// ---------------------------------------------------------------------------
// tlc_tb.sv : self-checking testbench of the canceller top
// ---------------------------------------------------------------------------
module tlc_tb;

    // =======================================================================
    // Clocks
    // =======================================================================
    // cfg_clk is a free oscillator 500 ppm slower than 20 ns by default, so
    // its edges walk through the clk period. Both half periods are whole
    // picoseconds, and every edge time follows from the edge number.
    real    clk_period   = 7.5;
    real    cfg_nominal  = 20.0;
    real    cfg_ppm      = 500.0;
    real    cfg_phase    = 3.3;
    real    cfg_period   = 20.0;

    longint clk_half_ps  = 3750;
    longint cfg_half_ps  = 10005;
    longint cfg_start_ps = 3300;
    bit     clocks_set   = 1'b0;

    // crossing figures
    localparam longint CROSS_MARGIN_PS = 10;
    localparam int     FLAG_REGISTER   = 1;
    localparam int     FLAG_TAP        = 10;
    localparam int     CORE_SETTLE     = 24;

    logic   clk          = 1'b0;
    logic   cfg_clk      = 1'b0;
    longint clk_cycle    = 0;

    function automatic longint to_ps(input real value_ns);
        return longint'($rtoi(value_ns * 1000.0 + 0.5));
    endfunction

    task automatic set_clocks();
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($value$plusargs("cfg_period_ns=%f", cfg_nominal));
        void'($value$plusargs("cfg_ppm=%f", cfg_ppm));
        void'($value$plusargs("cfg_phase_ns=%f", cfg_phase));
        clk_half_ps  = to_ps(clk_period / 2.0);
        cfg_half_ps  = to_ps(cfg_nominal * (1.0 + cfg_ppm * 1.0e-6) / 2.0);
        cfg_start_ps = to_ps(cfg_phase);
        clk_period   = 2 * clk_half_ps / 1000.0;
        cfg_period   = 2 * cfg_half_ps / 1000.0;
        clocks_set   = 1'b1;
    endtask

    initial begin
        wait (clocks_set);
        forever #(clk_half_ps / 1000.0) clk = ~clk;
    end

    initial begin
        wait (clocks_set);
        #(cfg_start_ps / 1000.0);
        forever #(cfg_half_ps / 1000.0) cfg_clk = ~cfg_clk;
    end

    // rising edge of clk in cycle n, and of cfg_clk number n from 0
    function automatic longint clk_edge_ps(input longint cycle);
        return (2 * cycle + 1) * clk_half_ps;
    endfunction

    function automatic longint cfg_edge_ps(input longint index);
        return cfg_start_ps + (2 * index + 1) * cfg_half_ps;
    endfunction

    // last rising edge at or before a time
    function automatic longint clk_edge_at(input longint moment);
        if (moment < clk_half_ps)
            return -1;
        return (moment - clk_half_ps) / (2 * clk_half_ps);
    endfunction

    function automatic longint cfg_edge_at(input longint moment);
        if (moment < cfg_start_ps + cfg_half_ps)
            return -1;
        return (moment - cfg_start_ps - cfg_half_ps) / (2 * cfg_half_ps);
    endfunction

    function automatic longint now_ps();
        return to_ps($realtime);
    endfunction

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

    // The driver hands each finished transfer to one judging process, so
    // that the simulator builds the checks once rather than at every call
    // of the driver (inlined there, they took its build from 4 s to 260 s).
    longint transfer_count  = 0;
    longint transfer_judged = 0;

    always @(transfer_count) begin
        transfer_done();
        transfer_judged = transfer_count;
    end

    `define REG_TRANSFER_DONE begin transfer_count++; wait (transfer_judged == transfer_count); end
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
    bit           held_taps_on      = 1'b0;
    longint       held_taps_count   = 0;
    longint       held_taps_wrong   = 0;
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
        if (held_taps_on)
            check_held_taps();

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
        if (frame_start)
            note_frame(frame_profile);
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
    // rst_n falls. The output registers clear one edge later, from the third
    // edge, and stay 0 until four cycles after the synchronized reset ends.
    logic [7:0] rst_seen      = 8'd0;
    logic [3:0] cfg_rst_seen  = 4'd0;
    bit         ack_before    = 1'b0;
    longint     ack_stop_ps   = 0;
    longint     ack_resume_ps = 0;

    always @(posedge clk)
        rst_seen <= {rst_seen[6:0], rst_n};

    always @(posedge cfg_clk)
        cfg_rst_seen <= {cfg_rst_seen[2:0], cfg_rst_n};

    // The last flag the core can raise before a reset is raised on the first
    // edge that takes rst_n low, so reg_ack can rise up to the third cfg_clk
    // edge after it. After the reset the core serves nothing for 16 cycles.
    always @(posedge clk) begin
        if (rst_n === 1'b0 && rst_seen[0] === 1'b1) begin
            ack_stop_ps   = cfg_edge_ps(cfg_edge_at(now_ps() + CROSS_MARGIN_PS) + 3);
            ack_resume_ps = 64'h7FFF_FFFF_FFFF_FFFF;
        end
        if (rst_n === 1'b1 && rst_seen[0] === 1'b0)
            ack_resume_ps = cfg_edge_ps(cfg_edge_at(clk_edge_ps(clk_cycle + 17) - CROSS_MARGIN_PS) + 3);
    end

    task automatic check_reset_outputs();
        if (monitors_on && rst_seen[4:2] != 3'h7 && clean_valid !== 1'b0)
            fail($sformatf("clean_valid is %b in cycle %0d, within the core reset or the four cycles after it",
                           clean_valid, clk_cycle));
        if (monitors_on && rst_seen[4:2] != 3'h7 && (clean_i !== 96'd0 || clean_q !== 96'd0))
            fail($sformatf("clean_i %h, clean_q %h in cycle %0d, within the core reset or the four cycles after it",
                           clean_i, clean_q, clk_cycle));
    endtask

    always @(posedge cfg_clk) begin
        longint edge_ps;

        edge_ps = now_ps();
        #0.5;
        if (monitors_on) begin
            // the requester drops reg_req with cfg_rst_n, two edges before
            // the synchronized reset reaches the port
            if (reg_ack && !ack_before && !reg_req && cfg_rst_n && cfg_rst_seen[2:0] == 3'b111)
                fail("reg_ack rose without a request");
            if (reg_ack && !cfg_rst_seen[2])
                fail("reg_ack is high while the register port is in reset");
            if (reg_ack && !ack_before && edge_ps > ack_stop_ps && edge_ps < ack_resume_ps)
                fail($sformatf("reg_ack rose on the cfg_clk edge at %0.3f ns, after the third edge (%0.3f ns) that follows a core reset and before the core serves again",
                               edge_ps / 1000.0, ack_stop_ps / 1000.0));
        end
        ack_before = reg_ack;
    end

    // predicted edge times
    longint cfg_rises = 0;

    always @(posedge clk)
        if (now_ps() != clk_edge_ps(clk_cycle))
            fail($sformatf("clk edge of cycle %0d is not at %0d ps", clk_cycle, clk_edge_ps(clk_cycle)));

    always @(posedge cfg_clk) begin
        if (now_ps() != cfg_edge_ps(cfg_rises))
            fail($sformatf("cfg_clk edge %0d is not at %0d ps", cfg_rises, cfg_edge_ps(cfg_rises)));
        cfg_rises++;
    end

    // =======================================================================
    // Register-port crossing
    // =======================================================================
    // C is the cfg_clk edge on which the port takes a request and R the
    // second clk edge after it. The core raises its flag FLAG_REGISTER or
    // FLAG_TAP + h edges after R, and reg_ack rises on the third cfg_clk edge
    // after the flag. An edge within CROSS_MARGIN_PS of an edge of the other
    // clock may count on either side of it in a netlist with ideal clocks,
    // so the count is then open by one.

    typedef struct {
        bit     timed;
        longint c_ps;
        longint first_r;
        longint last_r;
        longint first_flag;
        longint last_flag;
        int     tenth;
    } crossing_t;

    crossing_t crossing;
    longint    previous_ack_ps = -1;
    bit        port_known      = 1'b0;
    longint    core_fall_ps    = -1;
    longint    core_rise_ps    = 0;
    int        tenths_met [0:9] = '{default: 0};
    int        tenths_count    = 0;

    always @(negedge cfg_rst_n)
        port_known = 1'b0;

    always @(negedge rst_n)
        core_fall_ps = now_ps();

    always @(posedge rst_n)
        core_rise_ps = now_ps();

    // C for a request raised at raise_ps on a free port, R from C, and the
    // clk edges on which the flag can have been raised for reg_ack seen at
    // ack_ps; the tenth is C's place in the clk period
    function automatic crossing_t find_crossing(input longint raise_ps, input longint ack_ps);
        crossing_t found;
        longint    prior;
        longint    ack_index;
        longint    low;
        longint    high;

        found.timed   = 1'b0;
        found.c_ps    = cfg_edge_ps(cfg_edge_at(raise_ps) + 1);
        prior         = clk_edge_at(found.c_ps);
        found.tenth   = int'((found.c_ps - clk_edge_ps(prior)) * 10 / (2 * clk_half_ps));
        found.first_r = prior + 2;
        found.last_r  = prior + 2;
        if (found.c_ps - clk_edge_ps(prior) < CROSS_MARGIN_PS)
            found.first_r--;
        if (clk_edge_ps(prior + 1) - found.c_ps < CROSS_MARGIN_PS)
            found.last_r++;

        ack_index        = cfg_edge_at(ack_ps);
        low              = cfg_edge_ps(ack_index - 3) - CROSS_MARGIN_PS;
        high             = cfg_edge_ps(ack_index - 2) + CROSS_MARGIN_PS;
        found.first_flag = clk_edge_at(low - 1) + 1;
        found.last_flag  = clk_edge_at(high - 1);
        return found;
    endfunction

    // whether the flag can have risen between low and high edges after R
    function automatic bit flag_within(input crossing_t x, input longint low, input longint high);
        return x.last_flag - x.first_r >= low && x.first_flag - x.last_r <= high;
    endfunction

    // smallest and largest hold of a tap access that fit the observation
    function automatic longint least_hold(input crossing_t x);
        return x.first_flag - x.last_r - FLAG_TAP;
    endfunction

    function automatic longint most_hold(input crossing_t x);
        return x.last_flag - x.first_r - FLAG_TAP;
    endfunction

    function automatic string crossing_text(input crossing_t x);
        return $sformatf("C at %0.3f ns, R in cycle %0d%s, flag in cycles %0d to %0d",
                         x.c_ps / 1000.0, x.first_r, x.last_r != x.first_r ? $sformatf(" or %0d", x.last_r) : "",
                         x.first_flag, x.last_flag);
    endfunction

    // -----------------------------------------------------------------------
    // Tap accesses that nothing can hold
    // -----------------------------------------------------------------------
    // The bench follows what can hold a tap access: adaptation and BIST
    // (refused), a write-back after adaptation stops, a profile load after
    // a frame, and the sweep reading the profile that a write goes to.
    // A frame that may have been ignored adds its profile to those in use.
    localparam int WRITE_BACK_CYCLES = 16;
    localparam int LOAD_CYCLES       = 48;

    bit          adapt_on          = 1'b0;
    longint      adapt_off_cycle   = -1000;
    bit          bist_running      = 1'b0;
    logic [11:0] tap_address_now   = 12'd0;
    int          code_delay_now    = MIN_DELAY;
    int          frame_delay       = MIN_DELAY;
    logic [15:0] profiles_in_use   = 16'h0001;
    longint      frame_cycle_seen  = -100000;
    int          unheld_count      = 0;

    // Every frame taken moves the sweep's restart slot on by one. A frame
    // is taken CODE_DELAY + 21 cycles or more after the last one taken.
    int          frames_taken      = 0;
    longint      frame_taken_cycle = -100000;
    int          frame_taken_delay = MIN_DELAY;

    task automatic note_frame(input logic [3:0] profile);
        if (clk_cycle - frame_cycle_seen > frame_delay + LOAD_CYCLES)
            profiles_in_use = 16'd0;
        profiles_in_use[profile] = 1'b1;
        frame_delay      = code_delay_now;
        frame_cycle_seen = clk_cycle;
        if (rst_n === 1'b1 && rst_seen[2:0] == 3'b111 && clk_cycle - frame_taken_cycle >= frame_taken_delay + 21) begin
            frames_taken++;
            frame_taken_cycle = clk_cycle;
            frame_taken_delay = code_delay_now;
        end
    endtask

    always @(negedge rst_n) begin
        adapt_on          = 1'b0;
        bist_running      = 1'b0;
        tap_address_now   = 12'd0;
        code_delay_now    = MIN_DELAY;
        profiles_in_use   = 16'h0001;
        frames_taken      = 0;
        frame_taken_cycle = -100000;
        frame_taken_delay = MIN_DELAY;
    end

    // register writes and reads that change what can hold a tap access
    task automatic note_transfer(input crossing_t x, input logic write, input logic [11:0] address,
                                 input logic [31:0] wdata, input logic [31:0] rdata);
        if (write && address == REG_CONTROL) begin
            if (adapt_on && !wdata[0])
                adapt_off_cycle = x.last_r + FLAG_REGISTER;
            adapt_on = wdata[0];
        end
        if (write && address == REG_CODE_DELAY)
            code_delay_now = wdata[7:0] < MIN_DELAY ? MIN_DELAY : int'(wdata[7:0]);
        if (write && address == REG_TAP_ADDR)
            tap_address_now = wdata[11:0];
        if (write && address == REG_BIST_CONTROL && wdata[0])
            bist_running = 1'b1;
        if (!write && address == REG_BIST_STATUS && rdata[16] && !rdata[17])
            bist_running = 1'b0;
    endtask

    function automatic bit tap_unheld(input crossing_t x, input logic write);
        int delay;
        delay = frame_delay > code_delay_now ? frame_delay : code_delay_now;
        return !adapt_on && !bist_running &&
               x.first_r > adapt_off_cycle + WRITE_BACK_CYCLES &&
               x.first_r > frame_cycle_seen + delay + LOAD_CYCLES &&
               !(write && profiles_in_use[tap_address_now[7:4]]);
    endfunction

    // Every transfer on a free port, away from resets, is judged against
    // the crossing: a register access (or a refused tap access) raises the
    // flag on R + 1, a served tap access on R + 10 + h with h at most
    // TAPS + 2 (one cycle behind the sweep, then a whole load). A tap access
    // that nothing can hold must fit h = 0.
    function automatic string crossing_fault(input crossing_t x, input logic write, input logic [11:0] address);
        if (address != REG_TAP_DATA && !flag_within(x, FLAG_REGISTER, FLAG_REGISTER))
            return $sformatf("%s, expected R + %0d", crossing_text(x), FLAG_REGISTER);
        if (address == REG_TAP_DATA && !flag_within(x, FLAG_REGISTER, FLAG_REGISTER) &&
            !flag_within(x, FLAG_TAP, FLAG_TAP + TAPS + 2))
            return $sformatf("%s, expected R + %0d or R + %0d to R + %0d",
                             crossing_text(x), FLAG_REGISTER, FLAG_TAP, FLAG_TAP + TAPS + 2);
        if (address == REG_TAP_DATA && tap_unheld(x, write) && (least_hold(x) > 0 || most_hold(x) < 0))
            return $sformatf("%s, hold %0d to %0d cycles, expected 0 as nothing can hold it",
                             crossing_text(x), least_hold(x), most_hold(x));
        return "";
    endfunction

    task automatic judge_crossing(input crossing_t x, input logic write, input logic [11:0] address,
                                  input string what);
        string fault;

        fault = crossing_fault(x, write, address);
        if (fault != "")
            fail($sformatf("%s 0x%03h: %s", what, address, fault));
        if (address == REG_TAP_DATA && tap_unheld(x, write))
            unheld_count++;
        count_tenth(x.tenth);
    endtask

    // A request raised as soon as reg_ack is low is taken on edge D + 3 or
    // D + 4, so it must fit one of the two.
    int early_count = 0;

    task automatic judge_early(input longint raise_ps, input longint ack_ps, input logic write,
                               input logic [11:0] address);
        longint    ack_edge;
        crossing_t third;
        crossing_t fourth;
        string     fault_third;
        string     fault_fourth;

        ack_edge     = cfg_edge_at(previous_ack_ps);
        third        = find_crossing(raise_ps > cfg_edge_ps(ack_edge + 2) ? raise_ps : cfg_edge_ps(ack_edge + 2), ack_ps);
        fourth       = find_crossing(raise_ps > cfg_edge_ps(ack_edge + 3) ? raise_ps : cfg_edge_ps(ack_edge + 3), ack_ps);
        crossing     = fourth;
        if (!port_settled(fourth.c_ps))
            return;
        early_count++;
        fault_third  = crossing_fault(third, write, address);
        fault_fourth = crossing_fault(fourth, write, address);
        if (fault_third != "" && fault_fourth != "")
            fail($sformatf("%s 0x%03h raised as soon as reg_ack fell: taken on D + 3, %s; taken on D + 4, %s",
                           write ? "write" : "read", address, fault_third, fault_fourth));
    endtask

    task automatic count_tenth(input int tenth);
        tenths_met[tenth]++;
        tenths_count++;
    endtask

    // C comes at least four edges after the last acknowledgement, on a port
    // and a core that are out of reset and settled
    function automatic bit port_settled(input longint c_ps);
        return port_known && previous_ack_ps >= 0 &&
               cfg_edge_at(c_ps) >= cfg_edge_at(previous_ack_ps) + 4 &&
               rst_n === 1'b1 && core_fall_ps < core_rise_ps &&
               core_rise_ps + CORE_SETTLE * 2 * clk_half_ps <= c_ps;
    endfunction

    task automatic transfer_done();
        longint ack_ps;

        ack_ps         = to_ps(reg_ack_time);
        if (reg_raised_early) begin
            judge_early(to_ps(reg_raise_time), ack_ps, reg_write, reg_addr);
            crossing.timed = 1'b0;
        end else begin
            crossing       = find_crossing(to_ps(reg_raise_time), ack_ps);
            crossing.timed = port_settled(crossing.c_ps);
        end
        previous_ack_ps = ack_ps;
        port_known      = cfg_rst_n === 1'b1;
        if (crossing.timed)
            judge_crossing(crossing, reg_write, reg_addr, reg_write ? "write" : "read");
        note_transfer(crossing, reg_write, reg_addr, reg_wdata, reg_rdata);
    endtask

    // a check that needs the crossing of the last transfer
    task automatic need_timed(input string what);
        if (!crossing.timed)
            fail($sformatf("%s: the transfer cannot be timed from its crossing", what));
    endtask

    // A request that waits through a core reset counts from S, the later
    // of R and the 17th clk edge after rst_n rises in cycle release_cycle, so its
    // flag rises on S + offset.
    task automatic judge_core_restart(input crossing_t x, input longint release_cycle, input int offset,
                                      input int spread, input string what);
        longint first_s;
        longint last_s;

        first_s = x.first_r > release_cycle + 16 ? x.first_r : release_cycle + 16;
        last_s  = x.last_r > release_cycle + 16 ? x.last_r : release_cycle + 16;
        if (x.first_flag > last_s + offset + spread || x.last_flag < first_s + offset)
            fail($sformatf("%s: %s, rst_n rose in cycle %0d, expected the flag on S + %0d%s with S in cycle %0d%s",
                           what, crossing_text(x), release_cycle, offset,
                           spread > 0 ? $sformatf(" to S + %0d", offset + spread) : "", first_s,
                           last_s != first_s ? $sformatf(" or %0d", last_s) : ""));
    endtask

    // After a register-port reset that rose just after cfg_clk edge E, with
    // the core's flag low, the port takes the request raised at once on E + 3.
    task automatic judge_port_restart(input longint rise_ps, input string what);
        crossing_t x;

        x = find_crossing(cfg_edge_ps(cfg_edge_at(rise_ps) + 2), to_ps(reg_ack_time));
        if (!flag_within(x, FLAG_REGISTER, FLAG_REGISTER))
            fail($sformatf("%s: %s, expected C on the third cfg_clk edge after cfg_rst_n rose and the flag on R + %0d",
                           what, crossing_text(x), FLAG_REGISTER));
    endtask

    task automatic report_phases(input bit required);
        string list;
        int    missing;

        list    = "";
        missing = 0;
        for (int tenth = 0; tenth < 10; tenth++)
            if (tenths_met[tenth] > 0)
                list = {list, $sformatf(" %0d", tenth)};
            else
                missing++;
        $display("INFO crossing phases met:%s (%0d transfers)", list, tenths_count);
        $display("INFO %0d tap accesses that nothing can hold were timed", unheld_count);
        if (early_count > 0)
            $display("INFO %0d transfers raised as soon as reg_ack fell were timed", early_count);
        if (required && missing > 0)
            fail($sformatf("the crossing checks met only %0d of the 10 tenths of the clk period", 10 - missing));
        if (required && unheld_count == 0)
            fail("no tap access that nothing can hold was timed");
    endtask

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

    // Power of the cleaned samples against that of the raw samples over the
    // last three frames, from the samples driven and the outputs LATENCY
    // cycles later
    localparam real FRAMES_LIMIT_DB = -30.0;

    task automatic frames_figure();
        int  first;
        int  frames;
        int  samples;
        real raw_power;
        real clean_power;
        real ratio_db;

        first  = -1;
        frames = 0;
        for (int i = stream_length - 1; i >= 0 && frames < 3; i--)
            if (stim_line[i][196]) begin
                first = i + code_delay_now;
                frames++;
            end
        if (frames < 3) begin
            fail($sformatf("the stream holds %0d frames, too few to measure the last three", frames));
            return;
        end

        samples     = 0;
        raw_power   = 0.0;
        clean_power = 0.0;
        for (int i = first; i < stream_length; i++)
            if (stim_line[i][192]) begin
                samples++;
                for (int r = 0; r < 8; r++) begin
                    raw_power   += real'(rx_value(stim_line[i][95:0], r)) ** 2 +
                                   real'(rx_value(stim_line[i][191:96], r)) ** 2;
                    clean_power += real'(rx_value(obs_data[i + LATENCY][95:0], r)) ** 2 +
                                   real'(rx_value(obs_data[i + LATENCY][191:96], r)) ** 2;
                end
            end
        if (samples == 0 || raw_power == 0.0) begin
            fail("the last three frames hold no raw power to measure");
            return;
        end
        ratio_db = clean_power > 0.0 ? 10.0 * $log10(clean_power / raw_power) : -999.0;
        $display("INFO last three frames: %0d samples from stream cycle %0d, raw power %0.0f, cleaned power %0.0f",
                 samples, first, raw_power, clean_power);
        $display("FIGURE clean_to_raw_db %0.1f", ratio_db);
        if (ratio_db > FRAMES_LIMIT_DB)
            fail($sformatf("the cleaned power of the last three frames is %0.1f dB against the raw power, over the limit of %0.1f dB",
                           ratio_db, FRAMES_LIMIT_DB));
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
        if (name == "reset_frames")
            frames_figure();
    endtask

    // =======================================================================
    // Run bist
    // =======================================================================
    // cycles after the start write takes effect, inside element M2 of each
    // march
    localparam int TEST_MODE_IN_MARCH_A = 1000;
    localparam int TEST_MODE_IN_MARCH_B = 3600;
    localparam int TEST_MODE_CYCLES     = 4;

    // Test mode stops the macro clocks, so the writes of those cycles are
    // lost and the following element's reads fail in every macro.
    task automatic bist_with_test_mode(input int offset, input string what);
        logic [31:0] value;
        longint      start;

        reg_wr(REG_BIST_CONTROL, 32'd1);
        need_timed("BIST start before test mode");
        start = crossing.first_r + FLAG_REGISTER;
        wait_until_cycle(start + offset);
        test_mode = 1'b1;
        wait_cycles(TEST_MODE_CYCLES);
        test_mode = 1'b0;
        do
            reg_rd(REG_BIST_STATUS, value);
        while (!value[16] && clk_cycle - start < BIST_LIMIT + 2000);
        if (value !== 32'h0001_FFFF)
            fail($sformatf("BIST_STATUS 0x%08h after test mode during %s, expected done and every macro failed",
                           value, what));
        reg_expect(REG_BIST_CYCLES, BIST_LENGTH, $sformatf("BIST_CYCLES after test mode during %s", what));
    endtask

    // Held taps
    localparam int HELD_PROFILE = 6;
    localparam int ZERO_PROFILE = 7;
    localparam int HELD_LOW     = 100;
    localparam int HELD_HIGH    = 300;

    // tap 0 of a path, on I in partitions 0 and 1 and on Q in 2 and 3
    function automatic logic [31:0] held_word(input int partition);
        logic [15:0] stored;
        stored = 16'((partition % 2 == 0 ? HELD_LOW : HELD_HIGH) * 64);
        return partition < 2 ? {16'd0, stored} : {stored, 16'd0};
    endfunction

    // Every cleaned component sums one tap of 100 and one of 300 with chip
    // signs, so it is +-200 or +-400 while both hold. A tap that is lost or
    // reloaded from a zero profile gives +-100, +-300 or 0.
    task automatic check_held_taps();
        int value;
        int magnitude;

        held_taps_count++;
        for (int r = 0; r < 8; r++)
            for (int q = 0; q < 2; q++) begin
                value     = rx_value(q == 1 ? clean_q : clean_i, r);
                magnitude = value < 0 ? -value : value;
                if (clean_valid !== 1'b1 ||
                    (magnitude != HELD_HIGH + HELD_LOW && magnitude != HELD_HIGH - HELD_LOW)) begin
                    if (held_taps_wrong == 0)
                        fail($sformatf("working taps changed during BIST: cycle %0d receiver %0d %s %0d (valid %b), expected +-%0d or +-%0d",
                                       clk_cycle, r, q == 1 ? "Q" : "I", value, clean_valid,
                                       HELD_HIGH + HELD_LOW, HELD_HIGH - HELD_LOW));
                    held_taps_wrong++;
                    return;
                end
            end
    endtask

    task automatic run_bist();
        logic [31:0] value;
        logic [31:0] cycles;
        logic [31:0] stored [0:15];
        crossing_t   start;
        crossing_t   last_busy;
        crossing_t   first_done;
        longint      start_cycle;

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
        need_timed("BIST start");
        start     = crossing;
        last_busy = crossing;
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

        // wait for done; the count runs from the edge on which the core
        // performs the start write to the edges on which it performs the reads
        do begin
            reg_rd(REG_BIST_STATUS, value);
            need_timed("BIST_STATUS read");
            if (!value[16])
                last_busy = crossing;
        end while (!value[16] && clk_cycle - start.first_r < BIST_LIMIT + 2000);
        first_done = crossing;
        if (!value[16])
            fail("BIST_STATUS.done not set");
        if (value[17])
            fail("BIST_STATUS.busy still set with done");
        if (value[15:0] != 16'd0)
            fail($sformatf("BIST fails macros 0x%04h on a good memory", value[15:0]));

        reg_rd(REG_BIST_CYCLES, cycles);
        $display("INFO BIST start performed in cycle %0d, last busy read in cycle %0d, first done read in cycle %0d",
                 start.first_r + FLAG_REGISTER, last_busy.first_r + FLAG_REGISTER, first_done.first_r + FLAG_REGISTER);
        $display("FIGURE bist_cycles %0d", cycles);
        if (cycles != BIST_LENGTH)
            fail($sformatf("BIST_CYCLES is %0d, the specification gives %0d", cycles, BIST_LENGTH));
        if (cycles > BIST_LIMIT)
            fail($sformatf("BIST takes %0d cycles, over the limit of %0d", cycles, BIST_LIMIT));
        if (first_done.last_r - start.first_r < longint'(cycles))
            fail($sformatf("done was read %0d cycles after the start write, under BIST_CYCLES",
                           first_done.last_r - start.first_r));
        if (last_busy.first_r - start.last_r > longint'(cycles))
            fail($sformatf("done was still clear %0d cycles after the start write, over BIST_CYCLES",
                           last_busy.first_r - start.last_r));
        reg_expect(REG_BIST_STATUS, 32'h0001_0000, "BIST_STATUS after the run");
        reg_expect(REG_CONTROL, 32'd0, "CONTROL after BIST");
        reg_expect(REG_STATUS, 32'd0, "STATUS after BIST");

        // fail path of every macro, on each port, then a clean run
        bist_with_test_mode(TEST_MODE_IN_MARCH_A, "march A");
        bist_with_test_mode(TEST_MODE_IN_MARCH_B, "march B");

        // known working taps, loaded by a frame
        for (int partition = 0; partition < 4; partition++)
            for (int lane = 0; lane < 4; lane++) begin
                tap_wr(partition, lane, HELD_PROFILE, 0, held_word(partition));
                tap_wr(partition, lane, HELD_PROFILE, TAPS, held_word(partition));
            end
        mode = MODE_ZERO;
        start_frame(4'(HELD_PROFILE));
        wait_until_cycle(last_frame_cycle + MIN_DELAY + LATENCY);
        held_taps_count = 0;
        held_taps_wrong = 0;
        held_taps_on    = 1'b1;

        // clean run, with a frame to a zero profile
        reg_wr(REG_BIST_CONTROL, 32'd1);
        need_timed("BIST start with held taps");
        start_cycle = crossing.first_r + FLAG_REGISTER;

        // A frame within 32 cycles of the last reload is ignored, and the
        // check would then pass without a load to refuse.
        wait_until_cycle(last_frame_cycle + 40);
        start_frame(4'(ZERO_PROFILE));
        wait_until_cycle(start_cycle + BIST_LENGTH);
        held_taps_on = 1'b0;
        mode         = MODE_RANDOM;
        $display("INFO working taps compared in %0d cycles of BIST, %0d differ", held_taps_count, held_taps_wrong);
        if (held_taps_count < BIST_LENGTH)
            fail("the working taps were not compared during BIST");
        do
            reg_rd(REG_BIST_STATUS, value);
        while (!value[16] && clk_cycle - start_cycle < BIST_LIMIT + 2000);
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

    // a hold counts when the least hold that fits reg_ack reaches CLASH_HELD
    localparam int CLASH_PROFILE = 10;
    localparam int CLASH_LEAD    = 51;
    localparam int CLASH_FIRST   = 36;
    localparam int CLASH_LAST    = 60;
    localparam int CLASH_HELD    = 4;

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

    // Each request raised as soon as reg_ack is seen low: every register
    // written and read back at once, then all read again, and tap words of
    // a profile that no frame has used.
    task automatic early_burst();
        logic [31:0] written [0:RW_COUNT-1];
        logic [31:0] taps [0:7];
        int          timed_before;

        timed_before = early_count;
        reg_early    = 1'b1;
        for (int i = 0; i < RW_COUNT; i++) begin
            written[i] = next_random() & rw_mask(i);
            if (i == 0)
                written[i][0] = 1'b0;
            if (i == 1 && written[i] < MIN_DELAY)
                written[i] = written[i] | 32'h80;
            reg_wr(rw_address(i), written[i]);
            reg_expect(rw_address(i), written[i], "register written and read back as soon as reg_ack fell");
        end
        for (int i = 0; i < RW_COUNT; i++)
            reg_expect(rw_address(i), written[i], "register read as soon as reg_ack fell");
        for (int n = 0; n < 8; n++) begin
            taps[n] = next_random();
            tap_wr(n % 4, n / 2 % 4, 5, 2 * n + 1, taps[n]);
            tap_expect(n % 4, n / 2 % 4, 5, 2 * n + 1, taps[n], "tap word written and read as soon as reg_ack fell");
        end
        for (int n = 0; n < 8; n++)
            tap_expect(n % 4, n / 2 % 4, 5, 2 * n + 1, taps[n], "tap word read as soon as reg_ack fell");
        reg_early = 1'b0;
        if (early_count == timed_before)
            fail("no request raised as soon as reg_ack fell could be timed");
    endtask

    task automatic run_host();
        logic [31:0] value;
        logic [31:0] written;
        longint      cycle;
        longint      held_max;
        string       held_list;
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
        early_burst();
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
        need_timed("tap write while adapting");
        if (!flag_within(crossing, FLAG_REGISTER, FLAG_REGISTER))
            fail($sformatf("tap write while adapting: %s, expected R + %0d (refused)", crossing_text(crossing), FLAG_REGISTER));
        reg_expect(REG_STATUS, 32'd1, "STATUS after a tap write while adapting");
        reg_wr(REG_STATUS, 32'd0);
        reg_expect(REG_STATUS, 32'd1, "STATUS after writing 0");
        reg_wr(REG_STATUS, 32'd1);
        reg_expect(REG_STATUS, 32'd0, "STATUS after writing 1");
        reg_expect(REG_TAP_DATA, 32'd0, "tap read while adapting");
        need_timed("tap read while adapting");
        if (!flag_within(crossing, FLAG_REGISTER, FLAG_REGISTER))
            fail($sformatf("tap read while adapting: %s, expected R + %0d (refused)", crossing_text(crossing), FLAG_REGISTER));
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

        // the working tap follows a host write through the sweep, counted
        // from the last edge on which the core can have stored it;
        // (6432 + 32) >>> 6 = 101 and (-2401 + 32) >>> 6 = -38
        tap_wr(0, 0, 3, 0, {16'hF69F, 16'd6432});
        need_timed("tap write followed through the sweep");
        cycle = crossing.last_flag + 2 * TAPS + 24;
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
        held_max  = -1;
        held_list = "";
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
            need_timed("tap write during a profile load");
            held_list = {held_list, $sformatf(" %0d", least_hold(crossing))};
            if (least_hold(crossing) > held_max)
                held_max = least_hold(crossing);
            if (!flag_within(crossing, FLAG_TAP, FLAG_TAP + TAPS + 1))
                fail($sformatf("tap write with a frame %0d cycles after it: %s, expected R + %0d to R + %0d",
                               lead, crossing_text(crossing), FLAG_TAP, FLAG_TAP + TAPS + 1));
            check_switch(last_frame_cycle, MIN_DELAY, 0, SWITCH_WEIGHT, $sformatf("switch to profile 8, frame %0d cycles after a tap write", lead));
            reg_expect(REG_TAP_DATA, written, "tap word written during a profile load");
            wait_until_cycle(last_frame_cycle + 64);
            start_frame(4'd7);
            check_switch(last_frame_cycle, MIN_DELAY, SWITCH_WEIGHT, 0, "switch back to profile 7");
        end
        // a write that meets the first load read waits about TAPS cycles;
        // only the least hold that fits reg_ack counts
        $display("INFO tap writes during profile loads held by at least%s cycles", held_list);
        if (held_max < CLASH_HELD)
            fail($sformatf("no tap write was held by a profile load for %0d cycles or more (at least %0d)",
                           CLASH_HELD, held_max));
        check_sweep_clash();
        race_sweep();
        reg_expect(REG_STATUS, 32'd0, "STATUS after the host run");
    endtask

    // -----------------------------------------------------------------------
    // Tap write against the sweep read of the same word
    // -----------------------------------------------------------------------
    // A write to the word that the sweep reads on port A in the cycle of the
    // access is held one cycle. If a profile load starts in that next cycle,
    // the write then waits for the whole load, while a write to any other
    // word goes ahead of it. Each trial predicts R of the write and starts a
    // frame CLASH_LEAD cycles before it, and a second frame at a chosen
    // offset from the first. The bench finds the offset at which the load
    // starts in the cycle of the access from the frames that hold the write.
    // The sweep resumes at the restart slot after the first frame's load, and
    // every frame moves that slot on by one, so the slots of a trial are
    // counted from the frames taken before it. The sweep then stands on the
    // same counted slot at R whatever the phase of cfg_clk.
    task automatic clash_trial(input int partition, input int lane, input int slot, input int offset,
                               output crossing_t found);
        logic [31:0] ignored;
        logic [31:0] written;
        longint      raise_edge;
        longint      c_ps;
        longint      prior;
        longint      r_cycle;
        longint      first_frame;
        int          taken;
        int          word;

        taken = frames_taken;
        word  = (slot + taken) % 16;
        reg_wr(REG_TAP_ADDR, tap_address(partition, lane, CLASH_PROFILE, word));
        wait_until_cycle(last_frame_cycle + 40);

        // C far enough ahead for the first frame, and clear of clk edges
        raise_edge = cfg_edge_at(now_ps());
        do begin
            raise_edge++;
            c_ps    = cfg_edge_ps(raise_edge + 1);
            prior   = clk_edge_at(c_ps);
            r_cycle = prior + 2;
        end while (r_cycle - CLASH_LEAD < clk_cycle + 2 || c_ps - clk_edge_ps(prior) < CROSS_MARGIN_PS ||
                   clk_edge_ps(prior + 1) - c_ps < CROSS_MARGIN_PS);
        first_frame = r_cycle - CLASH_LEAD;
        wait_until_cycle(first_frame - 1);
        start_frame(CLASH_PROFILE);
        if (last_frame_cycle != first_frame)
            fail($sformatf("a frame meant for cycle %0d went out in cycle %0d", first_frame, last_frame_cycle));
        if (frames_taken != taken + 1)
            fail($sformatf("the frame of cycle %0d before a tap write against the sweep was not taken", first_frame));

        written = next_random();
        fork
            begin
                while (cfg_rises <= raise_edge) begin
                    @(posedge cfg_clk);
                    #1;
                end
                reg_transfer(1'b1, REG_TAP_DATA, written, ignored, 1'b1);
            end
            begin
                wait_until_cycle(first_frame + offset - 1);
                start_frame(CLASH_PROFILE);
            end
        join
        need_timed("tap write against the sweep");
        if (crossing.first_r != r_cycle || crossing.last_r != r_cycle)
            fail($sformatf("tap write against the sweep: %s, R predicted in cycle %0d",
                           crossing_text(crossing), r_cycle));
        found = crossing;
        reg_expect(REG_TAP_DATA, written, $sformatf("tap word %0d/%0d/%0d written against the sweep, frame at offset %0d",
                                                    partition, lane, word, offset));
    endtask

    // -----------------------------------------------------------------------
    // Tap writes racing the sweep
    // -----------------------------------------------------------------------
    // The profile in use is read on port A once in 2 x TAPS cycles. A frame
    // CLASH_LEAD cycles before R puts the sweep at R on sweep_slot plus the
    // number of frames taken before that frame, so from one frame the bench
    // knows the word that the sweep reads at any R. Half of the writes go to
    // that word and must be held exactly one cycle, the others none. A write
    // whose R is open by one keeps the range check.
    localparam int RACE_WRITES = 48;

    int sweep_slot = -1;

    task automatic race_sweep();
        logic [31:0] ignored;
        logic [31:0] written;
        longint      frame;
        longint      raise_edge;
        longint      r_cycle;
        int          predicted;
        int          slot;
        int          hold;
        int          exact;
        int          taken;

        if (sweep_slot < 0) begin
            fail("the writes racing the sweep need the slot that the sweep reads, and the clash scan gave none");
            return;
        end
        wait_until_cycle(last_frame_cycle + 64);
        taken = frames_taken;
        start_frame(CLASH_PROFILE);
        frame = last_frame_cycle;
        exact = 0;
        for (int n = 0; n < RACE_WRITES; n++) begin
            raise_edge = cfg_edge_at(now_ps()) + 14 + next_random() % 3;
            r_cycle    = clk_edge_at(cfg_edge_ps(raise_edge + 1)) + 2;
            predicted  = int'((sweep_slot + taken + r_cycle - frame - CLASH_LEAD) % 16 + 16) % 16;
            slot       = n % 2 == 0 ? predicted : (predicted + 1 + next_random() % 15) % 16;
            reg_wr(REG_TAP_ADDR, tap_address(n % 4, n / 4 % 4, CLASH_PROFILE, slot));
            while (cfg_rises <= raise_edge) begin
                @(posedge cfg_clk);
                #1;
            end
            written = next_random();
            reg_transfer(1'b1, REG_TAP_DATA, written, ignored, 1'b1);
            need_timed("tap write racing the sweep");
            if (!flag_within(crossing, FLAG_TAP, FLAG_TAP + 1))
                fail($sformatf("tap write racing the sweep: %s, expected R + %0d or R + %0d",
                               crossing_text(crossing), FLAG_TAP, FLAG_TAP + 1));
            if (crossing.first_r == crossing.last_r) begin
                hold = slot == predicted;
                exact++;
                if (crossing.first_r != r_cycle)
                    fail($sformatf("tap write racing the sweep: %s, R predicted in cycle %0d",
                                   crossing_text(crossing), r_cycle));
                else if (least_hold(crossing) > hold || most_hold(crossing) < hold)
                    fail($sformatf("tap write to slot %0d with the sweep on slot %0d: %s, hold %0d to %0d cycles, expected %0d",
                                   slot, predicted, crossing_text(crossing), least_hold(crossing),
                                   most_hold(crossing), hold));
            end
            reg_expect(REG_TAP_DATA, written, "tap word written while the sweep runs");
        end
        $display("INFO %0d of %0d tap writes racing the sweep had their hold predicted", exact, RACE_WRITES);
    endtask

    task automatic check_sweep_clash();
        crossing_t found;
        longint    least [0:1][CLASH_FIRST:CLASH_LAST];
        longint    most [0:1][CLASH_FIRST:CLASH_LAST];
        int        first_held [0:1];
        int        last_held [0:1];
        int        clash_offset;
        int        clash_slot;
        int        clash_count;

        reg_wr(REG_CONTROL, 32'd0);

        // Frame offsets that hold writes to slots 0 and 1 of lane 0 for
        // CLASH_HELD cycles or more. The last one is where the load starts in
        // the cycle of the access; at most one of the two words is read by
        // the sweep then and is held by a frame one cycle later as well.
        for (int word = 0; word < 2; word++)
            for (int offset = CLASH_FIRST; offset <= CLASH_LAST; offset++) begin
                clash_trial(0, 0, word, offset, found);
                least[word][offset] = least_hold(found);
                most[word][offset]  = most_hold(found);
            end
        for (int word = 0; word < 2; word++) begin
            first_held[word] = -1;
            last_held[word]  = -1;
            for (int offset = CLASH_FIRST; offset <= CLASH_LAST; offset++)
                if (least[word][offset] >= CLASH_HELD) begin
                    if (first_held[word] < 0)
                        first_held[word] = offset;
                    last_held[word] = offset;
                end
            $display("INFO tap write to slot %0d held by frames at offsets %0d to %0d of %0d to %0d",
                     word, first_held[word], last_held[word], CLASH_FIRST, CLASH_LAST);
            if (first_held[word] <= CLASH_FIRST || last_held[word] >= CLASH_LAST) begin
                fail($sformatf("frames at offsets %0d to %0d hold a tap write to slot %0d at offsets %0d to %0d, not inside the scan",
                               CLASH_FIRST, CLASH_LAST, word, first_held[word], last_held[word]));
                return;
            end

            // The hold only grows from the first held offset to the last, so
            // an offset between them fails only if no hold of CLASH_HELD or
            // more fits its reg_ack. After the last, the write waits for the
            // sweep at most.
            for (int offset = first_held[word]; offset <= last_held[word]; offset++)
                if (most[word][offset] < CLASH_HELD)
                    fail($sformatf("a frame at offset %0d does not hold a tap write to slot %0d (%0d to %0d cycles) between held offsets %0d and %0d",
                                   offset, word, least[word][offset], most[word][offset],
                                   first_held[word], last_held[word]));
            for (int offset = last_held[word] + 1; offset <= CLASH_LAST; offset++)
                if (least[word][offset] > 1)
                    fail($sformatf("a frame at offset %0d, after the load that starts with the access, holds a tap write to slot %0d for %0d to %0d cycles",
                                   offset, word, least[word][offset], most[word][offset]));
        end
        if (last_held[0] - last_held[1] > 1 || last_held[1] - last_held[0] > 1) begin
            fail($sformatf("the last frames that hold tap writes to slots 0 and 1 are %0d and %0d, more than one cycle apart",
                           last_held[0], last_held[1]));
            return;
        end

        // with the load starting one cycle after the access, only the word
        // that the sweep reads then is held
        clash_offset = (last_held[0] < last_held[1] ? last_held[0] : last_held[1]) + 1;
        clash_slot   = -1;
        clash_count  = 0;
        for (int slot = 0; slot < 16; slot++) begin
            clash_trial(0, 0, slot, clash_offset, found);
            if (least_hold(found) >= CLASH_HELD) begin
                clash_slot = slot;
                clash_count++;
            end else if (least_hold(found) > 1)
                fail($sformatf("a frame at offset %0d holds the tap write to slot %0d for %0d to %0d cycles, neither a load nor one cycle",
                               clash_offset, slot, least_hold(found), most_hold(found)));
        end
        $display("INFO a frame at offset %0d holds the tap write to slot %0d only", clash_offset, clash_slot);
        if (clash_count != 1) begin
            fail($sformatf("a frame at offset %0d holds tap writes to %0d slots, expected exactly the one the sweep reads",
                           clash_offset, clash_count));
            return;
        end

        // two cycles after the access the held write has gone, so a load
        // that starts then holds no slot
        for (int slot = 0; slot < 16; slot++) begin
            clash_trial(0, 0, slot, clash_offset + 1, found);
            if (least_hold(found) > 1)
                fail($sformatf("a frame at offset %0d holds the tap write to slot %0d for %0d to %0d cycles, so the sweep held it more than one cycle",
                               clash_offset + 1, slot, least_hold(found), most_hold(found)));
        end
        sweep_slot = clash_slot;

        // the same in every lane of every partition
        for (int partition = 0; partition < 4; partition++)
            for (int lane = 0; lane < 4; lane++) begin
                if (partition == 0 && lane == 0)
                    continue;
                clash_trial(partition, lane, clash_slot, clash_offset, found);
                if (least_hold(found) < CLASH_HELD)
                    fail($sformatf("partition %0d lane %0d: a tap write to the word the sweep reads was not held (%0d to %0d cycles)",
                                   partition, lane, least_hold(found), most_hold(found)));
                clash_trial(partition, lane, (clash_slot + 1) % 16, clash_offset, found);
                if (least_hold(found) > 1)
                    fail($sformatf("partition %0d lane %0d: a tap write to slot %0d was held (%0d to %0d cycles)",
                                   partition, lane, (clash_slot + 1) % 16, least_hold(found), most_hold(found)));
                clash_trial(partition, lane, clash_slot, clash_offset + 1, found);
                if (least_hold(found) > 1)
                    fail($sformatf("partition %0d lane %0d: a frame at offset %0d holds the tap write to the word the sweep read (%0d to %0d cycles)",
                                   partition, lane, clash_offset + 1, least_hold(found), most_hold(found)));
            end
    endtask

    // =======================================================================
    // Run resets
    // =======================================================================
    // Each round resets the register port in every cfg_clk cycle of a
    // register write and of a tap write, so that the drift of cfg_clk brings
    // every position to several phases.
    localparam int RESET_ROUNDS      = 6;
    localparam int REGISTER_STEPS    = 20;
    localparam int TAP_STEPS         = 14;
    localparam int POSITIONS         = REGISTER_STEPS + TAP_STEPS;
    localparam int REGISTER_INFLIGHT = 6;
    localparam int TAP_INFLIGHT      = 10;
    localparam int RESET_TRIAL_LIMIT = 1500;

    int       reset_position_trials [0:POSITIONS-1] = '{default: 0};

    // resets while a write is in flight must meet every tenth
    function automatic bit in_flight(input int position);
        return (position >= 1 && position <= REGISTER_INFLIGHT) ||
               (position >= REGISTER_STEPS + 1 && position <= REGISTER_STEPS + TAP_INFLIGHT);
    endfunction

    function automatic int edge_tenth(input longint raise_edge);
        crossing_t x;
        x = find_crossing(cfg_edge_ps(raise_edge), cfg_edge_ps(raise_edge));
        return x.tenth;
    endfunction

    int       reset_trials [0:1]         = '{default: 0};
    int       reset_seen [0:1]           = '{default: 0};
    int       reset_landed [0:1]         = '{default: 0};
    bit [9:0] reset_tenths [0:POSITIONS-1];
    bit [9:0] reset_tenths_all           = 10'd0;

    // A write to address with cfg_rst_n asserted the given number of
    // cfg_clk edges after the raise. The requester's fields return to 0 with
    // the reset. A write whose acknowledgement was seen must have landed,
    // any other may be lost but never replaced by another value.
    task automatic port_reset_trial(input logic [11:0] address, input int cycles, input int position,
                                    input longint raise_edge, input logic [31:0] data, inout logic [31:0] last);
        logic [31:0] value;
        longint      raise_ps;
        longint      ack_ps;
        bit          acked;
        bit          settled;
        crossing_t   found;
        int          kind;

        kind  = address == REG_TAP_DATA;
        acked = 1'b0;
        while (cfg_rises <= raise_edge) begin
            @(posedge cfg_clk);
            #1;
        end
        wait_port_free();
        reg_write = 1'b1;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        raise_ps  = now_ps();
        found     = find_crossing(raise_ps, raise_ps);
        settled   = port_settled(found.c_ps);
        for (int index = 0; index < cycles; index++) begin
            @(posedge cfg_clk);
            #1;
            if (reg_req && reg_ack) begin
                acked        = 1'b1;
                ack_ps       = now_ps();
                reg_ack_edge = reg_cfg_edges;
                reg_req      = 1'b0;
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

        // the port took the request on C if it was still high there
        if (cycles > 0 && settled) begin
            reset_tenths[position][found.tenth] = 1'b1;
            reset_tenths_all[found.tenth]       = 1'b1;
            if (acked)
                judge_crossing(find_crossing(raise_ps, ack_ps), 1'b1, address, "write before a register-port reset");
            else
                count_tenth(found.tenth);
        end

        reg_transfer(1'b0, address, 32'd0, value, 1'b1);
        if (acked ? value !== data : value !== data && value !== last)
            fail($sformatf("register-port reset %0d cycles into a %s (C at %0.3f ns): %s reads 0x%08h, expected 0x%08h%s",
                           cycles, kind ? "tap write" : "write", found.c_ps / 1000.0,
                           kind ? "the tap word" : "SEED_B1", value, data,
                           acked ? "" : $sformatf(" or 0x%08h", last)));
        last = value;
        reset_trials[kind]++;
        if (value === data)
            reset_landed[kind]++;
        if (acked)
            reset_seen[kind]++;
    endtask

    // -----------------------------------------------------------------------
    // Register-port reset during a held tap write
    // -----------------------------------------------------------------------
    // cfg_rst_n falls with the raise (the synchronized reset reaches the port
    // on C + 1) or just after C, and reg_req drops after C. A frame near R
    // makes a load hold the write, so the port can take the next request
    // while the core still serves the dropped one, whose acknowledgement it
    // must discard. The port took the write on C, so it must land.
    localparam int HELD_RESET_PROFILE = 9;
    localparam int HELD_RESET_FIRST   = -10;
    localparam int HELD_RESET_LAST    = 4;

    task automatic held_port_reset_trial(input int offset, input int after_c, input logic [31:0] data,
                                         inout logic [31:0] last);
        logic [31:0] value;
        longint      raise_edge;
        longint      r_cycle;

        wait_until_cycle(last_frame_cycle + 64);
        wait_port_free();
        raise_edge = cfg_edge_at(now_ps()) + 5;
        r_cycle    = clk_edge_at(cfg_edge_ps(raise_edge + 1)) + 2;
        fork
            begin
                while (cfg_rises <= raise_edge) begin
                    @(posedge cfg_clk);
                    #1;
                end
                reg_write = 1'b1;
                reg_addr  = REG_TAP_DATA;
                reg_wdata = data;
                reg_req   = 1'b1;
                if (!after_c)
                    cfg_rst_n = 1'b0;
                @(posedge cfg_clk);
                #1;
                cfg_rst_n = 1'b0;
                reg_req   = 1'b0;
                reg_write = 1'b0;
                reg_addr  = 12'd0;
                reg_wdata = 32'd0;
                repeat (after_c ? 4 : 3) @(posedge cfg_clk);
                #1;
                cfg_rst_n = 1'b1;
                reg_transfer(1'b0, REG_ID, 32'd0, value, 1'b1);
                if (value !== id_value)
                    fail($sformatf("ID reads 0x%08h at once after a register-port reset %s C of a tap write with a frame %0d cycles from R, expected 0x%08h",
                                   value, after_c ? "after" : "before", offset, id_value));
            end
            begin
                wait_until_cycle(r_cycle + offset - 1);
                start_frame(HELD_RESET_PROFILE);
            end
        join
        reg_expect(REG_TAP_DATA, data, $sformatf("tap write taken before a register-port reset %s C, frame %0d cycles from R",
                                                 after_c ? "after" : "before", offset));
        last = data;
    endtask

    // -----------------------------------------------------------------------
    // Core reset during a write
    // -----------------------------------------------------------------------
    // rst_n falls position cycles after the raise for 4 cycles. A write that
    // the core acknowledged before the reset (reg_ack seen by the third
    // cfg_clk edge into it) is then cleared with the register file. Any
    // other register write is performed again after the reset on reset
    // values, and any other tap write is refused then, so both raise the
    // flag on S + 1. The word a refused tap write was meant for takes the
    // new data if rst_n fell after edge R + 3 + h or later and keeps its
    // value if it fell after R + 2 + h or earlier. No other word changes.
    localparam int          CORE_RESET_STEPS   = 48;
    localparam int          CORE_RESET_PROFILE = 11;
    localparam logic [31:0] WORD0_VALUE        = 32'h0160_031F;

    int       core_reset_hits [0:2][0:1];
    bit [9:0] core_reset_tenths [0:2];

    // what a cut tap write leaves in its word for rst_n falling after edge
    // R + cut, cut and hold each known within a range: 0 the old data,
    // 1 the new data, 2 either
    function automatic int cut_outcome(input longint least_cut, input longint most_cut,
                                       input longint least_hold, input longint most_hold);
        if (least_cut >= 3 + most_hold)
            return 1;
        if (most_cut <= 2 + least_hold)
            return 0;
        return 2;
    endfunction

    task automatic check_cut_word(input logic [31:0] value, input logic [31:0] old_data, input logic [31:0] new_data,
                                  input int outcome, input string what);
        if ((outcome == 0 && value !== old_data) || (outcome == 1 && value !== new_data) ||
            (value !== old_data && value !== new_data))
            fail($sformatf("%s: the word reads 0x%08h, expected %s", what, value,
                           outcome == 0 ? $sformatf("the old 0x%08h", old_data) :
                           outcome == 1 ? $sformatf("the new 0x%08h", new_data) :
                                          $sformatf("0x%08h or 0x%08h", old_data, new_data)));
    endtask

    function automatic string access_name(input logic write);
        if (write)
            return "write";
        return "read";
    endfunction

    function automatic string core_reset_name(input int kind);
        case (kind)
            0:       return "write";
            1:       return "tap write";
            default: return "tap write held by a load";
        endcase
    endfunction

    function automatic string after_r(input longint offset);
        return offset < 0 ? $sformatf("R - %0d", -offset) : $sformatf("R + %0d", offset);
    endfunction

    // STATUS.tap_error and word 0 after a tap access that the core reset
    // met; a changed word 0 is written back for the next trial
    task automatic check_refusal(input bit refused, input string what);
        logic [31:0] value;

        reg_expect(REG_TAP_ADDR, 32'd0, {what, ", TAP_ADDR after the reset"});
        reg_expect(REG_STATUS, refused ? 32'd1 : 32'd0,
                   {what, refused ? ", refused after the reset" : ", acknowledged before the reset"});
        if (refused)
            reg_wr(REG_STATUS, 32'd1);
        tap_rd(0, 0, 0, 0, value);
        if (value !== WORD0_VALUE) begin
            fail($sformatf("%s: word 0 of partition 0 reads 0x%08h, expected 0x%08h as no other word is written",
                           what, value, WORD0_VALUE));
            reg_wr(REG_TAP_DATA, WORD0_VALUE);
        end
    endtask

    task automatic core_reset_trial(input int kind, input int position, output bit past_ack);
        logic [31:0] data;
        logic [31:0] previous_word;
        logic [31:0] value;
        longint      release_cycle;
        longint      ack_ps;
        longint      fall_edge;
        crossing_t   found;
        bit          early;
        int          slot;
        int          outcome;
        string       what;

        what = $sformatf("core reset %0d cycles into a %s", position, core_reset_name(kind));
        slot = 1 + position % 15;
        if (kind > 0) begin
            tap_rd(1, 2, CORE_RESET_PROFILE, slot, previous_word);
            reg_wr(REG_TAP_ADDR, tap_address(1, 2, CORE_RESET_PROFILE, slot));
            data = next_random();
        end else
            data = (next_random() & 32'h7FFF_FFFF) | 32'h100;
        if (kind == 2)
            wait_until_cycle(last_frame_cycle + 64);
        fork
            reg_wr(kind == 0 ? REG_SEED_BASE + 12'd6 : REG_TAP_DATA, data);
            begin
                wait (reg_req);
                wait_cycles(position);
                pulse_core_reset(4);
                release_cycle = clk_cycle;
            end
            if (kind == 2) begin
                wait (reg_req);
                wait_cycles(1);
                start_frame(HELD_RESET_PROFILE);
            end
        join
        found     = crossing;
        ack_ps    = to_ps(reg_ack_time);
        past_ack  = ack_ps < core_fall_ps;
        early     = cfg_edge_at(ack_ps) <= cfg_edge_at(ack_stop_ps);
        fall_edge = clk_edge_at(core_fall_ps);
        core_reset_hits[kind][0]++;
        if (early)
            core_reset_hits[kind][1]++;
        core_reset_tenths[kind][crossing.tenth] = 1'b1;
        if (!early)
            judge_core_restart(crossing, release_cycle, FLAG_REGISTER, 0, what);
        wait_cycles(CORE_SETTLE);

        if (kind == 0) begin
            reg_expect(REG_SEED_BASE + 12'd6, early ? RESET_SEEDS[6] : data, what);
            return;
        end
        check_refusal(!early, what);
        tap_rd(1, 2, CORE_RESET_PROFILE, slot, value);
        outcome = early ? 1 : cut_outcome(fall_edge - found.last_r, fall_edge - found.first_r,
                                          0, kind == 1 ? 0 : TAPS + 1);
        check_cut_word(value, previous_word, data, outcome,
                       $sformatf("%s (%s, rst_n fell after edge %0d)", what, crossing_text(found), fall_edge));
    endtask

    // -----------------------------------------------------------------------
    // Core reset at a chosen edge of a tap access
    // -----------------------------------------------------------------------
    // Word 0x7DF (partition 1, lane 3, profile 13, slot 15) is written or
    // read with rst_n falling 1 ns after edge R + cut for 4 cycles. C is
    // kept clear of clk edges, so R is exact. A frame at R + frame_offset
    // makes a load hold the access. With a negative cut there is no reset,
    // and the access is served and its hold measured.
    localparam logic [11:0] CUT_ADDRESS    = 12'h7DF;
    localparam logic [31:0] CUT_OLD        = 32'h0021_FD8E;
    localparam logic [31:0] CUT_NEW        = 32'hFD70_FFEE;
    localparam int          CUT_LAST       = 10;
    localparam int          CUT_PROFILE    = 12;
    localparam int          HELD_CUT_FIRST = -9;
    localparam int          HELD_CUT_LAST  = 0;

    typedef struct {
        bit     refused;
        bit     landed;
        longint least;
        longint most;
    } cut_t;

    task automatic cut_trial(input logic write, input int cut, input bit held, input int frame_offset,
                             input longint least_held, input longint most_held, output cut_t result);
        crossing_t   expected;
        logic [31:0] rdata;
        logic [31:0] value;
        longint      raise_edge;
        longint      c_ps;
        longint      prior;
        longint      r_cycle;
        longint      release_cycle;
        bit          early;
        int          outcome;
        string       what;

        what = $sformatf("tap %s of 0x%03h", access_name(write), CUT_ADDRESS);
        if (cut >= 0)
            what = {what, $sformatf(" with rst_n falling after R + %0d", cut)};
        if (held)
            what = {what, ", a frame at ", after_r(frame_offset)};
        result.refused = 1'b0;
        result.landed  = 1'b0;
        result.least   = 0;
        result.most    = 0;
        reg_wr(REG_TAP_ADDR, CUT_ADDRESS);
        wait_until_cycle(last_frame_cycle + 64);

        raise_edge = cfg_edge_at(now_ps());
        if (raise_edge < reg_ack_edge + 2)
            raise_edge = reg_ack_edge + 2;
        do begin
            raise_edge++;
            c_ps    = cfg_edge_ps(raise_edge + 1);
            prior   = clk_edge_at(c_ps);
            r_cycle = prior + 2;
        end while (r_cycle + frame_offset < clk_cycle + 4 || c_ps - clk_edge_ps(prior) < CROSS_MARGIN_PS ||
                   clk_edge_ps(prior + 1) - c_ps < CROSS_MARGIN_PS);
        expected.first_r = r_cycle;
        expected.last_r  = r_cycle;
        if (!held && !tap_unheld(expected, write))
            fail($sformatf("%s: something can hold the access, so the cut cannot be judged", what));

        fork
            begin
                while (cfg_rises <= raise_edge) begin
                    @(posedge cfg_clk);
                    #1;
                end
                reg_transfer(write, REG_TAP_DATA, write ? CUT_NEW : 32'd0, rdata, 1'b1);
            end
            if (cut >= 0) begin
                wait_until_cycle(r_cycle + cut);
                @(posedge clk);
                #1;
                rst_n = 1'b0;
                repeat (4) @(posedge clk);
                #1;
                rst_n         = 1'b1;
                release_cycle = clk_cycle + 1;
            end
            if (held) begin
                wait_until_cycle(r_cycle + frame_offset - 1);
                start_frame(CUT_PROFILE);
            end
        join
        if (crossing.first_r != r_cycle || crossing.last_r != r_cycle)
            fail($sformatf("%s: %s, R predicted in cycle %0d", what, crossing_text(crossing), r_cycle));

        // served as usual, and its hold measured
        if (cut < 0) begin
            if (!flag_within(crossing, FLAG_TAP, FLAG_TAP + TAPS + 1))
                fail($sformatf("%s: %s, expected R + %0d to R + %0d", what, crossing_text(crossing),
                               FLAG_TAP, FLAG_TAP + TAPS + 1));
            result.least = least_hold(crossing);
            result.most  = most_hold(crossing);
            if (write)
                reg_expect(REG_TAP_DATA, CUT_NEW, what);
            else if (rdata !== CUT_OLD)
                fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, CUT_OLD));
            reg_wr(REG_TAP_DATA, CUT_OLD);
            return;
        end

        // The core's flag can rise before the reset reaches the core only
        // on the first edge that takes rst_n low, R + cut + 1, or earlier.
        early = cfg_edge_at(to_ps(reg_ack_time)) <= cfg_edge_at(ack_stop_ps);
        if (early && cut + 1 < FLAG_TAP + least_held)
            fail($sformatf("%s: %s, acknowledged before the reset, which reached the core before R + %0d",
                           what, crossing_text(crossing), FLAG_TAP + least_held));
        if (early && !write && rdata !== CUT_OLD)
            fail($sformatf("%s: read 0x%08h before the reset, expected 0x%08h", what, rdata, CUT_OLD));
        if (!early)
            judge_core_restart(crossing, release_cycle, FLAG_REGISTER, 0, what);
        if (!early && !write && rdata !== 32'd0)
            fail($sformatf("%s: read 0x%08h, expected 0 as refused", what, rdata));
        wait_cycles(CORE_SETTLE);
        check_refusal(!early, what);

        // a fresh access reads the word, then writes the old data back
        reg_wr(REG_TAP_ADDR, CUT_ADDRESS);
        reg_rd(REG_TAP_DATA, value);
        outcome = !write ? 0 : early ? 1 : cut_outcome(cut, cut, least_held, most_held);
        check_cut_word(value, CUT_OLD, CUT_NEW, outcome, what);
        if (write) begin
            reg_wr(REG_TAP_DATA, CUT_OLD);
            reg_expect(REG_TAP_DATA, CUT_OLD, {what, ", the word written again after the reset"});
        end
        reg_expect(REG_STATUS, 32'd0, {what, ", STATUS after tap accesses that follow the reset"});
        result.refused = !early;
        result.landed  = value === CUT_NEW;
    endtask

    // Cuts from R to R + last_cut, printed as refused (r) or acknowledged
    // before the reset (a), and the word as old (o) or new (n). The word
    // must take the new data from one cut on.
    task automatic cut_series(input logic write, input bit held, input int frame_offset, input int last_cut,
                              input longint least_held, input longint most_held, output int first_new);
        cut_t  result;
        string refusals;
        string words;

        refusals  = "";
        words     = "";
        first_new = -1;
        for (int cut = 0; cut <= last_cut; cut++) begin
            cut_trial(write, cut, held, frame_offset, least_held, most_held, result);
            refusals = {refusals, result.refused ? "r" : "a"};
            words    = {words, result.landed ? "n" : "o"};
            if (result.landed && first_new < 0)
                first_new = cut;
            if (!result.landed && first_new >= 0)
                fail($sformatf("tap write of 0x%03h: the word keeps its old data with rst_n falling after R + %0d, after a cut at R + %0d that wrote it",
                               CUT_ADDRESS, cut, first_new));
        end
        $display("INFO core reset after R + 0 to R + %0d of a tap %s%s: refused %s, word %s",
                 last_cut, access_name(write),
                 held ? $sformatf(" held %0d to %0d cycles (frame at %s)", least_held, most_held, after_r(frame_offset)) : "",
                 refusals, words);
    endtask

    task automatic run_resets();
        logic [31:0] value;
        logic [31:0] stored [0:7];
        logic [31:0] last_register;
        logic [31:0] last_tap;
        longint      release_cycle;
        longint      r_cycle;
        int          fewest;
        int          most;
        int          met;
        int          rotation;
        int          trials;
        int          chosen;
        bit          covered;
        longint      base;
        longint      raise_edge;
        logic [31:0] last_held;
        bit          past_ack;
        int          first_new;
        int          held_offset;
        cut_t        held;
        cut_t        trial;

        watchdog_cycles = clk_cycle + 150000;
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

        // core reset in the middle of a register write: the core enters
        // reset on R of the write, before it can perform it on R + 1
        fork
            reg_wr(REG_CODE_DELAY, 32'h40);
            begin
                wait (reg_req);
                r_cycle = clk_edge_at(cfg_edge_ps(cfg_edge_at(now_ps()) + 1)) + 2;
                wait_until_cycle(r_cycle - 2);
                pulse_core_reset(10);
                release_cycle = clk_cycle;
            end
        join
        if (crossing.last_flag < release_cycle + 17)
            fail($sformatf("a write taken before a core reset was acknowledged before the core could serve it again (%s, reset released in cycle %0d)",
                           crossing_text(crossing), release_cycle));
        judge_core_restart(crossing, release_cycle, FLAG_REGISTER, 0, "write taken before a core reset");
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
        if (crossing.last_flag < release_cycle + 17)
            fail($sformatf("a write raised during a core reset was acknowledged before the core could serve it (%s, reset released in cycle %0d)",
                           crossing_text(crossing), release_cycle));
        judge_core_restart(crossing, release_cycle, FLAG_REGISTER, 0, "write raised during a core reset");
        reg_expect(REG_TX_ENABLE, 32'h5, "write raised during a core reset");

        // requests in the first cycle after a core reset
        scramble_registers();
        pulse_core_reset(6);
        release_cycle = clk_cycle;
        reg_wr(REG_FRAME_LENGTH, 32'h1234);
        judge_core_restart(crossing, release_cycle, FLAG_REGISTER, 0, "write just after a core reset");
        reg_expect(REG_FRAME_LENGTH, 32'h1234, "write just after a core reset");
        pulse_core_reset(6);
        release_cycle = clk_cycle;
        reg_expect(REG_SEED_BASE + 12'd4, RESET_SEEDS[4], "read just after a core reset");
        judge_core_restart(crossing, release_cycle, FLAG_REGISTER, 0, "read just after a core reset");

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
        judge_port_restart(to_ps(reg_raise_time), "ID read just after an idle register-port reset");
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

        // register-port reset in each cycle of a write and of a tap write,
        // which the core completes in the partition after the port is reset
        tap_wr(1, 2, 6, 4, 32'h0F0F_0F0F);
        last_register = RESET_SEEDS[5];
        last_tap      = 32'h0F0F_0F0F;
        // Each trial takes the first of the next three raise edges whose
        // tenth an in-flight position still lacks, else the next position of
        // a rotation over all of them. The loop ends once every in-flight
        // position has met every tenth and every position RESET_ROUNDS trials.
        rotation = 0;
        trials   = 0;
        forever begin
            covered = 1'b1;
            for (int position = 0; position < POSITIONS; position++)
                if ((in_flight(position) && reset_tenths[position] != 10'h3FF) ||
                    reset_position_trials[position] < RESET_ROUNDS)
                    covered = 1'b0;
            if (covered || trials == RESET_TRIAL_LIMIT)
                break;
            base   = cfg_edge_at(now_ps()) + 1;
            if (base < reg_ack_edge + 2)
                base = reg_ack_edge + 2;
            chosen = -1;
            for (longint candidate = base; candidate < base + 3 && chosen < 0; candidate++)
                for (int n = 0; n < POSITIONS && chosen < 0; n++) begin
                    int position;
                    position = (rotation + n) % POSITIONS;
                    if (in_flight(position) && !reset_tenths[position][edge_tenth(candidate)]) begin
                        chosen     = position;
                        raise_edge = candidate;
                    end
                end
            if (chosen < 0) begin
                chosen     = rotation;
                raise_edge = base;
            end
            rotation = (rotation + 1) % POSITIONS;
            reset_position_trials[chosen]++;
            trials++;
            if (chosen < REGISTER_STEPS)
                port_reset_trial(REG_SEED_BASE + 12'd5, chosen, chosen, raise_edge,
                                 (next_random() & 32'h1FFF_FFFF) | 32'h100, last_register);
            else
                port_reset_trial(REG_TAP_DATA, chosen - REGISTER_STEPS, chosen, raise_edge,
                                 next_random() | 32'h1, last_tap);
        end
        $display("INFO register-port reset loop: %0d of %0d writes acknowledged before the reset, %0d landed",
                 reset_seen[0], reset_trials[0], reset_landed[0]);
        $display("INFO register-port reset loop: %0d of %0d tap writes acknowledged before the reset, %0d landed",
                 reset_seen[1], reset_trials[1], reset_landed[1]);

        // tenths of the clk period met at each reset position after C
        fewest = 10;
        most   = 0;
        for (int position = 0; position < POSITIONS; position++) begin
            if (position == 0 || position == REGISTER_STEPS)
                continue;
            met = $countones(reset_tenths[position]);
            if (met < fewest)
                fewest = met;
            if (met > most)
                most = met;
        end
        $display("INFO register-port resets after C met %0d to %0d tenths of the clk period at each position, %0d in all, in %0d trials",
                 fewest, most, $countones(reset_tenths_all), trials);
        for (int position = 0; position < POSITIONS; position++)
            if (in_flight(position)) begin
                $display("INFO register-port reset %0d cycles into a %s: %0d trials, tenths %b",
                         position < REGISTER_STEPS ? position : position - REGISTER_STEPS,
                         position < REGISTER_STEPS ? "write" : "tap write",
                         reset_position_trials[position], reset_tenths[position]);
                if (reset_tenths[position] != 10'h3FF)
                    fail($sformatf("register-port resets %0d cycles into a %s met only %0d of the 10 tenths",
                                   position < REGISTER_STEPS ? position : position - REGISTER_STEPS,
                                   position < REGISTER_STEPS ? "write" : "tap write",
                                   $countones(reset_tenths[position])));
            end
        if (reset_tenths_all != 10'h3FF)
            fail($sformatf("the register-port resets met only %0d of the 10 tenths of the clk period",
                           $countones(reset_tenths_all)));
        reg_expect(REG_ID, id_value, "ID after the register-port reset loops");
        reg_expect(REG_STATUS, 32'd0, "STATUS after the register-port reset loops");

        // register-port reset during a tap write that a load holds
        reg_wr(REG_TAP_ADDR, tap_address(2, 3, HELD_RESET_PROFILE, 5));
        last_held = 32'hxxxx_xxxx;
        for (int offset = HELD_RESET_FIRST; offset <= HELD_RESET_LAST; offset++)
            for (int after_c = 0; after_c < 2; after_c++)
                held_port_reset_trial(offset, after_c, next_random(), last_held);

        // core reset of minimum length in each cycle of a write, a tap write
        // and a tap write held by a load
        tap_wr(0, 0, 0, 0, WORD0_VALUE);
        for (int kind = 0; kind < 3; kind++) begin
            core_reset_hits[kind][0] = 0;
            core_reset_hits[kind][1] = 0;
            core_reset_tenths[kind]  = 10'd0;
            past_ack = 1'b0;
            for (int position = 0; !past_ack && position < CORE_RESET_STEPS; position++)
                core_reset_trial(kind, position, past_ack);
            $display("INFO core reset in %0d cycles of a %s: %0d acknowledged before it, tenths %b",
                     core_reset_hits[kind][0], core_reset_name(kind),
                     core_reset_hits[kind][1], core_reset_tenths[kind]);
            if (!past_ack)
                fail($sformatf("no core reset came after the acknowledgement of a %s within %0d cycles",
                               kind == 0 ? "write" : "tap write", CORE_RESET_STEPS));
        end

        // core reset after each edge from R to R + CUT_LAST of a tap write
        // and a tap read that nothing holds
        reg_wr(REG_TAP_ADDR, CUT_ADDRESS);
        reg_wr(REG_TAP_DATA, CUT_OLD);
        cut_series(1'b1, 1'b0, 0, CUT_LAST, 0, 0, first_new);
        if (first_new != 3)
            fail($sformatf("a tap write that nothing holds reached its word with rst_n falling after R + %0d, expected R + 3",
                           first_new));
        cut_series(1'b0, 1'b0, 0, CUT_LAST, 0, 0, first_new);

        // the same for a tap write held by a load, with the frame that holds
        // it longest and the hold measured without a reset
        for (int offset = HELD_CUT_FIRST; offset <= HELD_CUT_LAST; offset++) begin
            cut_trial(1'b1, -1, 1'b1, offset, 0, 0, trial);
            if (offset == HELD_CUT_FIRST || trial.least > held.least) begin
                held        = trial;
                held_offset = offset;
            end
        end
        cut_trial(1'b1, -1, 1'b1, held_offset, 0, 0, trial);
        if (trial.least != held.least || trial.most != held.most)
            fail($sformatf("a tap write with a frame at %s was held %0d to %0d cycles, and %0d to %0d cycles again",
                           after_r(held_offset), held.least, held.most, trial.least, trial.most));
        if (held.least < CLASH_HELD)
            fail($sformatf("no frame from %s to %s held a tap write for %0d cycles or more (at least %0d)",
                           after_r(HELD_CUT_FIRST), after_r(HELD_CUT_LAST), CLASH_HELD, held.least));
        cut_series(1'b1, 1'b1, held_offset, held.most + 4, held.least, held.most, first_new);
        if (first_new < 3 + held.least || first_new > 3 + held.most)
            fail($sformatf("a tap write held %0d to %0d cycles reached its word with rst_n falling after R + %0d, expected R + %0d to R + %0d",
                           held.least, held.most, first_new, 3 + held.least, 3 + held.most));

        // a tap access raised during a core reset is refused after it
        for (int write = 1; write >= 0; write--) begin
            string what;
            what = $sformatf("tap %s raised during a core reset", access_name(write[0]));
            reg_wr(REG_TAP_ADDR, CUT_ADDRESS);
            fork
                begin
                    pulse_core_reset(12);
                    release_cycle = clk_cycle;
                end
                begin
                    wait (!rst_n);
                    wait_cycles(3);
                    reg_transfer(write[0], REG_TAP_DATA, CUT_NEW, value);
                end
            join
            judge_core_restart(crossing, release_cycle, FLAG_REGISTER, 0, what);
            if (value !== 32'd0)
                fail($sformatf("%s: read 0x%08h, expected 0", what, value));
            wait_cycles(CORE_SETTLE);
            check_refusal(1'b1, what);
            reg_wr(REG_TAP_ADDR, CUT_ADDRESS);
            reg_expect(REG_TAP_DATA, CUT_OLD, what);
        end
        wait_cycles(CORE_SETTLE);
        for (int n = 0; n < 8; n++)
            tap_expect(n % 4, n / 2 % 4, 2, 3 * n % 16, stored[n], "stored tap after the core reset loop");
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
        judge_port_restart(to_ps(reg_raise_time), "ID read just after a register-port reset");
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

        set_clocks();
        test = "workload";
        void'($value$plusargs("test=%s", test));
        $display("INFO test %s, clk %0.3f ns, cfg_clk %0.3f ns, first cfg_clk edge at %0.3f ns",
                 test, clk_period, cfg_period, cfg_edge_ps(0) / 1000.0);
        case (test)
            "bist":        run_bist();
            "host":        begin
                               run_host();
                               run_revision();
                           end
            "resets":      run_resets();
            "reset_seeds": begin
                               run_case("reset_seeds");
                               run_case("reset_frames");
                           end
            "revision":    run_revision();
            default:       run_case(test);
        endcase

        report_phases(test == "host" || test == "resets");
        $display("INFO run ends at cycle %0d", clk_cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
