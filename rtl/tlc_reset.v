// ---------------------------------------------------------------------------
// tlc_reset.v : core and register-port reset synchronizers
// ---------------------------------------------------------------------------
module tlc_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire cfg_clk,
    input  wire cfg_rst_n,
    input  wire test_mode,
    output wire core_rst_n,
    output wire port_rst_n
);

    // core domain
    wire core_sync;

    tlc_sync u_core_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (core_sync)
    );

    assign core_rst_n = core_sync | test_mode;

    // register-port domain
    wire port_sync;

    tlc_sync u_port_sync (
        .clk      (cfg_clk),
        .data_in  (cfg_rst_n),
        .data_out (port_sync)
    );

    assign port_rst_n = port_sync | test_mode;

endmodule
