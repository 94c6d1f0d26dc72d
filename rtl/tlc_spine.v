// ---------------------------------------------------------------------------
// tlc_spine.v : spine registers beside one partition
// ---------------------------------------------------------------------------
module tlc_spine (
    input  wire         clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,
    /* verilator lint_on SYNCASYNCNET */

    // from the top
    input  wire         code_chip,
    input  wire         code_active,
    input  wire         code_first,
    input  wire [3:0]   code_profile,
    input  wire [95:0]  error_i,
    input  wire [95:0]  error_q,
    input  wire         ctrl_adapt,
    input  wire [3:0]   ctrl_mu_shift,
    input  wire         ctrl_bist_hold,
    input  wire         host_req,
    input  wire         host_write,
    input  wire [1:0]   host_lane,
    input  wire [7:0]   host_addr,
    input  wire [31:0]  host_wdata,
    input  wire         bist_en_a,
    input  wire         bist_en_b,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,

    // to the partition
    output reg          slice_rst_n,
    output reg          slice_code_chip,
    output reg          slice_code_active,
    output reg          slice_code_first,
    output reg  [3:0]   slice_code_profile,
    output reg  [95:0]  slice_error_i,
    output reg  [95:0]  slice_error_q,
    output reg          slice_ctrl_adapt,
    output reg  [3:0]   slice_ctrl_mu_shift,
    output reg          slice_ctrl_bist_hold,
    output reg          slice_host_req,
    output reg          slice_host_write,
    output reg  [1:0]   slice_host_lane,
    output reg  [7:0]   slice_host_addr,
    output reg  [31:0]  slice_host_wdata,
    output reg          slice_bist_en_a,
    output reg          slice_bist_en_b,
    output reg          slice_bist_men,
    output reg          slice_bist_wen,
    output reg          slice_bist_ren,
    output reg  [7:0]   slice_bist_addr,
    output reg          slice_bist_data,

    // from the partition
    input  wire [111:0] slice_replica_i,
    input  wire [111:0] slice_replica_q,
    input  wire         slice_host_ack,
    input  wire [31:0]  slice_host_rdata,
    input  wire [3:0]   slice_bist_fail,

    // to the top
    output reg  [111:0] replica_i,
    output reg  [111:0] replica_q,
    output reg          host_ack,
    output reg  [31:0]  host_rdata,
    output reg  [3:0]   bist_fail
);

    // Partition reset, a plain copy of the core reset one cycle later. It has
    // no reset of its own, so its output only changes at a clock edge.
    always @(posedge clk) begin
        slice_rst_n <= rst_n;
    end

    // towards the partition
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_code_chip      <= 1'b0;
            slice_code_active    <= 1'b0;
            slice_code_first     <= 1'b0;
            slice_code_profile   <= 4'd0;
            slice_error_i        <= 96'd0;
            slice_error_q        <= 96'd0;
            slice_ctrl_adapt     <= 1'b0;
            slice_ctrl_mu_shift  <= 4'd0;
            slice_ctrl_bist_hold <= 1'b0;
            slice_host_req       <= 1'b0;
            slice_host_write     <= 1'b0;
            slice_host_lane      <= 2'd0;
            slice_host_addr      <= 8'd0;
            slice_host_wdata     <= 32'd0;
            slice_bist_en_a      <= 1'b0;
            slice_bist_en_b      <= 1'b0;
            slice_bist_men       <= 1'b0;
            slice_bist_wen       <= 1'b0;
            slice_bist_ren       <= 1'b0;
            slice_bist_addr      <= 8'd0;
            slice_bist_data      <= 1'b0;
        end else begin
            slice_code_chip      <= code_chip;
            slice_code_active    <= code_active;
            slice_code_first     <= code_first;
            slice_code_profile   <= code_profile;
            slice_error_i        <= error_i;
            slice_error_q        <= error_q;
            slice_ctrl_adapt     <= ctrl_adapt;
            slice_ctrl_mu_shift  <= ctrl_mu_shift;
            slice_ctrl_bist_hold <= ctrl_bist_hold;
            slice_host_req       <= host_req;
            slice_host_write     <= host_write;
            slice_host_lane      <= host_lane;
            slice_host_addr      <= host_addr;
            slice_host_wdata     <= host_wdata;
            slice_bist_en_a      <= bist_en_a;
            slice_bist_en_b      <= bist_en_b;
            slice_bist_men       <= bist_men;
            slice_bist_wen       <= bist_wen;
            slice_bist_ren       <= bist_ren;
            slice_bist_addr      <= bist_addr;
            slice_bist_data      <= bist_data;
        end
    end

    // Towards the top, without reset
    // These copy the partition's output registers, which its reset clears a
    // cycle later. A clear here would reach the register port's read data
    // register from the far end of the spine within the reset edge's cycle.
    always @(posedge clk) begin
        replica_i  <= slice_replica_i;
        replica_q  <= slice_replica_q;
        host_ack   <= slice_host_ack;
        host_rdata <= slice_host_rdata;
        bist_fail  <= slice_bist_fail;
    end

endmodule
