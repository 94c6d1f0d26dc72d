// ---------------------------------------------------------------------------
// tlc_reg_file.v : registers and host tap access sequencer
// ---------------------------------------------------------------------------
module tlc_reg_file (
    input  wire         clk,
    input  wire         rst_n,

    // request from the register port, held while the flag is up
    input  wire         request,
    input  wire         request_write,
    input  wire [11:0]  request_addr,
    input  wire [31:0]  request_wdata,
    output reg          core_ack,
    output reg  [31:0]  core_rdata,

    // control
    output reg          adapt,
    output reg  [3:0]   mu_shift,
    output reg  [7:0]   code_delay,
    output reg  [3:0]   tx_enable,
    output reg  [15:0]  frame_length,

    // seeds, transmitter t at the t-th field
    output wire [91:0]  seed_a,
    output wire [115:0] seed_b,
    output wire [123:0] seed_c,
    output wire [23:0]  seed_s,

    // memory BIST
    output wire         bist_start,
    input  wire [15:0]  bist_fail,
    input  wire         bist_done,
    input  wire         bist_busy,
    input  wire [15:0]  bist_cycles,

    // host tap access, one request line per partition
    output reg  [3:0]   host_req,
    output reg          host_write,
    output reg  [1:0]   host_lane,
    output reg  [7:0]   host_addr,
    output reg  [31:0]  host_wdata,
    input  wire [3:0]   host_ack,
    input  wire [127:0] host_rdata
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [11:0] ADDR_ID           = 12'h000;
    localparam [11:0] ADDR_CONTROL      = 12'h001;
    localparam [11:0] ADDR_CODE_DELAY   = 12'h002;
    localparam [11:0] ADDR_TX_ENABLE    = 12'h003;
    localparam [11:0] ADDR_FRAME_LENGTH = 12'h004;
    localparam [11:0] ADDR_STATUS       = 12'h008;
    localparam [11:0] ADDR_BIST_CONTROL = 12'h009;
    localparam [11:0] ADDR_BIST_STATUS  = 12'h00A;
    localparam [11:0] ADDR_BIST_CYCLES  = 12'h00B;
    localparam [11:0] ADDR_TAP_ADDR     = 12'h00C;
    localparam [11:0] ADDR_TAP_DATA     = 12'h00D;

    localparam [23:0] ID_PREFIX         = 24'h544C43;

    // Revision of the layout, in ID's low byte
    wire [7:0] revision;

    tlc_revision #(
        .REVISION (8'h02)
    ) u_revision (
        .revision (revision)
    );

    // ------------------------------------------------------------------------
    // Request flag and start of an access
    // ------------------------------------------------------------------------
    wire request_sync;

    tlc_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_sync)
    );

    // Accesses start only 16 cycles after a core reset. By then a request
    // whose acknowledgement crossed before the reset has been withdrawn, so
    // it is not served twice.
    reg  [3:0] holdoff;
    wire       ready;

    assign ready = &holdoff;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff <= 4'd0;
        end else if (!ready) begin
            holdoff <= holdoff + 4'd1;
        end
    end

    // A request still raised when the core leaves reset was meant for the
    // TAP_ADDR that the reset cleared, so a tap access is refused until the
    // flag has been seen low.
    reg carried;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carried <= 1'b1;
        end else if (!request_sync) begin
            carried <= 1'b0;
        end
    end

    reg tap_wait;
    reg withdrawn;

    wire start;
    wire tap_access;
    wire tap_refused;
    wire tap_start;
    wire immediate;
    wire register_write;

    assign start          = request_sync & ~core_ack & ~tap_wait & ready;
    assign tap_access     = (request_addr == ADDR_TAP_DATA);
    assign tap_refused    = adapt | bist_busy | carried;
    assign tap_start      = start & tap_access & ~tap_refused;
    assign immediate      = start & ~(tap_access & ~tap_refused);
    assign register_write = immediate & request_write;

    // ------------------------------------------------------------------------
    // Host tap access
    // ------------------------------------------------------------------------
    reg  [11:0] tap_addr;
    reg  [1:0]  host_part;
    wire        host_done;
    wire [31:0] host_read;

    assign host_done = tap_wait & host_ack[host_part];
    assign host_read = host_rdata[host_part * 32 +: 32];

    // The partition select has no reset. It steers the read data register's
    // input, which must hold through the edge on which a core reset clears
    // everything else.
    always @(posedge clk) begin
        if (tap_start) begin
            host_part <= tap_addr[11:10];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_req   <= 4'd0;
            host_write <= 1'b0;
            host_lane  <= 2'd0;
            host_addr  <= 8'd0;
            host_wdata <= 32'd0;
            tap_wait   <= 1'b0;
            withdrawn  <= 1'b0;
        end else begin
            host_req <= 4'd0;

            if (tap_start) begin
                host_req[tap_addr[11:10]] <= 1'b1;
                host_write <= request_write;
                host_lane  <= tap_addr[9:8];
                host_addr  <= tap_addr[7:0];
                host_wdata <= request_wdata;
                tap_wait   <= 1'b1;
            end else if (host_done) begin
                tap_wait   <= 1'b0;
            end

            // A flag that falls during a tap access was dropped by a port
            // reset. The access completes but its acknowledgement is discarded.
            if (host_done) begin
                withdrawn <= 1'b0;
            end else if (tap_wait & ~request_sync) begin
                withdrawn <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledgement flag
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ack <= 1'b0;
        end else if (immediate) begin
            core_ack <= 1'b1;
        end else if (host_done) begin
            core_ack <= request_sync & ~withdrawn;
        end else if (~request_sync) begin
            core_ack <= 1'b0;
        end
    end

    // Read data has no reset. The port may still be taking it across when a
    // core reset arrives, so it must hold until the flag has been seen.
    reg [31:0] read_value;

    always @(posedge clk) begin
        if (immediate) begin
            core_rdata <= request_write ? 32'd0 : read_value;
        end else if (host_done) begin
            core_rdata <= host_write ? 32'd0 : host_read;
        end
    end

    // ------------------------------------------------------------------------
    // Control and status registers
    // ------------------------------------------------------------------------
    reg tap_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt        <= 1'b0;
            mu_shift     <= 4'd0;
            code_delay   <= 8'd12;
            tx_enable    <= 4'd0;
            frame_length <= 16'd0;
            tap_addr     <= 12'd0;
            tap_error    <= 1'b0;
        end else begin
            if (register_write && request_addr == ADDR_CONTROL) begin
                adapt    <= request_wdata[0];
                mu_shift <= request_wdata[7:4];
            end

            if (register_write && request_addr == ADDR_CODE_DELAY) begin
                code_delay <= request_wdata[7:0];
            end

            if (register_write && request_addr == ADDR_TX_ENABLE) begin
                tx_enable <= request_wdata[3:0];
            end

            if (register_write && request_addr == ADDR_FRAME_LENGTH) begin
                frame_length <= request_wdata[15:0];
            end

            if (register_write && request_addr == ADDR_TAP_ADDR) begin
                tap_addr <= request_wdata[11:0];
            end

            if (immediate && tap_access) begin
                tap_error <= 1'b1;
            end else if (register_write && request_addr == ADDR_STATUS && request_wdata[0]) begin
                tap_error <= 1'b0;
            end
        end
    end

    assign bist_start = register_write & (request_addr == ADDR_BIST_CONTROL) & request_wdata[0];

    // ------------------------------------------------------------------------
    // Seeds
    // ------------------------------------------------------------------------
    // Transmitter t resets each register to the state that it reaches (t + 1)
    // fifths of its period after state 1, so that the four codes are unrelated.
    localparam [91:0]  RESET_SEED_A = {23'h147D90, 23'h2EC8FD, 23'h37A3B9, 23'h5DE9E1};
    localparam [115:0] RESET_SEED_B = {29'h1C784E3A, 29'h01AC0E8D, 29'h11096CA4, 29'h00EDD1A2};
    localparam [123:0] RESET_SEED_C = {31'h2664BD93, 31'h18705043, 31'h153A8003, 31'h07816A04};
    localparam [23:0]  RESET_SEED_S = {6'h35, 6'h2D, 6'h23, 6'h05};

    genvar t;

    generate
        for (t = 0; t < 4; t = t + 1) begin : g_seed
            localparam [11:0] BASE = 12'h010 + 12'd4 * t;

            reg [22:0] seed_a_reg;
            reg [28:0] seed_b_reg;
            reg [30:0] seed_c_reg;
            reg [5:0]  seed_s_reg;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    seed_a_reg <= RESET_SEED_A[23 * t +: 23];
                    seed_b_reg <= RESET_SEED_B[29 * t +: 29];
                    seed_c_reg <= RESET_SEED_C[31 * t +: 31];
                    seed_s_reg <= RESET_SEED_S[6 * t +: 6];
                end else begin
                    if (register_write && request_addr == BASE) begin
                        seed_a_reg <= request_wdata[22:0];
                    end

                    if (register_write && request_addr == BASE + 12'd1) begin
                        seed_b_reg <= request_wdata[28:0];
                    end

                    if (register_write && request_addr == BASE + 12'd2) begin
                        seed_c_reg <= request_wdata[30:0];
                    end

                    if (register_write && request_addr == BASE + 12'd3) begin
                        seed_s_reg <= request_wdata[5:0];
                    end
                end
            end

            assign seed_a[23 * t +: 23] = seed_a_reg;
            assign seed_b[29 * t +: 29] = seed_b_reg;
            assign seed_c[31 * t +: 31] = seed_c_reg;
            assign seed_s[6 * t +: 6]   = seed_s_reg;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------
    always @(*) begin
        case (request_addr)
            ADDR_ID:           read_value = {ID_PREFIX, revision};
            ADDR_CONTROL:      read_value = {24'd0, mu_shift, 3'd0, adapt};
            ADDR_CODE_DELAY:   read_value = {24'd0, code_delay};
            ADDR_TX_ENABLE:    read_value = {28'd0, tx_enable};
            ADDR_FRAME_LENGTH: read_value = {16'd0, frame_length};
            ADDR_STATUS:       read_value = {31'd0, tap_error};
            ADDR_BIST_STATUS:  read_value = {14'd0, bist_busy, bist_done, bist_fail};
            ADDR_BIST_CYCLES:  read_value = {16'd0, bist_cycles};
            ADDR_TAP_ADDR:     read_value = {20'd0, tap_addr};
            12'h010:           read_value = {9'd0, seed_a[22:0]};
            12'h011:           read_value = {3'd0, seed_b[28:0]};
            12'h012:           read_value = {1'd0, seed_c[30:0]};
            12'h013:           read_value = {26'd0, seed_s[5:0]};
            12'h014:           read_value = {9'd0, seed_a[45:23]};
            12'h015:           read_value = {3'd0, seed_b[57:29]};
            12'h016:           read_value = {1'd0, seed_c[61:31]};
            12'h017:           read_value = {26'd0, seed_s[11:6]};
            12'h018:           read_value = {9'd0, seed_a[68:46]};
            12'h019:           read_value = {3'd0, seed_b[86:58]};
            12'h01A:           read_value = {1'd0, seed_c[92:62]};
            12'h01B:           read_value = {26'd0, seed_s[17:12]};
            12'h01C:           read_value = {9'd0, seed_a[91:69]};
            12'h01D:           read_value = {3'd0, seed_b[115:87]};
            12'h01E:           read_value = {1'd0, seed_c[123:93]};
            12'h01F:           read_value = {26'd0, seed_s[23:18]};
            default:           read_value = 32'd0;
        endcase
    end

endmodule
