Release 1.3 of the slice, as a patch on the sources of release 1.2. It changes RTL alone.
Apply with patch -p1 after eco/release_1_2.patch; make does so in build/release_1_3/src.

diff -ruN a/rtl/csitx_slice.sv b/rtl/csitx_slice.sv
--- a/rtl/csitx_slice.sv
+++ b/rtl/csitx_slice.sv
@@ -165,6 +165,7 @@
   // Line-buffer SRAMs
   sram_256x64 u_linebuf0 (
     .clk(clk_core),
+    .test_enable(scan_mode),
     .ce(bank_enable[0]),
     .we(bank_write[0]),
     .addr(bank_address[0]),
@@ -174,6 +175,7 @@
 
   sram_256x64 u_linebuf1 (
     .clk(clk_core),
+    .test_enable(scan_mode),
     .ce(bank_enable[1]),
     .we(bank_write[1]),
     .addr(bank_address[1]),
@@ -183,6 +185,7 @@
 
   sram_256x64 u_linebuf2 (
     .clk(clk_core),
+    .test_enable(scan_mode),
     .ce(bank_enable[2]),
     .we(bank_write[2]),
     .addr(bank_address[2]),
@@ -345,6 +348,7 @@
   // Its held read data is the output register for seg_data.
   sram_256x64 u_fifo (
     .clk(clk_core),
+    .test_enable(scan_mode),
     .ce(fifo_enable),
     .we(fifo_write),
     .addr(fifo_address),
diff -ruN a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -2,6 +2,7 @@
 
 module sram_256x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -10,14 +11,24 @@
 );
 
   logic [63:0] macro_rdata;
+  logic        macro_clk;
   logic        read_done;
 
+  // Clock the macro only in cycles that select it
+  // The macro draws its clock energy at every edge, selected or not.
+  clock_gate u_gate (
+    .clk(clk),
+    .enable(ce),
+    .test_enable(test_enable),
+    .gated_clk(macro_clk)
+  );
+
   fakeram_256x64 u_macro (
     .rd_out(macro_rdata),
     .addr_in(addr),
     .we_in(we),
     .wd_in(wdata),
-    .clk(clk),
+    .clk(macro_clk),
     .ce_in(ce)
   );
 
