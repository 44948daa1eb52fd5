Release 2.1 of the slice, as a patch on the sources of release 1.3. It changes the running length sum alone.
Apply with patch -p1 after eco/release_1_3.patch; make does so in build/release_2_1/src.

Release 2.0's power breakdown of the slice on the workload (the slice's sign-off power run, grouped by
scripts/power_breakdown.py) gives these lines, in mW:

  unit            cells  internal  switching  leakage   added    total  share %
  u_ratesum        3525    2.0835     0.1710   0.0016  0.0000   2.2561     17.6
  clock tree        377    0.5371     0.9635   0.0018  0.0000   1.5023     11.7
  total           14115    5.5929     1.9046   0.5257  4.8000  12.8232    100.0

The unit shifted all 1,536 flops of its length history at every valid pixel to read the oldest entry. It now
writes one entry a pixel at a write position and reads the entry there before the write, behind two levels of
clock gates (16 banks of 16 entries), with a read tree whose slowest select bit is at the leaves. rc_sum, rc_valid
and rc_tag are unchanged cycle for cycle (doc/plan.rst, Release 2.1 running length sum).

diff -ruN a/rtl/slice_ratesum.sv b/rtl/slice_ratesum.sv
--- a/rtl/slice_ratesum.sv
+++ b/rtl/slice_ratesum.sv
@@ -1,7 +1,7 @@
 // Slice running length sum
 
 module slice_ratesum #(
-  parameter int GROUPS = 16
+  parameter int BANKS = 16
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -15,45 +15,79 @@
 );
 
   localparam int DEPTH = 256;
-  localparam int GROUP_DEPTH = DEPTH / GROUPS;
-
-  logic [5:0]  history [DEPTH];
-  logic [GROUPS-1:0] group_clk;
+  localparam int POSITION_BITS = $clog2(DEPTH);
+  localparam int BANK_BITS = $clog2(BANKS);
+  localparam int BANK_DEPTH = DEPTH / BANKS;
+
+  logic [POSITION_BITS-1:0] position;
+  logic [BANKS-1:0]      bank_select;
+  logic [BANK_DEPTH-1:0] entry_select;
+  logic [5:0]  entry [DEPTH];
+  logic [5:0]  choice [DEPTH];
+  logic [5:0]  oldest;
   logic        window_full;
   logic [5:0]  leaving;
   logic [13:0] base;
 
-  // Shift the last 256 lengths
-  for (genvar group = 0; group < GROUPS; group++) begin : g_group
-    logic [5:0] stage [GROUP_DEPTH];
+  // Decode the write position
+  // The low bits name the bank and the high bits the entry in it, so that each bank is one subtree of the read.
+  always_comb begin
+    bank_select = '0;
+    bank_select[position[BANK_BITS-1:0]] = 1'b1;
+    entry_select = '0;
+    entry_select[position[POSITION_BITS-1:BANK_BITS]] = 1'b1;
+  end
+
+  // Write each length into its own entry
+  // Only the bank being written sees its clock and the length, and only one entry gate in it opens.
+  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
+    logic       bank_clk;
+    logic [5:0] bank_data;
 
     clock_gate u_gate (
       .clk(clk),
-      .enable(s4_valid),
+      .enable(s4_valid && bank_select[bank]),
       .test_enable(scan_mode),
-      .gated_clk(group_clk[group])
+      .gated_clk(bank_clk)
     );
 
-    always_ff @(posedge group_clk[group]) begin
-      if (group == 0) begin
-        stage[0] <= s4_length;
-      end else begin
-        stage[0] <= history[group * GROUP_DEPTH - 1];
-      end
-      for (int i = 1; i < GROUP_DEPTH; i++) begin
-        stage[i] <= stage[i - 1];
+    assign bank_data = s4_length & {6{bank_select[bank]}};
+
+    for (genvar index = 0; index < BANK_DEPTH; index++) begin : g_entry
+      logic       entry_clk;
+      logic [5:0] value;
+
+      clock_gate u_gate (
+        .clk(bank_clk),
+        .enable(entry_select[index]),
+        .test_enable(scan_mode),
+        .gated_clk(entry_clk)
+      );
+
+      always_ff @(posedge entry_clk) begin
+        value <= bank_data;
       end
+
+      assign entry[index * BANKS + bank] = value;
     end
+  end
 
-    for (genvar i = 0; i < GROUP_DEPTH; i++) begin : g_stage
-      assign history[group * GROUP_DEPTH + i] = stage[i];
+  // Read the entry at the write position
+  // The highest position bit chooses first, so the bit that changes at every pixel switches only the last choice.
+  always_comb begin
+    choice = entry;
+    for (int level = POSITION_BITS - 1; level >= 0; level--) begin
+      for (int index = 0; index < (1 << level); index++) begin
+        choice[index] = position[level] ? choice[index + (1 << level)] : choice[index];
+      end
     end
+    oldest = choice[0];
   end
 
   // Drop the length 256 pixels back
-  // Lengths from before the frame start count as zero, so the history is not
+  // Lengths from before the frame start count as zero, so the entries are not
   // cleared. The oldest entry counts only once pixel 256 of the frame has come.
-  assign leaving = window_full ? history[DEPTH - 1] : 6'd0;
+  assign leaving = window_full ? oldest : 6'd0;
   assign base = rc_sum - {8'd0, leaving};
 
   always_ff @(posedge clk) begin
@@ -62,9 +96,11 @@
       rc_sum <= 14'd0;
       rc_tag <= 12'd0;
       window_full <= 1'b0;
+      position <= '0;
     end else begin
       rc_valid <= s4_valid;
       if (s4_valid) begin
+        position <= position + 1'b1;
         if (s4_frame_start) begin
           rc_sum <= {8'd0, s4_length};
           rc_tag <= 12'd0;
