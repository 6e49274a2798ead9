ECO 2, deliberate test bug: the applied mode crosses as a plain two-bit code with no filter, and its
high bit reaches the ring side one core cycle after the low bit, the skew that the real crossing
allows. A sample taken between the two bits shows a mode that the core never held. It applies with
patch -p1 to the built tree build/g900s/eco2/tree.

--- a/rtl/spm_config.sv
+++ b/rtl/spm_config.sv
@@ -107,11 +107,13 @@
     end
   end
 
-  // Applied mode for the ring side
-  // One bit per mode, low for the mode applied. It follows the mode a cycle
-  // later and has no reset: it is known from the cycle after the mode's reset.
+  // Applied mode for the ring side, as a plain two-bit code whose high bit
+  // reaches the ring side a core cycle after the low bit
+  logic mode_high_late;
+
   always_ff @(posedge clk) begin
-    mode_hot_n <= ~(4'b0001 << mode);
+    mode_high_late <= mode[1];
+    mode_hot_n <= {2'b00, mode_high_late, mode[0]};
   end
 
 endmodule
--- a/rtl/spm_ring_node.sv
+++ b/rtl/spm_ring_node.sv
@@ -80,7 +80,7 @@
   for (genvar m = 0; m < 4; m++) begin : g_mode
     spm_sync u_sync (
       .clk(ring_clk),
-      .data_in(!mode_hot_n[m]),
+      .data_in(mode_hot_n[m]),
       .data_out(mode_hot_seen[m])
     );
   end
@@ -89,9 +89,7 @@
 
   // No reset, so that a ring reset leaves the core's mode readable
   always_ff @(posedge ring_clk) begin
-    if (mode_hot_valid) begin
-      applied_mode <= {mode_hot_seen[3] || mode_hot_seen[2], mode_hot_seen[3] || mode_hot_seen[1]};
-    end
+    applied_mode <= mode_hot_seen[1:0];
   end
 
   // Reset hold
