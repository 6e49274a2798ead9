ECO 1, RTL: interleave mode 3 sends 16 consecutive words to one slice.
Applied with patch -p1 to a copy of the released tree under build/eco/tree (make eco-tree).
Only the spine's port file changes; no file that the slice reads is touched.

--- a/rtl/spm_port_in.sv
+++ b/rtl/spm_port_in.sv
@@ -41,6 +41,7 @@
   logic                operand_head;
   logic                unused_operand_empty;
   logic [ADDR_W-1:0]   head_addr;
+  logic [LOCAL_ADDR_W-1:0] request_local;
   logic                seq_captured;
   logic                seq_seen;
   logic [SEQ_W-1:0]    seq_value;
@@ -72,9 +73,12 @@
   assign request_valid = request_head && !hold;
 
   // Slice and local address by mode
+  // Mode 3 sends 16 consecutive words to one slice: slice addr[5:4], local
+  // address {addr[11:6], addr[3:0]}. Modes 0 to 2 keep the package's mapping.
   assign head_addr = head_token[PREQ_ADDR_LSB +: ADDR_W];
-  assign request_slice = addr_slice(mode, head_addr);
-  assign request_token = {head_token[QUEUED_W-1], head_token[PREQ_TAG_LSB +: TAG_W], addr_local(mode, head_addr), head_token[DATA_W-1:0]};
+  assign request_slice = (mode == 2'd3) ? head_addr[5:4] : addr_slice(mode, head_addr);
+  assign request_local = (mode == 2'd3) ? {head_addr[11:6], head_addr[3:0]} : addr_local(mode, head_addr);
+  assign request_token = {head_token[QUEUED_W-1], head_token[PREQ_TAG_LSB +: TAG_W], request_local, head_token[DATA_W-1:0]};
 
   // Operand queue
   spm_ingress_queue #(
