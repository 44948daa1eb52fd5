Release 2.3, as a patch on the sources of release 2.2. The commit crossing copies the shadow set as soon as the
core can take no set, so a register reset commits exactly the defaults whatever state the handshake is in, and a
COMMIT written after a take copies the set that it commits. The merge raises the dropped-line flag when it closes or
retires a frame quietly, which it does only for frames that lost lines.
Apply with patch -p1 after eco/release_2_2.patch; make does so in build/release_2_3/src.

diff -ruN a/rtl/spine_config_cdc.sv b/rtl/spine_config_cdc.sv
--- a/rtl/spine_config_cdc.sv
+++ b/rtl/spine_config_cdc.sv
@@ -24,6 +24,7 @@
   logic             acknowledge_seen;
   logic             valid_seen;
   logic             idle;
+  logic             settled;
   logic             load;
 
   logic             request_seen;
@@ -32,8 +33,13 @@
   logic             core_running;
 
   // Follow the handshake
+  // The core can take a set only while a request is out that it has not answered. Otherwise the holding
+  // register may change, so a wanted set is copied at the first such edge: the edge after a COMMIT, or the
+  // first edge after a register reset is released, before any write can land. The request itself waits
+  // until the handshake is idle.
   assign idle = !request && !acknowledge_seen;
-  assign load = idle && wanted;
+  assign settled = !request || acknowledge_seen;
+  assign load = settled && wanted;
 
   // Commit the defaults after a register reset
   always_ff @(posedge clk_reg) begin
@@ -45,7 +51,7 @@
   end
 
   // Copy the shadow set
-  // The holding register changes only while the handshake is idle, so the
+  // The holding register changes only while the core takes no set, so the
   // core never samples it in motion, and a reset leaves it alone.
   always_ff @(posedge clk_reg) begin
     if (load) begin
@@ -57,21 +63,23 @@
   always_ff @(posedge clk_reg) begin
     if (!reg_rst_n) begin
       request <= 1'b0;
-    end else if (idle && (wanted || !valid_seen)) begin
+    end else if (idle && (wanted || committing || !valid_seen)) begin
       request <= 1'b1;
     end else if (acknowledge_seen) begin
       request <= 1'b0;
     end
   end
 
-  // Mark a commit in flight
+  // Mark a commit from its copy until the core has taken it
   // A resend is not marked, so a commit written during one is still taken.
+  // The acknowledge of an earlier set does not end a commit copied before
+  // that set's handshake is idle, as only a request that is out can be taken.
   always_ff @(posedge clk_reg) begin
     if (!reg_rst_n) begin
       committing <= 1'b0;
     end else if (load) begin
       committing <= 1'b1;
-    end else if (acknowledge_seen) begin
+    end else if (request && acknowledge_seen) begin
       committing <= 1'b0;
     end
   end
diff -ruN a/rtl/spine_merge.sv b/rtl/spine_merge.sv
--- a/rtl/spine_merge.sv
+++ b/rtl/spine_merge.sv
@@ -131,6 +131,7 @@
   logic [63:0]     word;
   logic            gap_at_open;
   logic            tail_missing;
+  logic            retire_quiet;
   logic [1:0]      frames_active;
   logic [1:0]      open_distance;
   logic            open_retired;
@@ -426,8 +427,14 @@
   // Report truncation and dropped lines
   // A line is missing when the line numbers skip, when a frame opens past
   // line 0 or past a whole frame, or when a frame closes without its last line.
-  assign gap_at_open = (!open || frame != open_frame) && (line != '0 || frame != last_frame + 2'd1);
+  // A later report shows the first three. A frame that the quiet merge closes
+  // lost its last lines, and one that it retires with no report lost them all:
+  // an idle merge retires only frames whose last report never came. A whole
+  // frame skipped counts at the open only if it was not retired so already.
+  assign gap_at_open = (!open || frame != open_frame)
+                       && (line != '0 || frame != last_frame + 2'd1 && frame != retired_count + 2'd1);
   assign tail_missing = open && frame != open_frame;
+  assign retire_quiet = quiet == QUIET && retired_count != ended_count;
 
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
@@ -438,7 +445,8 @@
         truncated[slice] <= state == DECIDE && first[slice] != NO_TRUNCATION;
       end
       line_dropped <= state == DECIDE && (gap_at_open || tail_missing
-                      || (open && frame == open_frame && line != expected_line));
+                      || (open && frame == open_frame && line != expected_line))
+                      || state == WAIT && !capture && close_quiet || retire_quiet;
     end
   end
 
