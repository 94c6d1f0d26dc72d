// ---------------------------------------------------------------------------
// tlc_bist_ctrl.v : March C- sequencer and fail register
// ---------------------------------------------------------------------------
module tlc_bist_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    // register file
    input  wire        start,
    output wire        busy,
    output reg         done,
    output reg  [15:0] fail,
    output reg  [15:0] cycles,

    // fail flags from the spines, macro m of partition t at 4t + m
    input  wire [15:0] slice_fail,

    // output registers to every partition
    output reg         bist_hold,
    output reg         bist_en_a,
    output reg         bist_en_b,
    output reg         bist_men,
    output reg         bist_wen,
    output reg         bist_ren,
    output reg  [7:0]  bist_addr,
    output reg         bist_data
);

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------
    localparam [3:0] PHASE_IDLE      = 4'd0;
    localparam [3:0] PHASE_HOLD      = 4'd1;
    localparam [3:0] PHASE_ENABLE_A  = 4'd2;
    localparam [3:0] PHASE_MARCH_A   = 4'd3;
    localparam [3:0] PHASE_DISABLE_A = 4'd4;
    localparam [3:0] PHASE_ENABLE_B  = 4'd5;
    localparam [3:0] PHASE_MARCH_B   = 4'd6;
    localparam [3:0] PHASE_DISABLE_B = 4'd7;
    localparam [3:0] PHASE_FLUSH     = 4'd8;

    reg [3:0] phase;
    reg [3:0] remaining;
    reg [2:0] element;
    reg       second;
    reg [7:0] address;

    reg [3:0] phase_next;
    reg [3:0] remaining_next;
    reg [2:0] element_next;
    reg       second_next;
    reg [7:0] address_next;

    wire accept;
    wire marching;
    wire two_operations;
    wire descending;
    wire element_end;
    wire march_end;

    assign busy           = (phase != PHASE_IDLE);
    assign accept         = start & ~busy;
    assign marching       = (phase == PHASE_MARCH_A) | (phase == PHASE_MARCH_B);
    assign two_operations = (element != 3'd0) & (element != 3'd5);
    assign descending     = (element == 3'd3) | (element == 3'd4);
    assign element_end    = descending ? (address == 8'd0) : (address == 8'd255);
    assign march_end      = (element == 3'd5) & element_end;

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------
    always @(*) begin
        phase_next     = phase;
        remaining_next = remaining;
        element_next   = element;
        second_next    = second;
        address_next   = address;

        if (phase == PHASE_IDLE) begin
            if (start) begin
                phase_next     = PHASE_HOLD;
                remaining_next = 4'd7;
            end
        end else if (marching) begin
            if (march_end) begin
                phase_next     = phase + 4'd1;
                remaining_next = 4'd1;
            end else if (two_operations & ~second) begin
                second_next    = 1'b1;
            end else if (element_end) begin
                second_next    = 1'b0;
                element_next   = element + 3'd1;
                address_next   = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else begin
                second_next    = 1'b0;
                address_next   = descending ? address - 8'd1 : address + 8'd1;
            end
        end else if (remaining != 4'd0) begin
            remaining_next = remaining - 4'd1;
        end else if (phase == PHASE_FLUSH) begin
            phase_next     = PHASE_IDLE;
        end else begin
            phase_next     = phase + 4'd1;
            remaining_next = (phase == PHASE_DISABLE_B) ? 4'd9 : 4'd1;
            element_next   = 3'd0;
            second_next    = 1'b0;
            address_next   = 8'd0;
        end
    end

    // operation of the next cycle
    wire march_next;
    wire write_next;
    wire data_next;

    assign march_next = (phase_next == PHASE_MARCH_A) | (phase_next == PHASE_MARCH_B);
    assign write_next = (element_next == 3'd0) | (second_next & (element_next != 3'd5));
    assign data_next  = (element_next == 3'd1 || element_next == 3'd3) ? second_next :
                        (element_next == 3'd2 || element_next == 3'd4) ? ~second_next : 1'b0;

    // ------------------------------------------------------------------------
    // State and output registers
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= PHASE_IDLE;
            remaining <= 4'd0;
            element   <= 3'd0;
            second    <= 1'b0;
            address   <= 8'd0;
            bist_hold <= 1'b0;
            bist_en_a <= 1'b0;
            bist_en_b <= 1'b0;
            bist_men  <= 1'b0;
            bist_wen  <= 1'b0;
            bist_ren  <= 1'b0;
            bist_addr <= 8'd0;
            bist_data <= 1'b0;
        end else begin
            phase     <= phase_next;
            remaining <= remaining_next;
            element   <= element_next;
            second    <= second_next;
            address   <= address_next;

            // hold drops in the last flush cycle
            bist_hold <= (phase_next != PHASE_IDLE) & ~(phase_next == PHASE_FLUSH && remaining_next == 4'd0);

            // each enable stays up in the first disable cycle
            bist_en_a <= (phase_next == PHASE_ENABLE_A)
                       | (phase_next == PHASE_MARCH_A)
                       | (phase_next == PHASE_DISABLE_A && remaining_next == 4'd1);
            bist_en_b <= (phase_next == PHASE_ENABLE_B)
                       | (phase_next == PHASE_MARCH_B)
                       | (phase_next == PHASE_DISABLE_B && remaining_next == 4'd1);

            bist_men  <= march_next;
            bist_wen  <= march_next & write_next;
            bist_ren  <= march_next & ~write_next;
            bist_addr <= march_next ? address_next : 8'd0;
            bist_data <= march_next & data_next;
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    reg  [15:0] run_count;
    wire        finish;

    assign finish = (phase == PHASE_FLUSH) & (remaining == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done      <= 1'b0;
            fail      <= 16'd0;
            cycles    <= 16'd0;
            run_count <= 16'd0;
        end else if (accept) begin
            done      <= 1'b0;
            fail      <= 16'd0;
            run_count <= 16'd1;
        end else if (busy) begin
            fail      <= fail | slice_fail;
            run_count <= run_count + 16'd1;

            if (finish) begin
                done   <= 1'b1;
                cycles <= run_count;
            end
        end
    end

endmodule
