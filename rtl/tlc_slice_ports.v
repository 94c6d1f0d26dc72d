// ---------------------------------------------------------------------------
// tlc_slice_ports.v : partition pin registers
// ---------------------------------------------------------------------------
module tlc_slice_ports (
    input  wire          clk,
    input  wire          rst_n,

    // input pins
    input  wire          code_chip,
    input  wire          code_active,
    input  wire          code_first,
    input  wire [3:0]    code_profile,
    input  wire [95:0]   error_i,
    input  wire [95:0]   error_q,
    input  wire          ctrl_adapt,
    input  wire [3:0]    ctrl_mu_shift,
    input  wire          ctrl_bist_hold,
    input  wire          host_req,
    input  wire          host_write,
    input  wire [1:0]    host_lane,
    input  wire [7:0]    host_addr,
    input  wire [31:0]   host_wdata,
    input  wire          bist_en_a,
    input  wire          bist_en_b,
    input  wire          bist_men,
    input  wire          bist_wen,
    input  wire          bist_ren,
    input  wire [7:0]    bist_addr,
    input  wire          bist_data,

    // input registers
    output reg           code_chip_q,
    output reg           code_active_q,
    output reg           code_first_q,
    output reg  [3:0]    code_profile_q,
    output reg  [95:0]   error_i_q,
    output reg  [95:0]   error_q_q,
    output reg           ctrl_adapt_q,
    output reg  [3:0]    ctrl_mu_shift_q,
    output reg           ctrl_bist_hold_q,
    output reg           host_req_q,
    output reg           host_write_q,
    output reg  [1:0]    host_lane_q,
    output reg  [7:0]    host_addr_q,
    output reg  [31:0]   host_wdata_q,
    output reg           bist_en_a_q,
    output reg           bist_en_b_q,
    output reg           bist_men_q,
    output reg           bist_wen_q,
    output reg           bist_ren_q,
    output reg  [7:0]    bist_addr_q,
    output reg           bist_data_q,

    // from the lanes
    input  wire [111:0]  lane_replica_i,
    input  wire [111:0]  lane_replica_q,
    input  wire [3:0]    lane_host_done,
    input  wire [127:0]  lane_host_data,
    input  wire [3:0]    lane_bist_fail,

    // output registers, drive the pins
    output reg  [111:0]  replica_i,
    output reg  [111:0]  replica_q,
    output reg           host_ack,
    output reg  [31:0]   host_rdata,
    output reg  [3:0]    bist_fail
);

    // code
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_chip_q    <= 1'b0;
            code_active_q  <= 1'b0;
            code_first_q   <= 1'b0;
            code_profile_q <= 4'd0;
        end else begin
            code_chip_q    <= code_chip;
            code_active_q  <= code_active;
            code_first_q   <= code_first;
            code_profile_q <= code_profile;
        end
    end

    // errors
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_i_q <= 96'd0;
            error_q_q <= 96'd0;
        end else begin
            error_i_q <= error_i;
            error_q_q <= error_q;
        end
    end

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_adapt_q     <= 1'b0;
            ctrl_mu_shift_q  <= 4'd0;
            ctrl_bist_hold_q <= 1'b0;
        end else begin
            ctrl_adapt_q     <= ctrl_adapt;
            ctrl_mu_shift_q  <= ctrl_mu_shift;
            ctrl_bist_hold_q <= ctrl_bist_hold;
        end
    end

    // host request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_req_q   <= 1'b0;
            host_write_q <= 1'b0;
            host_lane_q  <= 2'd0;
            host_addr_q  <= 8'd0;
            host_wdata_q <= 32'd0;
        end else begin
            host_req_q   <= host_req;
            host_write_q <= host_write;
            host_lane_q  <= host_lane;
            host_addr_q  <= host_addr;
            host_wdata_q <= host_wdata;
        end
    end

    // memory BIST
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_a_q <= 1'b0;
            bist_en_b_q <= 1'b0;
            bist_men_q  <= 1'b0;
            bist_wen_q  <= 1'b0;
            bist_ren_q  <= 1'b0;
            bist_addr_q <= 8'd0;
            bist_data_q <= 1'b0;
        end else begin
            bist_en_a_q <= bist_en_a;
            bist_en_b_q <= bist_en_b;
            bist_men_q  <= bist_men;
            bist_wen_q  <= bist_wen;
            bist_ren_q  <= bist_ren;
            bist_addr_q <= bist_addr;
            bist_data_q <= bist_data;
        end
    end

    // replicas
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replica_i <= 112'd0;
            replica_q <= 112'd0;
        end else begin
            replica_i <= lane_replica_i;
            replica_q <= lane_replica_q;
        end
    end

    // host answer, only the serving lane drives its data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_ack   <= 1'b0;
            host_rdata <= 32'd0;
        end else begin
            host_ack   <= |lane_host_done;
            host_rdata <= lane_host_data[31:0] | lane_host_data[63:32] | lane_host_data[95:64] | lane_host_data[127:96];
        end
    end

    // BIST fail flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_fail <= 4'd0;
        else
            bist_fail <= lane_bist_fail;
    end

endmodule
