--- a/rtl/regfile_128x64.sv
+++ b/rtl/regfile_128x64.sv
@@ -9,12 +9,31 @@
   input  logic [63:0] write_mask
 );
 
+  // each port sees a clock edge only in a cycle in which it is enabled. The test
+  // enables are held low, because the macro holds no scan state.
+  logic read_clk;
+  logic write_clk;
+
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (1'b0),
+    .gated_clk   (read_clk)
+  );
+
+  clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (1'b0),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -7,8 +7,19 @@
   output logic [127:0] read_data
 );
 
+  // the macro sees a clock edge only in a cycle with an access. The test enable is
+  // held low, because the macro holds no scan state and shift needs no edge at it.
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -7,8 +7,19 @@
   output logic [31:0] read_data
 );
 
+  // the macro sees a clock edge only in a cycle with an access. The test enable is
+  // held low, because the macro holds no scan state and shift needs no edge at it.
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -7,8 +7,19 @@
   output logic [63:0] read_data
 );
 
+  // the macro sees a clock edge only in a cycle with an access. The test enable is
+  // held low, because the macro holds no scan state and shift needs no edge at it.
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
