// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int  Chains        = 29;
    localparam int  Macros        = 16;
`else
    localparam int  Chains        = 5;
    localparam int  Macros        = 4;
`endif
    localparam int  MaxLength     = 800;
    localparam int  FlushCycles   = 2048;
    localparam int  MarkerWindow  = 2048;
    localparam int  RandomCycles  = 4 * MaxLength;
    localparam int  TotalCycles   = FlushCycles + MarkerWindow + RandomCycles;
    localparam real Period        = 50.0;

    // =======================================================================
    // Clock and test controls
    // =======================================================================
    logic              clk = 1'b0;
    logic              test_mode;
    logic              scan_en = 1'b1;
    logic [Chains-1:0] scan_in = '0;
    wire  [Chains-1:0] scan_out;

    always #(Period / 2) clk = ~clk;

    // +test_mode_low is a bad input for the macro check only.
    initial test_mode = $test$plusargs("test_mode_low") ? 1'b0 : 1'b1;

    // =======================================================================
    // Design
    // =======================================================================
`ifdef SCAN_TOP
    // Both clocks shift from one source, as each chain holds one domain.
    wire        clean_valid;
    wire [95:0] clean_i;
    wire [95:0] clean_q;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    tlc dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .cfg_clk       (clk),
        .cfg_rst_n     (1'b1),
        .raw_valid     (1'b0),
        .raw_i         (96'd0),
        .raw_q         (96'd0),
        .clean_valid   (clean_valid),
        .clean_i       (clean_i),
        .clean_q       (clean_q),
        .frame_start   (1'b0),
        .frame_profile (4'd0),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (12'd0),
        .reg_wdata     (32'd0),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    wire         host_ack;
    wire [3:0]   bist_fail;
    wire [31:0]  host_rdata;
    wire [111:0] replica_i;
    wire [111:0] replica_q;

    tlc_slice dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .bist_data      (1'b0),
        .bist_en_a      (1'b0),
        .bist_en_b      (1'b0),
        .bist_men       (1'b0),
        .bist_ren       (1'b0),
        .bist_wen       (1'b0),
        .bist_addr      (8'd0),
        .bist_fail      (bist_fail),
        .code_active    (1'b0),
        .code_chip      (1'b0),
        .code_first     (1'b0),
        .code_profile   (4'd0),
        .ctrl_adapt     (1'b0),
        .ctrl_bist_hold (1'b0),
        .ctrl_mu_shift  (4'd0),
        .error_i        (96'd0),
        .error_q        (96'd0),
        .host_req       (1'b0),
        .host_write     (1'b0),
        .host_addr      (8'd0),
        .host_lane      (2'd0),
        .host_wdata     (32'd0),
        .host_ack       (host_ack),
        .host_rdata     (host_rdata),
        .replica_i      (replica_i),
        .replica_q      (replica_q)
    );
`endif

    // =======================================================================
    // Results
    // =======================================================================
    int errors = 0;

    task automatic fail(string message);
        errors++;
        $display("FAIL: %s", message);
    endtask

    // =======================================================================
    // Chain lengths from the layout flow's report
    // =======================================================================
    // Each line of the file holds a chain number and its stitched length.
    int reported [Chains];

    initial begin : read_report
        string path;
        int    file;
        int    chain;
        int    length;
        foreach (reported[c])
            reported[c] = -1;
        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "no chain report given (+chains=FILE)");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "chain report %s cannot be read", path);
        while ($fscanf(file, "%d %d\n", chain, length) == 2)
            if (chain >= 0 && chain < Chains)
                reported[chain] = length;
        $fclose(file);
    end

    // =======================================================================
    // Macro contents
    // =======================================================================
    // Every macro model gets a probe by bind (below), which preloads its
    // words at time 1 ns and compares them when check_macros is raised.
    int   macros      = 0;
    int   checked     = 0;
    int   mismatches  = 0;
    int   clock_edges = 0;
    event check_macros;

    // =======================================================================
    // Shift
    // =======================================================================
    // scan_in changes 10 ns after the rising edge and scan_out is sampled
    // 5 ns before the next one, so a chain of length L returns the bit
    // driven in cycle k in the sample of cycle k + L.
    bit history [Chains][TotalCycles];
    int length  [Chains];
    int unknown [Chains];
    int wrong   [Chains];

    initial begin : shift
        int seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        foreach (length[c]) begin
            length[c]  = -1;
            unknown[c] = 0;
            wrong[c]   = 0;
        end

        for (int cycle = 0; cycle < TotalCycles; cycle++) begin
            @(posedge clk);
            #10;
            for (int c = 0; c < Chains; c++) begin
                // flush with zeros, one marker, then random bits
                if (cycle < FlushCycles)
                    history[c][cycle] = 1'b0;
                else if (cycle < FlushCycles + MarkerWindow)
                    history[c][cycle] = (cycle == FlushCycles);
                else
                    history[c][cycle] = 1'($urandom);
                scan_in[c] = history[c][cycle];
            end

            #(Period - 15);
            for (int c = 0; c < Chains; c++) begin
                if (cycle < FlushCycles)
                    continue;
                if ($isunknown(scan_out[c])) begin
                    if (unknown[c] == 0)
                        fail($sformatf("chain %0d: scan_out unknown in cycle %0d, after the flush", c, cycle));
                    unknown[c]++;
                    continue;
                end
                if (length[c] < 0 && cycle < FlushCycles + MarkerWindow && scan_out[c])
                    length[c] = cycle - FlushCycles;
                if (length[c] >= 0 && scan_out[c] !== history[c][cycle - length[c]]) begin
                    if (wrong[c] < 2)
                        $display("chain %0d: cycle %0d returned %b, driven %0d cycles earlier as %b",
                                 c, cycle, scan_out[c], length[c], history[c][cycle - length[c]]);
                    wrong[c]++;
                end
            end
        end

        // chain lengths
        $display("chain  measured  reported  unknown  wrong");
        for (int c = 0; c < Chains; c++)
            $display("%5d  %8d  %8d  %7d  %5d", c, length[c], reported[c], unknown[c], wrong[c]);
        for (int c = 0; c < Chains; c++) begin
            if (length[c] < 0)
                fail($sformatf("chain %0d: marker not returned within %0d cycles", c, MarkerWindow));
            else if (length[c] > MaxLength)
                fail($sformatf("chain %0d: %0d flops, over %0d", c, length[c], MaxLength));
            if (length[c] != reported[c])
                fail($sformatf("chain %0d: measured %0d flops, reported %0d", c, length[c], reported[c]));
            if (wrong[c] != 0)
                fail($sformatf("chain %0d: %0d bits returned other than shifted in", c, wrong[c]));
        end

        // macros
        -> check_macros;
        #1;
        $display("macros %0d, checked %0d, words changed %0d, clock edges %0d", macros, checked, mismatches, clock_edges);
        if (macros != Macros || checked != macros)
            fail($sformatf("%0d macros found and %0d checked, %0d expected", macros, checked, Macros));
        if (mismatches != 0)
            fail($sformatf("%0d macro words changed during shift", mismatches));
        if (clock_edges != 0)
            fail($sformatf("%0d macro clock edges during shift", clock_edges));

        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL: %0d errors", errors);
            $error("scan shift check failed");
        end
        $finish;
    end

