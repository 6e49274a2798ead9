ECO 2, RTL: the interleave mode that the core applies, readable at STATUS [7:6].
Applied after 0002-mode3-tests.patch by make eco-tree ECO_LEVEL=2. The core keeps a one-hot copy of
its mode, each bit crosses through its own synchronizer, and the ring side takes a sample only
when exactly one bit is set.

--- a/rtl/spm_column.sv
+++ b/rtl/spm_column.sv
@@ -114,6 +114,7 @@
   logic                        commit_pending;
   logic [1:0]                  mode;
   logic                        configured;
+  logic [3:0]                  mode_hot_n;
   logic [NUM_SLICES-1:0]       slice_clear;
   logic                        ring_req;
   logic                        ring_ack;
@@ -422,7 +423,8 @@
     .pending(commit_pending),
     .mode(mode),
     .configured(configured),
-    .slice_clear(slice_clear)
+    .slice_clear(slice_clear),
+    .mode_hot_n(mode_hot_n)
   );
 
   // Busy flag for the ring, from a register so that it crosses cleanly
@@ -451,7 +453,8 @@
     .dup_tag(dup_tag),
     .tag_mismatch(tag_mismatch),
     .busy(status_busy),
-    .configured(configured)
+    .configured(configured),
+    .mode_hot_n(mode_hot_n)
   );
 
 endmodule
--- a/rtl/spm_config.sv
+++ b/rtl/spm_config.sv
@@ -19,7 +19,8 @@
   output logic                  pending,
   output logic [1:0]            mode,
   output logic                  configured,
-  output logic [NUM_SLICES-1:0] slice_clear
+  output logic [NUM_SLICES-1:0] slice_clear,
+  output logic [3:0]            mode_hot_n
 );
 
   // Idle cycles needed before a commit. A slice's busy flag may lag the arrival
@@ -106,4 +107,11 @@
     end
   end
 
+  // Applied mode for the ring side
+  // One bit per mode, low for the mode applied. It follows the mode a cycle
+  // later and has no reset: it is known from the cycle after the mode's reset.
+  always_ff @(posedge clk) begin
+    mode_hot_n <= ~(4'b0001 << mode);
+  end
+
 endmodule
--- a/rtl/spm_ring_node.sv
+++ b/rtl/spm_ring_node.sv
@@ -22,7 +22,8 @@
   input  logic [3:0] dup_tag,
   input  logic [3:0] tag_mismatch,
   input  logic       busy,
-  input  logic       configured
+  input  logic       configured,
+  input  logic [3:0] mode_hot_n
 );
 
   localparam logic [2:0] ADDR_MODE = 3'd0;
@@ -51,6 +52,9 @@
   logic        idle;
   logic        commit;
   logic        recommit;
+  logic [3:0]  mode_hot_seen;
+  logic        mode_hot_valid;
+  logic [1:0]  applied_mode;
 
   // Synchronizers
   spm_sync u_ack_sync (
@@ -69,6 +73,27 @@
     );
   end
 
+  // Applied mode
+  // Each bit of the core's one-hot copy has its own synchronizer. A sample
+  // taken while the core changes mode can mix bits of the two modes, and then
+  // has no bit or two bits set: only a sample with one bit set is taken.
+  for (genvar m = 0; m < 4; m++) begin : g_mode
+    spm_sync u_sync (
+      .clk(ring_clk),
+      .data_in(!mode_hot_n[m]),
+      .data_out(mode_hot_seen[m])
+    );
+  end
+
+  assign mode_hot_valid = (mode_hot_seen != 4'd0) && ((mode_hot_seen & (mode_hot_seen - 4'd1)) == 4'd0);
+
+  // No reset, so that a ring reset leaves the core's mode readable
+  always_ff @(posedge ring_clk) begin
+    if (mode_hot_valid) begin
+      applied_mode <= {mode_hot_seen[3] || mode_hot_seen[2], mode_hot_seen[3] || mode_hot_seen[1]};
+    end
+  end
+
   // Reset hold
   // The node stays in reset after ring_rst_n until the core's ack is seen
   // low, so a new commit never starts on top of one the core still answers.
@@ -107,7 +132,7 @@
     case (target_addr)
       ADDR_MODE: read_value = {mode_written, 5'd0, staging_mode};
       ADDR_CLEAR: read_value = {7'd0, staging_clear || shadow_clear};
-      ADDR_STATUS: read_value = {2'd0, status_seen[13:12], status_seen[3:0]};
+      ADDR_STATUS: read_value = {applied_mode, status_seen[13:12], status_seen[3:0]};
       ADDR_TAGS: read_value = {status_seen[11:8], status_seen[7:4]};
       default: read_value = '0;
     endcase
