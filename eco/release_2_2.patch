Release 2.2, as a patch on the sources of release 2.1. It builds the reset synchronizer's test bypass from kit
cells, so that no layout of the top needs the floorplan's rebuild of that gate.
Apply with patch -p1 after eco/release_2_1.patch; make does so in build/release_2_2/src.

--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -30,6 +30,23 @@
   );
 
   // Bypass in test mode
-  assign rst_n = scan_mode ? rst_n_async : stage2_n;
+  // The multiplexer is built from kit cells, as an AO22 that ANDs each input with its own select. Synthesis can
+  // otherwise add the consensus term (rst_n_async AND stage2_n), which the crossing checks follow as a path from
+  // the raw reset. With scan_mode at 0, A1 holds the AO22's first product at 0 whatever rst_n_async does, and
+  // the output follows stage2_n alone.
+  logic functional;
+
+  INVx1_ASAP7_75t_R u_select (
+    .Y(functional),
+    .A(scan_mode)
+  );
+
+  AO22x2_ASAP7_75t_R u_bypass (
+    .Y(rst_n),
+    .A1(scan_mode),
+    .A2(rst_n_async),
+    .B1(functional),
+    .B2(stage2_n)
+  );
 
 endmodule
