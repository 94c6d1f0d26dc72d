// ---------------------------------------------------------------------------
// tlc_reg_port.v : register port, cfg_clk side
// ---------------------------------------------------------------------------
module tlc_reg_port (
    input  wire        cfg_clk,
    input  wire        rst_n,

    // register port pins
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // towards the core domain
    output reg         request,
    output reg         request_write,
    output reg  [11:0] request_addr,
    output reg  [31:0] request_wdata,
    input  wire        core_ack,
    input  wire [31:0] core_rdata
);

    // acknowledgement from the core
    wire ack_sync;

    tlc_sync u_ack_sync (
        .clk      (cfg_clk),
        .data_in  (core_ack),
        .data_out (ack_sync)
    );

    // take a request once the core has dropped its flag
    wire take;

    assign take = reg_req & ~reg_ack & ~request & ~ack_sync;

    // handshake
    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            request   <= 1'b0;
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            if (take) begin
                request <= 1'b1;
            end else if (request & ack_sync) begin
                request <= 1'b0;
            end

            if (request & ack_sync) begin
                reg_ack   <= 1'b1;
                reg_rdata <= core_rdata;
            end else if (~reg_req) begin
                reg_ack   <= 1'b0;
            end
        end
    end

    // Held request fields have no reset. A port reset drops only the flag,
    // so an access that the core has already started reads stable fields.
    always @(posedge cfg_clk) begin
        if (take) begin
            request_write <= reg_write;
            request_addr  <= reg_addr;
            request_wdata <= reg_wdata;
        end
    end

endmodule
