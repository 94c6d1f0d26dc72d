--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -137,7 +137,7 @@
         self.sequence = Sequence(seed)
         self.config = []
         self.post = []
-        self.code_delay = 12
+        self.code_delay = 8
         self.tx_enable = 0
         self.frame_length = 0
         self.seeds = [list(seeds) for seeds in model.RESET_SEEDS]
@@ -463,7 +463,7 @@
     for address in (model.ADDR_CONTROL, model.ADDR_TX_ENABLE, model.ADDR_FRAME_LENGTH, model.ADDR_STATUS,
                     model.ADDR_BIST_STATUS, model.ADDR_BIST_CYCLES, model.ADDR_TAP_ADDR):
         case.read(address, 0)
-    case.read(model.ADDR_CODE_DELAY, 12)
+    case.read(model.ADDR_CODE_DELAY, 8)
     read_reset_seeds(case)
     for address in (0x005, 0x00E, 0x020, 0x7FF, 0xFFF):
         case.read(address, 0)
--- a/model/tlc_model.py
+++ b/model/tlc_model.py
@@ -25,7 +25,7 @@
 SAMPLE_MAX    = 2047
 
 BIST_LENGTH = 5146
-ID_VALUE    = 0x544C4302
+ID_VALUE    = 0x544C4303
 
 # register addresses
 ADDR_ID           = 0x000
@@ -282,7 +282,7 @@
 
     def reset_registers(self):
         self.control = 0
-        self.code_delay = 12
+        self.code_delay = 8
         self.tx_enable = 0
         self.frame_length = 0
         self.status = 0
--- a/rtl/tlc_reg_file.v
+++ b/rtl/tlc_reg_file.v
@@ -64,7 +64,7 @@
     wire [7:0] revision;
 
     tlc_revision #(
-        .REVISION (8'h02)
+        .REVISION (8'h03)
     ) u_revision (
         .revision (revision)
     );
@@ -195,7 +195,7 @@
         if (!rst_n) begin
             adapt        <= 1'b0;
             mu_shift     <= 4'd0;
-            code_delay   <= 8'd12;
+            code_delay   <= 8'd8;
             tx_enable    <= 4'd0;
             frame_length <= 16'd0;
             tap_addr     <= 12'd0;
--- a/tb/tlc_tb.sv
+++ b/tb/tlc_tb.sv
@@ -795,7 +795,7 @@
 
     function automatic logic [31:0] rw_reset(input int index);
         case (index)
-            1:       return 32'd12;
+            1:       return 32'd8;
             0, 2, 3, 4: return 32'd0;
             default: return RESET_SEEDS[index - 5];
         endcase
--- a/tb/tlc_tb_reg.svh
+++ b/tb/tlc_tb_reg.svh
@@ -19,7 +19,7 @@
 localparam logic [11:0] REG_SEED_BASE    = 12'h010;
 
 localparam logic [23:0] ID_PREFIX        = 24'h544C43;
-localparam logic [7:0]  ID_REVISION      = 8'h02;
+localparam logic [7:0]  ID_REVISION      = 8'h03;
 localparam int          REG_TIMEOUT      = 400;
 
 // reset values of SEED_A<t>, SEED_B<t>, SEED_C<t>, SEED_S<t>, by address
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -375,8 +375,8 @@
     # fails with BIST_LENGTH = 5160
     def test_reset_values_and_bist(self):
         canceller = Canceller()
-        self.assertEqual(canceller.read_register(model.ADDR_ID), 0x544C4302)
-        self.assertEqual(canceller.read_register(model.ADDR_CODE_DELAY), 12)
+        self.assertEqual(canceller.read_register(model.ADDR_ID), 0x544C4303)
+        self.assertEqual(canceller.read_register(model.ADDR_CODE_DELAY), 8)
         self.assertEqual(canceller.read_register(model.ADDR_SEED_BASE + 4 * 3 + 2), 0x2664BD93)
         self.assertEqual(canceller.read_register(model.ADDR_BIST_STATUS), 0)
         write_tap(canceller, 2, 1, 15, 15, 0xDEADBEEF)
