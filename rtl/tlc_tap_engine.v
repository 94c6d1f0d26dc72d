// ---------------------------------------------------------------------------
// tlc_tap_engine.v : tap sweep, profile load, host and BIST ports
// ---------------------------------------------------------------------------
module tlc_tap_engine #(
    parameter TAPS = 8,
    parameter LANE = 0
) (
    input  wire                clk,
    input  wire                rst_n,

    // code
    input  wire                lead_first,
    input  wire [3:0]          lead_profile,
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

    // macro port A
    output wire                ram_a_men,
    output wire [7:0]          ram_a_addr,
    input  wire [31:0]         ram_a_dout,

    // macro port B
    output wire                ram_b_men,
    output wire                ram_b_wen,
    output wire                ram_b_ren,
    output wire [7:0]          ram_b_addr,
    output wire [31:0]         ram_b_din,
    input  wire [31:0]         ram_b_dout,

    // macro BIST port
    output wire                ram_bist_en_a,
    output wire                ram_bist_en_b,
    output wire                ram_bist_men_a,
    output wire                ram_bist_men_b,
    output wire                ram_bist_wen,
    output wire                ram_bist_ren,
    output wire [7:0]          ram_bist_addr,
    output wire [31:0]         ram_bist_din,

    // working tap loads, bits 15..5 of the captured Q and I taps
    output wire [21:0]         read_a,
    output wire [21:0]         read_b,
    output wire [TAPS-1:0]     load_even,
    output wire [TAPS-1:0]     load_odd,
    output wire                odd_from_b
);

    // TAPS is 6 to 8, so these fit their widths
    /* verilator lint_off WIDTHTRUNC */
    localparam [3:0] LAST_SLOT  = 2 * TAPS - 1;
    localparam [3:0] LAST_TAP   = TAPS - 1;
    localparam [3:0] ODD_BASE   = TAPS;
    localparam [4:0] QUIET_SPAN = TAPS + 11;
    /* verilator lint_on WIDTHTRUNC */
    localparam [1:0] LANE_ID    = LANE;

    // ========================================================================
    // Sweep and profile load control
    // ========================================================================

    reg  [3:0] profile;
    reg  [3:0] slot;
    reg  [2:0] slot_tap;
    reg        slot_odd;
    reg        load_busy;
    reg  [2:0] load_index;
    reg  [4:0] quiet_count;

    wire       load_now;
    wire [2:0] load_tap;
    wire [3:0] load_profile;
    wire       issue_load;
    wire       issue_sweep;
    wire       suppress;

    assign load_now     = lead_first | load_busy;
    assign load_tap     = lead_first ? 3'd0 : load_index;
    assign load_profile = lead_first ? lead_profile : profile;
    assign issue_load   = load_now & ~ctrl_bist_hold;
    assign issue_sweep  = ~load_now & ~ctrl_bist_hold;

    // Write-back suppression window
    // Loaded when chip 0 of a frame is in the first lead register. It covers
    // the write register loads of the sweep reads paired with frame samples
    // -13 to TAPS-2, which includes reads issued before the frame was seen.
    assign suppress = lead_first | (quiet_count != 5'd0);

    // current profile
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            profile <= 4'd0;
        else if (lead_first)
            profile <= lead_profile;
    end

    // load sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_busy  <= 1'b0;
            load_index <= 3'd0;
        end else if (lead_first) begin
            load_busy  <= 1'b1;
            load_index <= 3'd1;
        end else if (load_busy) begin
            load_busy  <= ({1'b0, load_index} != LAST_TAP);
            load_index <= ({1'b0, load_index} == LAST_TAP) ? 3'd0 : load_index + 3'd1;
        end
    end

    // suppression counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            quiet_count <= 5'd0;
        else if (lead_first)
            quiet_count <= QUIET_SPAN;
        else if (quiet_count != 5'd0)
            quiet_count <= quiet_count - 5'd1;
    end

    // Restart slot
    // Every frame moves it on by one, so that frames of one repeated code
    // pair each tap with other samples.
    reg  [3:0] restart_slot;
    wire       restart_odd;
    wire [3:0] restart_tap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_slot <= 4'd0;
        end else if (lead_first) begin
            restart_slot <= (restart_slot == LAST_SLOT) ? 4'd0 : restart_slot + 4'd1;
        end
    end

    assign restart_odd = (restart_slot >= ODD_BASE);
    assign restart_tap = restart_odd ? restart_slot - ODD_BASE : restart_slot;

    // sweep slot, restarts at the restart slot after a load or a BIST hold
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot     <= 4'd0;
            slot_tap <= 3'd0;
            slot_odd <= 1'b0;
        end else if (!issue_sweep) begin
            slot     <= restart_slot;
            slot_tap <= restart_tap[2:0];
            slot_odd <= restart_odd;
        end else begin
            slot     <= (slot == LAST_SLOT) ? 4'd0 : slot + 4'd1;
            slot_tap <= ({1'b0, slot_tap} == LAST_TAP) ? 3'd0 : slot_tap + 3'd1;
            slot_odd <= slot_odd ^ ({1'b0, slot_tap} == LAST_TAP);
        end
    end

    // ========================================================================
    // Port A read and its pipeline
    // ========================================================================

    // port A register, drives the macro pins
    reg        a_men_q;
    reg  [7:0] a_addr_q;
    reg        a_sweep;
    reg        a_load;
    reg        a_odd;
    reg  [2:0] a_tap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men_q  <= 1'b0;
            a_addr_q <= 8'd0;
            a_sweep  <= 1'b0;
            a_load   <= 1'b0;
            a_odd    <= 1'b0;
            a_tap    <= 3'd0;
        end else begin
            a_men_q  <= issue_sweep | issue_load;
            a_addr_q <= issue_load ? {load_profile, 1'b0, load_tap} : {profile, slot};
            a_sweep  <= issue_sweep;
            a_load   <= issue_load;
            a_odd    <= slot_odd & ~issue_load;
            a_tap    <= issue_load ? load_tap : slot_tap;
        end
    end

    assign ram_a_men  = a_men_q;
    assign ram_a_addr = a_addr_q;

    // macro stage
    reg        m_sweep;
    reg        m_load;
    reg        m_odd;
    reg  [2:0] m_tap;
    reg  [7:0] m_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_sweep <= 1'b0;
            m_load  <= 1'b0;
            m_odd   <= 1'b0;
            m_tap   <= 3'd0;
            m_addr  <= 8'd0;
        end else begin
            m_sweep <= a_sweep;
            m_load  <= a_load;
            m_odd   <= a_odd;
            m_tap   <= a_tap;
            m_addr  <= a_addr_q;
        end
    end

    // Read capture
    // Every DOUT bit goes straight into its register, which is placed at the
    // macro pin, because the read access leaves about 1 ns of the period.
    reg  [31:0] capture_a;
    reg  [31:0] capture_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_a <= 32'd0;
            capture_b <= 32'd0;
        end else begin
            capture_a <= ram_a_dout;
            capture_b <= ram_b_dout;
        end
    end

    assign read_a = {capture_a[31:21], capture_a[15:5]};
    assign read_b = {capture_b[31:21], capture_b[15:5]};

    // capture stage: chip of the pair and working tap enables
    reg             c_sweep;
    reg             c_odd;
    reg  [7:0]      c_addr;
    reg             c_chip;
    reg             c_active;
    reg  [TAPS-1:0] c_load_even;
    reg  [TAPS-1:0] c_load_odd;
    reg             c_from_b;

    wire [TAPS-1:0] m_tap_select;
    wire [TAPS-1:0] m_even_select;
    wire [TAPS-1:0] m_odd_select;

    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : g_select
            assign m_tap_select[k] = (m_tap == k);
        end
    endgenerate

    assign m_even_select = m_tap_select & {TAPS{(m_sweep & ~m_odd) | m_load}};
    assign m_odd_select  = m_tap_select & {TAPS{(m_sweep & m_odd) | m_load}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_sweep     <= 1'b0;
            c_odd       <= 1'b0;
            c_addr      <= 8'd0;
            c_chip      <= 1'b0;
            c_active    <= 1'b0;
            c_load_even <= {TAPS{1'b0}};
            c_load_odd  <= {TAPS{1'b0}};
            c_from_b    <= 1'b0;
        end else begin
            c_sweep     <= m_sweep;
            c_odd       <= m_odd;
            c_addr      <= m_addr;
            c_chip      <= |(pair_chip & m_tap_select);
            c_active    <= |(pair_active & m_tap_select);
            c_load_even <= m_even_select;
            c_load_odd  <= m_odd_select;
            c_from_b    <= m_load;
        end
    end

    assign load_even  = c_load_even;
    assign load_odd   = c_load_odd;
    assign odd_from_b = c_from_b;

    // ========================================================================
    // Tap update
    // ========================================================================

    // step = +-(error >>> mu_shift), zero for an inactive chip, with -u
    // formed as ~u + 1
    wire signed [11:0] error_i;
    wire signed [11:0] error_q;
    wire signed [11:0] shifted_i;
    wire signed [11:0] shifted_q;
    wire               negate;

    assign error_i   = c_odd ? error_odd_i : error_even_i;
    assign error_q   = c_odd ? error_odd_q : error_even_q;
    assign shifted_i = error_i >>> ctrl_mu_shift;
    assign shifted_q = error_q >>> ctrl_mu_shift;
    assign negate    = c_active & c_chip;

    // Tap and step
    // The sum is formed in the write register stage beside the macro,
    // because in this cycle the errors still cross from the pin edge.
    reg  [31:0] s_tap;
    reg  [12:0] s_step_i;
    reg  [12:0] s_step_q;
    reg         s_carry;
    reg  [7:0]  s_addr;
    reg         s_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_tap    <= 32'd0;
            s_step_i <= 13'd0;
            s_step_q <= 13'd0;
            s_carry  <= 1'b0;
            s_addr   <= 8'd0;
            s_write  <= 1'b0;
        end else begin
            s_tap    <= capture_a;
            s_step_i <= ({shifted_i[11], shifted_i} & {13{c_active}}) ^ {13{negate}};
            s_step_q <= ({shifted_q[11], shifted_q} & {13{c_active}}) ^ {13{negate}};
            s_carry  <= negate;
            s_addr   <= c_addr;
            s_write  <= c_sweep & ctrl_adapt;
        end
    end

    // tap sum
    wire [16:0] sum_i;
    wire [16:0] sum_q;

    assign sum_i = {s_tap[15], s_tap[15:0]} + {{4{s_step_i[12]}}, s_step_i} + {16'd0, s_carry};
    assign sum_q = {s_tap[31], s_tap[31:16]} + {{4{s_step_q[12]}}, s_step_q} + {16'd0, s_carry};

    // saturation to -32,736 .. +32,735
    function [15:0] saturate;
        input [16:0] sum;
        reg          over;
        reg          under;
        begin
            over  = ~sum[16] & (sum[15] | (sum[14:5] == 10'h3ff));
            under = sum[16] & (~sum[15] | (sum[14:5] == 10'h000));
            if (over)
                saturate = 16'h7fdf;
            else if (under)
                saturate = 16'h8020;
            else
                saturate = sum[15:0];
        end
    endfunction

    wire        write_back;
    wire [31:0] write_data;

    assign write_back = s_write & ~suppress;
    assign write_data = {saturate(sum_q), saturate(sum_i)};

    // ========================================================================
    // Host access
    // ========================================================================

    reg         pend_valid;
    reg         pend_write;
    reg  [7:0]  pend_addr;
    reg  [31:0] pend_wdata;

    wire        host_take;
    wire        host_clash;
    wire        host_go;

    assign host_take  = host_req & (host_lane == LANE_ID);
    assign host_clash = pend_write & issue_sweep & (pend_addr == {profile, slot});
    assign host_go    = pend_valid & ~ctrl_bist_hold & ~load_now & ~s_write & ~ctrl_adapt & ~host_clash;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
            pend_write <= 1'b0;
            pend_addr  <= 8'd0;
            pend_wdata <= 32'd0;
        end else if (host_take) begin
            pend_valid <= 1'b1;
            pend_write <= host_write;
            pend_addr  <= host_addr;
            pend_wdata <= host_wdata;
        end else if (host_go) begin
            pend_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Port B: load reads, write-backs, host access
    // ========================================================================

    reg         b_men_q;
    reg         b_wen_q;
    reg         b_ren_q;
    reg  [7:0]  b_addr_q;
    reg  [31:0] b_din_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_men_q  <= 1'b0;
            b_wen_q  <= 1'b0;
            b_ren_q  <= 1'b0;
            b_addr_q <= 8'd0;
            b_din_q  <= 32'd0;
        end else if (issue_load) begin
            b_men_q  <= 1'b1;
            b_wen_q  <= 1'b0;
            b_ren_q  <= 1'b1;
            b_addr_q <= {load_profile, ODD_BASE + {1'b0, load_tap}};
        end else if (write_back) begin
            b_men_q  <= 1'b1;
            b_wen_q  <= 1'b1;
            b_ren_q  <= 1'b0;
            b_addr_q <= s_addr;
            b_din_q  <= write_data;
        end else if (host_go) begin
            b_men_q  <= 1'b1;
            b_wen_q  <= pend_write;
            b_ren_q  <= ~pend_write;
            b_addr_q <= pend_addr;
            b_din_q  <= pend_wdata;
        end else begin
            b_men_q  <= 1'b0;
            b_wen_q  <= 1'b0;
            b_ren_q  <= 1'b0;
        end
    end

    assign ram_b_men  = b_men_q;
    assign ram_b_wen  = b_wen_q;
    assign ram_b_ren  = b_ren_q;
    assign ram_b_addr = b_addr_q;
    assign ram_b_din  = b_din_q;

    // host access reaches the capture register two edges after the macro
    reg         host_issued;
    reg         host_issued_read;
    reg         host_macro;
    reg         host_macro_read;
    reg         host_capture;
    reg         host_capture_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_issued       <= 1'b0;
            host_issued_read  <= 1'b0;
            host_macro        <= 1'b0;
            host_macro_read   <= 1'b0;
            host_capture      <= 1'b0;
            host_capture_read <= 1'b0;
        end else begin
            host_issued       <= host_go;
            host_issued_read  <= host_go & ~pend_write;
            host_macro        <= host_issued;
            host_macro_read   <= host_issued_read;
            host_capture      <= host_macro;
            host_capture_read <= host_macro_read;
        end
    end

    assign host_done = host_capture;
    assign host_data = capture_b & {32{host_capture_read}};

    // ========================================================================
    // BIST port
    // ========================================================================

    reg         bist_en_a_q;
    reg         bist_en_b_q;
    reg         bist_men_a_q;
    reg         bist_men_b_q;
    reg         bist_wen_q;
    reg         bist_ren_q;
    reg  [7:0]  bist_addr_q;
    reg         bist_din_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_a_q  <= 1'b0;
            bist_en_b_q  <= 1'b0;
            bist_men_a_q <= 1'b0;
            bist_men_b_q <= 1'b0;
            bist_wen_q   <= 1'b0;
            bist_ren_q   <= 1'b0;
        end else begin
            bist_en_a_q  <= bist_en_a;
            bist_en_b_q  <= bist_en_b;
            bist_men_a_q <= bist_men & bist_en_a;
            bist_men_b_q <= bist_men & bist_en_b;
            bist_wen_q   <= bist_wen;
            bist_ren_q   <= bist_ren;
        end
    end

    // BIST address and data, without reset
    // They act only while a BIST enable is high. Their hold delays into the
    // 64 data pins would put a clear past the next edge's setup.
    always @(posedge clk) begin
        bist_addr_q <= bist_addr;
        bist_din_q  <= bist_data;
    end

    assign ram_bist_en_a  = bist_en_a_q;
    assign ram_bist_en_b  = bist_en_b_q;
    assign ram_bist_men_a = bist_men_a_q;
    assign ram_bist_men_b = bist_men_b_q;
    assign ram_bist_wen   = bist_wen_q;
    assign ram_bist_ren   = bist_ren_q;
    assign ram_bist_addr  = bist_addr_q;
    assign ram_bist_din   = {32{bist_din_q}};

    // compare two edges after the macro edge, on the capture registers
    reg         check_macro_a;
    reg         check_macro_b;
    reg         expect_macro;
    reg         check_a;
    reg         check_b;
    reg         expect_bit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_macro_a <= 1'b0;
            check_macro_b <= 1'b0;
            expect_macro  <= 1'b0;
            check_a       <= 1'b0;
            check_b       <= 1'b0;
            expect_bit    <= 1'b0;
        end else begin
            check_macro_a <= bist_en_a_q & bist_men_a_q & bist_ren_q;
            check_macro_b <= bist_en_b_q & bist_men_b_q & bist_ren_q;
            expect_macro  <= bist_din_q;
            check_a       <= check_macro_a;
            check_b       <= check_macro_b;
            expect_bit    <= expect_macro;
        end
    end

    assign bist_fail = (check_a & (capture_a != {32{expect_bit}})) | (check_b & (capture_b != {32{expect_bit}}));

endmodule