endmodule

// ---------------------------------------------------------------------------
// Probe in every two-port macro model
// ---------------------------------------------------------------------------
module scan_macro_probe;

    localparam int Words = 256;

    int index;
    int edges = 0;

    function automatic logic [31:0] word_pattern(int macro, int address);
        return {macro[7:0], address[7:0], ~address[7:0], macro[7:0] ^ 8'h5a};
    endfunction

    initial begin
        index = scan_shift_tb.macros++;
        #1;
        for (int address = 0; address < Words; address++)
            i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word_pattern(index, address);
    end

    // Any rising or unknown edge of either port clock counts, because the
    // model writes nothing on unknown controls and would hide such an edge.
    always @(posedge i_SRAM_2P_behavioral_bm_bist.A_CLK_MUX or posedge i_SRAM_2P_behavioral_bm_bist.B_CLK_MUX)
        edges++;

    always @(scan_shift_tb.check_macros) begin
        automatic int changed = 0;
        for (int address = 0; address < Words; address++)
            if (i_SRAM_2P_behavioral_bm_bist.mem_arr[address] !== word_pattern(index, address))
                changed++;
        if (changed != 0)
            $display("FAIL: %m: %0d of %0d words changed", changed, Words);
        if (edges != 0)
            $display("FAIL: %m: %0d clock edges during shift", edges);
        scan_shift_tb.mismatches += changed;
        scan_shift_tb.clock_edges += edges;
        scan_shift_tb.checked++;
    end

endmodule

bind SRAM_2P_behavioral_bm_bist scan_macro_probe u_scan_probe ();
