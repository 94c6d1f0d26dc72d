// ---------------------------------------------------------------------------
// tlc_frame_ctrl.v : frame input, reload counter and chip counter
// ---------------------------------------------------------------------------
module tlc_frame_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    // frame pins
    input  wire        frame_start,
    input  wire [3:0]  frame_profile,

    // registers
    input  wire [7:0]  code_delay,
    input  wire [3:0]  tx_enable,
    input  wire [15:0] frame_length,

    // generators
    output wire        reload,
    output reg  [3:0]  transmit,
    output wire        in_length,

    // frame marker, with chip 0
    output reg         code_first,
    output reg  [3:0]  code_profile
);

    // input register, edge F
    reg       start_reg;
    reg [3:0] profile_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_reg   <= 1'b0;
            profile_reg <= 4'd0;
        end else begin
            start_reg   <= frame_start;
            profile_reg <= frame_profile;
        end
    end

    // ------------------------------------------------------------------------
    // Reload
    // ------------------------------------------------------------------------
    // The reload fans out to every generator register, so it is formed from
    // the input register and two flags that are registered a cycle ahead.
    reg  [15:0] chip_count;
    reg         ready;
    reg         pending;
    reg  [7:0]  countdown;
    reg         due;

    wire        accept;
    wire        delay_min;
    wire        pending_next;

    assign accept       = start_reg & ready;
    assign delay_min    = (code_delay <= 8'd12);
    assign reload       = (accept & delay_min) | due;
    assign pending_next = (accept & ~delay_min) | (pending & ~due);

    // CODE_DELAY of 13 and more counts CODE_DELAY - 13 cycles after edge F + 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending   <= 1'b0;
            countdown <= 8'd0;
            due       <= 1'b0;
        end else if (accept & ~delay_min) begin
            pending   <= 1'b1;
            countdown <= code_delay - 8'd13;
            due       <= (code_delay == 8'd13);
        end else if (due) begin
            pending   <= 1'b0;
            due       <= 1'b0;
        end else if (pending) begin
            countdown <= countdown - 8'd1;
            due       <= (countdown == 8'd1);
        end
    end

    // a frame needs no pending reload and 32 cycles since the last one
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b1;
        end else begin
            ready <= ~reload & ~pending_next & (chip_count >= 16'd31);
        end
    end

    // frame settings latched at the reload
    reg [3:0]  profile_held;
    reg [15:0] length_held;

    // chip counter, 0 after the reload, stops at 65,535; it leaves reset
    // stopped, so the first frame is accepted
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_count   <= 16'hFFFF;
            transmit     <= 4'd0;
            length_held  <= 16'd0;
            profile_held <= 4'd0;
        end else begin
            if (accept) begin
                profile_held <= profile_reg;
            end

            if (reload) begin
                chip_count  <= 16'd0;
                transmit    <= tx_enable;
                length_held <= frame_length;
            end else if (chip_count != 16'hFFFF) begin
                chip_count  <= chip_count + 16'd1;
            end
        end
    end

    assign in_length = (length_held == 16'd0) | (chip_count < length_held);

    // chip 0 marker
    reg reloaded;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reloaded     <= 1'b0;
            code_first   <= 1'b0;
            code_profile <= 4'd0;
        end else begin
            reloaded   <= reload;
            code_first <= reloaded;

            if (reloaded) begin
                code_profile <= profile_held;
            end
        end
    end

endmodule
