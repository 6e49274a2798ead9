ECO 2, tests: the reference model, bench and case files for the applied mode at STATUS [7:6].
Applied after 0003-mode-readout-rtl.patch by make eco-tree. The model's STATUS read gains the mode,
with seven self-test checks, and leaves the case files as they are. The bench gains a monitor that
holds every STATUS read to a mode the core held in the 6 ring cycles before it, and reads STATUS
after every commit until it shows the applied mode. +test=ring changes modes behind held commits
at every core cycle of a ring period and reaches two commits in one ring cycle, +test=reset_core
holds core resets longer than the bound, +test=mode3 switches 1 to 2 and 2 to 1 too, and the reset
runs expect the mode after each reset. The column's four-state reset copy reads STATUS from the
first read after power-on and after each reset.

--- a/model/spm_model.py
+++ b/model/spm_model.py
@@ -140,8 +140,9 @@
             # Commits are acknowledged at once here, so no clear is ever left waiting.
             return 0
         if addr == REG_STATUS:
+            # Commits apply at once here, so [7:6] show the applied mode without delay.
             seq = sum(bit << port for port, bit in enumerate(self.seq_error))
-            return seq | (self.configured << 5)
+            return seq | (self.configured << 5) | (self.mode << 6)
         if addr == REG_TAGS:
             dup = sum(bit << s for s, bit in enumerate(self.table.dup))
             mismatch = sum(bit << s for s, bit in enumerate(self.table.mismatch))
@@ -563,6 +564,24 @@
     expect("first after reset", column.ring_read(REG_STATUS) & 0xF, 0)
     checks += 5
 
+    # Applied mode at STATUS [7:6]
+    column = Column()
+    expect("mode after power-on", column.ring_read(REG_STATUS) >> 6, 0)
+    column.ring_write(REG_MODE, 3)
+    expect("mode 3 applied", column.ring_read(REG_STATUS) >> 6, 3)
+    column.ring_write(REG_CLEAR, 1)
+    expect("clear keeps the mode", column.ring_read(REG_STATUS) >> 6, 3)
+    column.core_reset()
+    expect("mode back after core reset", column.ring_read(REG_STATUS) >> 6, 3)
+    column.ring_reset()
+    expect("core keeps mode over ring reset", column.ring_read(REG_STATUS) >> 6, 3)
+    column.ring_write(REG_MODE, 1)
+    column.ring_write(REG_MODE, 2)
+    expect("later of two writes", column.ring_read(REG_STATUS) >> 6, 2)
+    column.both_resets()
+    expect("mode after both resets", column.ring_read(REG_STATUS) >> 6, 0)
+    checks += 7
+
     # Tag rules
     column = Column()
     tag = make_tag(2, 1, 9, 0)
--- a/tb/reset4/README.rst
+++ b/tb/reset4/README.rst
@@ -37,11 +37,15 @@
      - 300 cycles
    * - Transfers
      - 4 stores, 4 loads of the same words and their operands, results sent back in
-     - per port 2 stores, 2 loads of the same words and their operands, one STATUS read on
-       the ring
+     - per port 2 stores, 2 loads of the same words and their operands, STATUS reads on the
+       ring from the first one the node can answer
+   * - Mode and resets
+     - none
+     - MODE written to 3, then a core reset of 100 cycles, a ring reset of 4 ``ring_clk``
+       cycles and both resets together, with STATUS reads during and after each
    * - Run length
      - 516 cycles
-     - 632 cycles
+     - 1287 cycles at the 900 MHz grade
 
 Checks
 ------
@@ -70,8 +74,32 @@
 
 Token buses are payload and may be X while their valid is 0. After the
 transfers the bench also requires every expected pair to have left with the
-stored data and operand value, and at the column the STATUS read to show the
-configured bit, so that the transfers really took place.
+stored data and operand value, and at the column the STATUS read after the
+idle run to show the configured bit, so that the transfers really took place.
+
+Every STATUS read of the column must be known, and its applied mode (bits 7
+and 6) must be one that the core held. A read dated 7 ring cycles or more
+after the core changed its mode, one cycle for the change and 6 for the
+specification's bound, must show the new mode.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Reads
+     - Applied mode
+   * - first read after power-on, read after the idle run
+     - 0
+   * - after the write of 3
+     - 0 or 3, then 3
+   * - during the core reset
+     - 3 or 0, then 0
+   * - after the core reset
+     - 0 or 3, then 3 once the ring side's commit has been applied, within the 8
+       ring cycles in which the first port credit is due
+   * - after the ring reset
+     - 3 in every read
+   * - after both resets
+     - 3 or 0, then 0
 
 Each offending output is printed with its cycle, and the last line is
 ``RESET4 PASS`` or ``RESET4 FAIL`` with the names of the offending outputs.
@@ -92,6 +120,7 @@
 
 - A random start state and a reset in the middle of traffic. The top
   testbench covers the resets alone and together.
-- A reset of one domain while the other runs.
+- A reset of one domain while the other runs, except for the column's resets
+  after the transfers, which run with the ports and the ring idle.
 - Timing. The cells switch without delay.
 - Internal registers that never reach an output within the run.
--- a/tb/reset4/reset4_column_tb.sv
+++ b/tb/reset4/reset4_column_tb.sv
@@ -219,36 +219,154 @@
   endtask
 
   // Ring side
-  // One read of STATUS, whose data flit must come back with the configured
-  // bit set.
-  int flits_out = 0;
+  // STATUS reads, each a header and a data flit, whose data flit comes back
+  // with the register's value a ring cycle later. The read after the idle run
+  // must show the configured bit. The applied mode at [7:6] must be known in
+  // every read, and a read dated 7 ring cycles or more after a change of the
+  // core's mode (one cycle for the change, 6 for the bound) must show it. The
+  // commit after a core reset is applied within the 8 ring cycles in which
+  // the first port credit is due.
+  localparam int BOUND = 7;
+  localparam int GRANT_RING_CYCLES = 8;
+  localparam int CORE_HOLD_CYCLES = 100;
+  localparam int READ_TRIES = 12;
+
+  int reads = 0;
+  int read_cycle = 0;
   logic [7:0] status_read = 'x;
+  bit traffic_done = 1'b0;
+  bit ring_done = 1'b0;
 
   always @(posedge ring_clk) ring_cycle++;
 
   task automatic ring_cycle_step(logic valid, logic [7:0] data);
     @(posedge ring_clk);
     #(DRIVE_NS);
-    if (ring_out_valid === 1'b1) begin
-      flits_out++;
-      if (flits_out == 2) status_read = ring_out_data;
-    end
     ring_in_valid = valid;
     ring_in_data = valid ? data : 'x;
   endtask
 
-  // Ring reset, then ring traffic
+  task automatic read_status(output logic [7:0] value);
+    ring_cycle_step(1'b1, {1'b0, 4'd0, 3'd2});
+    ring_cycle_step(1'b1, 8'h00);
+    read_cycle = ring_cycle;
+    ring_cycle_step(1'b0, 8'h00);
+    value = ring_out_data;
+    reads++;
+    if (ring_out_valid !== 1'b1) begin
+      fault("ring_out_valid", ring_out_valid, "not 1 for the data flit of a STATUS read");
+    end
+    known("STATUS read", value);
+  endtask
+
+  task automatic write_mode(int mode);
+    ring_cycle_step(1'b1, {1'b1, 4'd0, 3'd0});
+    ring_cycle_step(1'b1, 8'(mode));
+    ring_cycle_step(1'b0, 8'h00);
+  endtask
+
+  // A read of the applied mode dated `due` or later must show `mode`; earlier
+  // reads may show any of `allowed`.
+  task automatic check_mode(string step, logic [7:0] value, int mode, bit [3:0] allowed, int due);
+    if (!$isunknown(value[7:6]) && (read_cycle >= due ? value[7:6] != 2'(mode) : !allowed[value[7:6]])) begin
+      fault("STATUS [7:6]", value[7:6], $sformatf("%s, ring cycle %0d: mode %0d expected", step, read_cycle, mode));
+    end
+  endtask
+
+  // Reads until `mode` shows and for a bound after, each checked
+  task automatic expect_mode(string step, int mode, bit [3:0] allowed, int due);
+    logic [7:0] value;
+    for (int index = 0; index < READ_TRIES; index++) begin
+      read_status(value);
+      check_mode(step, value, mode, allowed, due);
+      if (read_cycle >= due) break;
+    end
+  endtask
+
+  task automatic core_reset_alone(int length);
+    @(posedge clk);
+    #(DRIVE_NS);
+    rst_n = 1'b0;
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    in_reset = 1'b1;
+    repeat (length - SETTLE_CYCLES) @(posedge clk);
+    #(DRIVE_NS);
+    rst_n = 1'b1;
+    in_reset = 1'b0;
+  endtask
+
+  task automatic ring_reset_alone(int length);
+    for (int index = 0; index < length; index++) begin
+      ring_cycle_step(1'b0, 8'h00);
+      ring_rst_n = 1'b0;
+      if (index == RING_SETTLE_CYCLES) ring_in_reset = 1'b1;
+    end
+    ring_cycle_step(1'b0, 8'h00);
+    ring_rst_n = 1'b1;
+    ring_in_reset = 1'b0;
+    repeat (3) ring_cycle_step(1'b0, 8'h00);
+  endtask
+
+  // Power-on, then mode 3, then each reset alone and both together
   initial begin
+    logic [7:0] value;
+    int start;
     for (int index = 0; index < RING_RESET_CYCLES; index++) begin
       if (index == RING_SETTLE_CYCLES) ring_checking = 1'b1;
       ring_cycle_step(1'b0, 8'h00);
     end
     ring_rst_n = 1'b1;
     ring_in_reset = 1'b0;
+
+    // The first header the node can take goes in the fourth ring cycle after the release.
+    repeat (2) ring_cycle_step(1'b0, 8'h00);
+    read_status(value);
+    check_mode("first read after power-on", value, 0, 4'b0001, 0);
     wait (cycle >= RESET_CYCLES + IDLE_CYCLES);
-    ring_cycle_step(1'b1, {1'b0, 4'd0, 3'd2});
-    ring_cycle_step(1'b1, 8'h00);
-    forever ring_cycle_step(1'b0, 8'h00);
+    read_status(status_read);
+    check_mode("read after the idle run", status_read, 0, 4'b0001, 0);
+    wait (traffic_done);
+
+    start = ring_cycle;
+    write_mode(3);
+    expect_mode("mode 3 written", 3, 4'b1001, start + BOUND);
+
+    // Core reset alone: mode 0 while it lasts, the written mode once the
+    // ring side has committed its shadow again
+    start = ring_cycle;
+    fork
+      core_reset_alone(CORE_HOLD_CYCLES);
+      begin
+        logic [7:0] during;
+        wait (rst_n === 1'b0);
+        while (rst_n !== 1'b1) begin
+          read_status(during);
+          check_mode("core reset", during, 0, 4'b1001, start + BOUND);
+        end
+      end
+    join
+    start = ring_cycle;
+    expect_mode("after the core reset", 3, 4'b1001, start + GRANT_RING_CYCLES + BOUND);
+
+    // Ring reset alone: the core keeps its mode and every read shows it.
+    ring_reset_alone(RING_RESET_CYCLES);
+    for (int index = 0; index < 3; index++) begin
+      read_status(value);
+      check_mode("after the ring reset", value, 3, 4'b1000, 0);
+    end
+
+    // Both resets, the core held until the ring reset has met its minimum
+    start = ring_cycle;
+    fork
+      core_reset_alone(RESET_CYCLES + 4 * 10);
+      ring_reset_alone(RING_RESET_CYCLES);
+    join
+    expect_mode("after both resets", 0, 4'b1001, start + BOUND);
+    for (int index = 0; index < 2; index++) begin
+      read_status(value);
+      check_mode("after both resets", value, 0, 4'b0001, 0);
+    end
+    ring_done = 1'b1;
   end
 
   // Core reset, idle run and port traffic
@@ -282,18 +400,22 @@
     for (int index = 0; index < TRAFFIC_CYCLES; index++) begin
       port_cycle();
     end
+    traffic_done = 1'b1;
+    while (!ring_done) begin
+      port_cycle();
+    end
 
     if (pairs_seen != PORTS * LOADS) begin
       fault("pN_pair_valid", pairs_seen, $sformatf("pairs left the column, %0d expected", PORTS * LOADS));
     end
-    if (flits_out != 2 || status_read[5] !== 1'b1) begin
-      fault("ring_out_data", status_read, $sformatf("STATUS read back after %0d flits, configured bit not 1",
-                                                   flits_out));
+    if (status_read[5] !== 1'b1) begin
+      fault("ring_out_data", status_read, "STATUS read after the idle run, configured bit not 1");
     end
     if (errors != 0) begin
       $error("RESET4 FAIL: %0d faults in %0d cycles on %s", errors, cycle, offenders());
     end else begin
-      $display("RESET4 PASS: %0d cycles, %0d pairs, STATUS %h", cycle, pairs_seen, status_read);
+      $display("RESET4 PASS: %0d cycles, %0d pairs, %0d STATUS reads, STATUS %h after the idle run", cycle,
+               pairs_seen, reads, status_read);
     end
     $finish;
   end
--- a/tb/spm_column_tb.sv
+++ b/tb/spm_column_tb.sv
@@ -40,10 +40,20 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
-  // The ring clock starts at an odd offset so that its edges never meet the core clock's.
+  // The ring clock starts at an odd offset so that its edges never meet the core clock's. A run may
+  // stretch one low phase by ring_shift_ns to move the ring clock against the core clock; a whole
+  // number of picoseconds keeps the edges apart.
+  real ring_shift_ns = 0.0;
+
   initial begin
     #3.3;
-    forever #5.0 ring_clk = ~ring_clk;
+    forever begin
+      #5.0 ring_clk = ~ring_clk;
+      if (!ring_clk && ring_shift_ns > 0.0) begin
+        #(ring_shift_ns);
+        ring_shift_ns = 0.0;
+      end
+    end
   end
 
   // Column ports
@@ -117,6 +127,7 @@
 
   `include "spm_column_tb_check.svh"
   `include "spm_column_tb_ring.svh"
+  `include "spm_column_tb_applied.svh"
   `include "spm_column_tb_runs.svh"
   `include "spm_column_tb_mode3.svh"
 
@@ -151,6 +162,7 @@
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
+    $display("%0d STATUS reads held to the modes the core applied", applied_reads);
     finish_run();
   end
 
--- /dev/null
+++ b/tb/spm_column_tb_applied.svh
@@ -0,0 +1,554 @@
+// Applied mode at STATUS [7:6]: monitor and runs
+
+  // Bound of the delay and coherence rules in ring cycles, and the quiet time after the last write
+  // or reset edge from which a STATUS read without busy tells that every commit has been applied.
+  // A write that waits for a handshake still under way is copied by the core within about 10 ring
+  // cycles, so the quiet time leaves a margin.
+  localparam int APPLIED_BOUND = 6;
+  localparam int APPLIED_QUIET = 14;
+
+  // Modes the core may hold, one bit per mode, from a time on
+  typedef struct {
+    realtime  at;
+    bit [3:0] modes;
+  } applied_step_t;
+
+  typedef struct {
+    int       ring_cycle;
+    bit [1:0] mode;
+    bit [3:0] allowed;
+  } applied_read_t;
+
+  applied_step_t applied_steps [$];
+  realtime       applied_edge [64];
+  int            applied_cycle = 0;
+  int            applied_event_cycle = 0;
+  bit [3:0]      applied_next = 4'b0000;
+  bit            applied_written = 1'b0;
+  int            applied_last_write = 0;
+  bit            applied_core_held = 1'b1;
+  int            applied_core_serial = 0;
+  int            applied_ring_serial = 0;
+
+  // What the reads have settled: the mode, and the ring cycle from which the core holds it
+  bit            applied_settled = 1'b0;
+  int            applied_settled_cycle = 0;
+  int            applied_mode = 0;
+  bit            applied_narrow = 1'b0;
+  int            applied_narrow_cycle = 0;
+  int            applied_last_read = -1;
+  bit            applied_log_on = 1'b0;
+  applied_read_t applied_log [$];
+  int            applied_reads = 0;
+
+  // Power-on: the first read the ring side can answer shows the reset mode.
+  initial
+    applied_steps.push_back('{at: 0.0, modes: 4'b0001});
+
+  function automatic bit [3:0] applied_now();
+    return applied_steps[applied_steps.size() - 1].modes;
+  endfunction
+
+  function automatic bit [3:0] applied_at(input realtime at);
+    bit [3:0] modes;
+    modes = applied_steps[0].modes;
+    foreach (applied_steps[i])
+      if (applied_steps[i].at <= at)
+        modes = applied_steps[i].modes;
+    return modes;
+  endfunction
+
+  // Every set that holds at some time in [from, upto)
+  function automatic bit [3:0] applied_window(input realtime from, input realtime upto);
+    bit [3:0] modes;
+    modes = '0;
+    foreach (applied_steps[i]) begin
+      bit ends_after;
+      ends_after = (i + 1 == applied_steps.size()) || applied_steps[i + 1].at > from;
+      if (applied_steps[i].at < upto && ends_after)
+        modes |= applied_steps[i].modes;
+    end
+    return modes;
+  endfunction
+
+  // A set from a time on; a time in the past replaces every later step.
+  function automatic void applied_set(input realtime at, input bit [3:0] modes);
+    while (applied_steps.size() > 1 && applied_steps[applied_steps.size() - 1].at >= at)
+      void'(applied_steps.pop_back());
+    if (applied_steps[applied_steps.size() - 1].at >= at)
+      applied_steps[applied_steps.size() - 1].modes = modes;
+    else
+      applied_steps.push_back('{at: at, modes: modes});
+    while (applied_steps.size() > 2 && applied_steps[1].at < $realtime - 1000.0)
+      void'(applied_steps.pop_front());
+  endfunction
+
+  function automatic void applied_event();
+    applied_event_cycle = applied_cycle;
+    applied_settled = 1'b0;
+    applied_narrow = 1'b0;
+  endfunction
+
+  function automatic realtime applied_start(input int ring_cycle);
+    return (ring_cycle <= 0) ? 0.0 : applied_edge[ring_cycle % 64];
+  endfunction
+
+  function automatic string applied_names(input bit [3:0] modes);
+    string names;
+    names = "";
+    for (int m = 0; m < 4; m++)
+      if (modes[m])
+        names = {names, (names == "") ? "" : " or ", $sformatf("%0d", m)};
+    return (names == "") ? "none" : names;
+  endfunction
+
+  always @(posedge ring_clk) begin
+    applied_cycle++;
+    applied_edge[applied_cycle % 64] = $realtime;
+  end
+
+  // Core reset: mode 0 once the reset has acted, then the ring side's commit of its shadow
+  task automatic applied_core_reset_acts(input int serial);
+    #(4.0 * period_ns);
+    if (applied_core_serial == serial) begin
+      applied_core_held = 1'b1;
+      applied_set($realtime, 4'b0001);
+    end
+  endtask
+
+  always @(rst_n) begin
+    applied_event();
+    applied_core_serial++;
+    if (rst_n === 1'b0) begin
+      applied_set($realtime, applied_now() | 4'b0001);
+      fork
+        applied_core_reset_acts(applied_core_serial);
+      join_none
+    end else begin
+      applied_core_held = 1'b0;
+      applied_set($realtime, 4'b0001 | applied_next);
+    end
+  end
+
+  // Ring reset: the core keeps its mode; once the reset has been low for its minimum length, the
+  // shadow is cleared and later commits carry no mode.
+  task automatic applied_ring_reset_acts(input int serial);
+    repeat (RING_RESET_MIN) @(posedge ring_clk);
+    if (applied_ring_serial == serial) begin
+      applied_next = 4'b0000;
+      applied_written = 1'b0;
+    end
+  endtask
+
+  // Nothing at ring_out counts before the power-on reset has been released.
+  bit applied_ring_ready = 1'b0;
+
+  always @(ring_rst_n) begin
+    applied_event();
+    applied_ring_serial++;
+    if (ring_rst_n === 1'b1)
+      applied_ring_ready = 1'b1;
+    if (ring_rst_n === 1'b0)
+      fork
+        applied_ring_reset_acts(applied_ring_serial);
+      join_none
+  end
+
+  // Frames that this node took leave with hop count 15, a write with its data and a read with the
+  // register's value.
+  bit       applied_after_header = 1'b0;
+  bit [7:0] applied_header;
+
+  always @(negedge ring_clk) begin
+    if (!applied_ring_ready || ring_out_valid !== 1'b1)
+      applied_after_header = 1'b0;
+    else if (!applied_after_header) begin
+      applied_after_header = !$isunknown(ring_out_data);
+      applied_header = ring_out_data;
+    end else begin
+      applied_after_header = 1'b0;
+      if (applied_header == {1'b0, 4'd15, 3'(REG_STATUS)} && $isunknown(ring_out_data))
+        fail($sformatf("STATUS read in ring cycle %0d is unknown: %b", applied_cycle - 1, ring_out_data));
+      else if (applied_header[6:3] == 4'd15 && !$isunknown(ring_out_data))
+        applied_flit(applied_header, ring_out_data);
+    end
+  end
+
+  function automatic void applied_flit(input bit [7:0] header, input bit [7:0] data);
+    if (header[7] && header[2:0] == 3'(REG_MODE)) begin
+      applied_event();
+      applied_written = 1'b1;
+      applied_last_write = data[1:0];
+      applied_next |= 4'b0001 << data[1:0];
+      if (!applied_core_held)
+        applied_set($realtime, applied_now() | (4'b0001 << data[1:0]));
+    end else if (header[7] && header[2:0] == 3'(REG_CLEAR) && data[0])
+      applied_event();
+    else if (!header[7] && header[2:0] == 3'(REG_STATUS))
+      applied_status(applied_cycle - 1, data);
+  endfunction
+
+  // A read is dated by the ring cycle of its data flit.
+  function automatic void applied_status(input int read_cycle, input bit [7:0] value);
+    bit [3:0] allowed;
+    allowed = applied_window(applied_start(read_cycle - APPLIED_BOUND), applied_start(read_cycle));
+    applied_reads++;
+    applied_last_read = read_cycle;
+    if (applied_log_on)
+      applied_log.push_back('{ring_cycle: read_cycle, mode: value[7:6], allowed: allowed});
+    assert (allowed[value[7:6]])
+    else
+      fail($sformatf("STATUS read in ring cycle %0d shows mode %0d, the core held %s in the %0d ring cycles before it",
+                     read_cycle, value[7:6], applied_names(allowed), APPLIED_BOUND));
+
+    // Settle on a read six cycles after the point where several modes were still possible
+    if (applied_narrow && read_cycle - APPLIED_BOUND >= applied_narrow_cycle) begin
+      applied_narrow = 1'b0;
+      if (allowed[value[7:6]]) begin
+        applied_set(applied_start(applied_narrow_cycle), 4'b0001 << value[7:6]);
+        applied_settled = 1'b1;
+        applied_settled_cycle = applied_narrow_cycle;
+        applied_mode = value[7:6];
+      end
+    end
+
+    // Without busy and with configured, long enough after the last write and reset edge, every commit
+    // has been applied; the flags are two to three cycles old, so the core holds one mode from two
+    // cycles before the read on.
+    if (value[5] && !value[4] && rst_n === 1'b1 && read_cycle - 3 - applied_event_cycle >= APPLIED_QUIET &&
+        !applied_settled && !applied_narrow) begin
+      bit [3:0] modes;
+      int from;
+      from = read_cycle - 2;
+      modes = applied_at(applied_start(from));
+      if (applied_written) begin
+        if (!modes[applied_last_write])
+          fail($sformatf("bench: mode %0d written last is not among the modes %s that the core may hold",
+                         applied_last_write, applied_names(modes)));
+        modes = 4'b0001 << applied_last_write;
+        applied_next = modes;
+      end else
+        applied_next = 4'b0000;
+      applied_set(applied_start(from), modes);
+      if ($countones(modes) == 1) begin
+        applied_settled = 1'b1;
+        applied_settled_cycle = from;
+        for (int m = 0; m < 4; m++)
+          if (modes[m])
+            applied_mode = m;
+      end else begin
+        applied_narrow = 1'b1;
+        applied_narrow_cycle = from;
+      end
+    end
+  endfunction
+
+  // From a time the ports tell on, such as the end of a hold of the port queues, the core holds one
+  // of the given modes: the one it applied then, or one of a commit still to come. Later steps must
+  // agree, as a settled read does.
+  function automatic void applied_known(input bit [3:0] modes, input realtime at, input string what);
+    foreach (applied_steps[i])
+      if (applied_steps[i].at > at && applied_steps[i].modes != modes) begin
+        $display("%s: modes %s from %0.3f ns come before a change of the monitor's, not used", what,
+                 applied_names(modes), at);
+        return;
+      end
+    if ((modes & ~applied_at(at)) != 0)
+      fail($sformatf("bench: %s gives modes %s, the monitor allows %s", what, applied_names(modes),
+                     applied_names(applied_at(at))));
+    applied_set(at, modes);
+  endfunction
+
+  // Reads STATUS until the monitor has settled the mode and a read six ring cycles later has shown it
+  task automatic applied_settle(input string what);
+    bit [7:0] status;
+    int reads;
+    reads = 0;
+    while (reads < 30 && !(applied_settled && applied_last_read >= applied_settled_cycle + APPLIED_BOUND)) begin
+      read_status(status);
+      reads++;
+    end
+    if (!(applied_settled && applied_last_read >= applied_settled_cycle + APPLIED_BOUND))
+      fail($sformatf("%s: STATUS [7:6] not settled after %0d reads, modes %s", what, reads,
+                     applied_names(applied_now())));
+  endtask
+
+  task automatic applied_expect(input int mode, input string what);
+    applied_settle(what);
+    if (applied_settled && applied_mode != mode)
+      fail($sformatf("%s: STATUS [7:6] settle on mode %0d, expected %0d", what, applied_mode, mode));
+  endtask
+
+  // STATUS reads back to back while on
+  bit applied_poll_on = 1'b0;
+
+  initial
+    forever begin
+      @(posedge ring_clk);
+      if (applied_poll_on && !ring_reset_active && ring_frames.size() == 0)
+        void'(ring_send({1'b0, 4'd0, 3'(REG_STATUS)}, 8'h78));
+    end
+
+  // Operand credits at the pins; the port queues pass nothing while a commit waits.
+  bit applied_credit_on = 1'b0;
+  int applied_credits [PORTS][$];
+
+  // Start of each core cycle, for the times the credits give, and the last rising edge
+  realtime applied_clk_edge [1024];
+  realtime applied_clk_last = 0.0;
+
+  always @(posedge clk)
+    applied_clk_last = $realtime;
+
+  always @(negedge clk) begin
+    applied_clk_edge[cycle % 1024] = $realtime - period_ns / 2.0;
+    if (applied_credit_on)
+      for (int p = 0; p < PORTS; p++)
+        if (opd_credit[p] === 1'b1)
+          applied_credits[p].push_back(cycle);
+  end
+
+  // A mode change behind a held commit
+  // Pairs for one port back up into its slice while the port holds its credits, and the
+  // results that wait for them keep the column in flight, so a commit waits until the port
+  // gives its credits again. The loads use the four words whose slice and local address are
+  // the same in every mode. Operands queued at every port after the commit is copied leave
+  // once it is applied, one a cycle: the first credit after the hold comes two cycles after
+  // the apply, and every later gap in the credits is another hold.
+  localparam int APPLIED_PORT = 2;
+  localparam int APPLIED_SLICE = 1;
+  localparam int APPLIED_FILL = 16;
+
+  function automatic bit [11:0] applied_word(input int slice);
+    return 12'(12'h555 * slice);
+  endfunction
+
+  task automatic applied_block();
+    pair_withhold[APPLIED_PORT] = 1'b1;
+    for (int k = 0; k < APPLIED_FILL; k++)
+      void'(push_pair(k % 4, alloc_tag(APPLIED_PORT, APPLIED_SLICE), applied_word(k % 4)));
+    while (!queues_empty())
+      @(posedge clk);
+    wait_cycles(60);
+  endtask
+
+  typedef struct {
+    int first;
+    int burst;
+    int gap;
+    int next;
+  } applied_hold_t;
+
+  // Credits of one port after the hold: the first, how many follow it in a row, the gap after them
+  // and the credit that ends the gap (-1 where none)
+  function automatic applied_hold_t applied_holds(input int port);
+    applied_hold_t hold;
+    hold = '{first: -1, burst: 0, gap: 0, next: -1};
+    if (applied_credits[port].size() == 0)
+      return hold;
+    hold.first = applied_credits[port][0];
+    hold.burst = 1;
+    for (int i = 1; i < applied_credits[port].size(); i++) begin
+      if (applied_credits[port][i] == applied_credits[port][i - 1] + 1 && hold.next < 0)
+        hold.burst++;
+      else if (hold.next < 0) begin
+        hold.next = applied_credits[port][i];
+        hold.gap = applied_credits[port][i] - applied_credits[port][i - 1] - 1;
+      end
+    end
+    return hold;
+  endfunction
+
+  // One trial: the commit of `mode` held, released `delay` core cycles after a ring edge, with STATUS
+  // reads from `parity` ring cycles after that edge. With `second` at 0 to 3, a second MODE write goes
+  // out at that edge while the first commit still waits.
+  task automatic applied_trial(input int mode, input int second, input int delay, input int parity,
+                               input int operands, output applied_hold_t hold);
+    int id;
+    int txs [$];
+    string what;
+    what = (second < 0) ? $sformatf("mode %0d behind a held commit, release %0d, parity %0d", mode, delay, parity)
+                        : $sformatf("modes %0d and %0d behind a held commit, release %0d", mode, second, delay);
+    applied_block();
+    mode_set |= 4'b0001 << mode;
+    id = ring_post_write(REG_MODE, 8'(mode));
+    ring_wait(id);
+    ring_cycles(12);
+
+    for (int p = 0; p < PORTS; p++) begin
+      applied_credits[p].delete();
+      for (int k = 0; k < operands; k++) begin
+        bit [11:0] tag;
+        int tx;
+        tag = alloc_tag(p, (p + k) % 4);
+        tx = new_tx(tag, rand32(), 1'b1);
+        push_operand(p, tx, tag, tx_opd_value[tx]);
+        txs.push_back(tx);
+      end
+    end
+    wait_cycles(8);
+    applied_credit_on = 1'b1;
+
+    @(posedge ring_clk);
+    if (second >= 0) begin
+      mode_set |= 4'b0001 << second;
+      void'(ring_post_write(REG_MODE, 8'(second)));
+    end
+    fork
+      begin
+        ring_cycles(parity);
+        applied_poll_on = 1'b1;
+      end
+    join_none
+    wait_cycles(delay);
+    pair_withhold[APPLIED_PORT] = 1'b0;
+    wait_cycles(60 + operands);
+    applied_credit_on = 1'b0;
+    hold = applied_holds(0);
+
+    // The port queues were held until the first commit was applied, and again for the second.
+    if (hold.first < 0)
+      fail($sformatf("%s: no operand credit after the release", what));
+    else begin
+      for (int p = 1; p < PORTS; p++) begin
+        applied_hold_t other;
+        other = applied_holds(p);
+        if (other.first != hold.first)
+          fail($sformatf("%s: port %0d takes its first operand at cycle %0d, port 0 at %0d", what, p, other.first,
+                         hold.first));
+      end
+      // Nothing is in flight after the first apply, so a later copy is applied in the next cycle.
+      if (hold.next >= 0 && hold.gap != 1)
+        fail($sformatf("%s: the port queues held %0d cycles for a commit copied with nothing in flight", what,
+                       hold.gap));
+      if (second < 0) begin
+        realtime at;
+        realtime next_edge;
+        at = applied_clk_edge[(hold.first - 1) % 1024];
+        next_edge = 0.0;
+        for (int c = applied_cycle - 63; c <= applied_cycle; c++)
+          if (applied_start(c) > at && (next_edge == 0.0 || applied_start(c) < next_edge))
+            next_edge = applied_start(c);
+        $display("%s: applied by %0.3f ns, next ring edge %0.3f ns later", what, at, next_edge - at);
+        applied_known(4'b0001 << mode, at, what);
+      end
+      else if (hold.next >= 0) begin
+        applied_known((4'b0001 << mode) | (4'b0001 << second), applied_clk_edge[(hold.first - 1) % 1024], what);
+        applied_known(4'b0001 << second, applied_clk_edge[(hold.next - 1) % 1024], what);
+      end
+    end
+
+    for (int i = 0; i < txs.size(); i++)
+      push_load(i / operands, txs[i], tx_tag[txs[i]], applied_word(i % 4));
+    wait_pairs(400, what);
+    applied_settle(what);
+    applied_poll_on = 1'b0;
+    mode_set = 4'b0001 << applied_mode;
+    if (applied_mode != ((second < 0) ? mode : second))
+      fail($sformatf("%s: the core settles on mode %0d", what, applied_mode));
+  endtask
+
+  // Time from now, a rising ring_clk edge, to the next rising clk edge
+  function automatic real applied_phase();
+    return applied_clk_last + period_ns - $realtime;
+  endfunction
+
+  // Changes between modes 0 and 3 and between 1 and 2, whose bits all differ, at every core cycle
+  // of a ring period and with reads in both ring cycle parities: a crossing that takes its bits
+  // from different sides of a change shows a third mode in one of these reads. Each ring cycle
+  // moves the ring edge 1 ps later against clk; where the next clk edge moves a whole period away,
+  // the release moves one cycle earlier, so that the apply keeps stepping by about a cycle.
+  task automatic applied_sweep();
+    applied_hold_t hold;
+    real phase;
+    int wraps;
+    commit_mode(0, "sweep start");
+    @(posedge ring_clk);
+    phase = applied_phase();
+    wraps = 0;
+    for (int trial = 0; trial < 20; trial++) begin
+      int mode;
+      @(posedge ring_clk);
+      if (applied_phase() > phase + period_ns / 2.0)
+        wraps++;
+      phase = applied_phase();
+      if (trial == 10)
+        commit_mode(2, "sweep, modes 1 and 2");
+      if (trial < 10)
+        mode = (trial % 2 == 0) ? 3 : 0;
+      else
+        mode = (trial % 2 == 0) ? 1 : 2;
+      applied_trial(mode, -1, 1 + trial / 2 - wraps, trial % 2, 4, hold);
+    end
+  endtask
+
+  // Two commits in one ring cycle
+  // The second commit is copied one cycle after the first is applied, with nothing in flight, so it
+  // is applied two cycles later: the port queues pass operands for exactly one cycle between the
+  // two holds. The burst of credits after the first hold tells how far apart the two were, and the
+  // release moves by as much for the next trial. Each ring phase gets its own search.
+  task automatic applied_two_commits();
+    real shifts [2] = '{0.0, 0.555};
+    foreach (shifts[s]) begin
+      int delay;
+      bit reached;
+      ring_shift_ns = shifts[s];
+      ring_cycles(2);
+      delay = 10;
+      reached = 1'b0;
+      commit_mode(0, "two commits start");
+      for (int trial = 0; trial < 6 && !reached; trial++) begin
+        applied_hold_t hold;
+        int first_mode;
+        int second_mode;
+        first_mode = (trial % 2 == 0) ? 1 : 3;
+        second_mode = (trial % 2 == 0) ? 2 : 0;
+        applied_log.delete();
+        applied_log_on = 1'b1;
+        applied_trial(first_mode, second_mode, delay, 0, 12, hold);
+        applied_log_on = 1'b0;
+        $display("two commits, ring shifted %0.3f ns, release %0d: %0d operand credits after the first hold, then %0d cycles held",
+                 shifts[s], delay, hold.burst, hold.gap);
+        if (hold.next >= 0 && hold.burst == 1 && hold.gap == 1) begin
+          bit [3:0] seen;
+          seen = '0;
+          foreach (applied_log[i])
+            seen[applied_log[i].mode] = 1'b1;
+          $display("two commits in one ring cycle reached: applied in cycles %0d and %0d, STATUS reads showed %s",
+                   hold.first - 2, hold.next - 2, applied_names(seen));
+          reached = 1'b1;
+        end else if (hold.next < 0)
+          delay -= 6;
+        else
+          delay += hold.burst - 1;
+        if (delay < 0)
+          delay = 0;
+      end
+      if (!reached)
+        $display("two commits in one ring cycle not reached with the ring shifted %0.3f ns", shifts[s]);
+    end
+  endtask
+
+  // A long core reset: reads show mode 0 within the bound, then the recommitted mode.
+  task automatic applied_long_core_reset(input int mode, input int length);
+    int zeros;
+    string what;
+    what = $sformatf("long core reset from mode %0d", mode);
+    commit_mode(mode, what);
+    applied_log.delete();
+    applied_log_on = 1'b1;
+    applied_poll_on = 1'b1;
+    core_reset(length);
+    applied_poll_on = 1'b0;
+    applied_log_on = 1'b0;
+    zeros = 0;
+    foreach (applied_log[i])
+      if (applied_log[i].allowed == 4'b0001)
+        zeros++;
+    $display("%s: %0d STATUS reads during the reset, %0d of them bound to mode 0", what, applied_log.size(), zeros);
+    if (zeros < 3)
+      fail($sformatf("%s: only %0d reads fell where the core holds mode 0 alone", what, zeros));
+    wait_ports_ready(600, what);
+    wait_commit(what);
+    applied_expect(mode, what);
+  endtask
--- a/tb/spm_column_tb_mode3.svh
+++ b/tb/spm_column_tb_mode3.svh
@@ -145,8 +145,10 @@
     mode_set = (4'b0001 << old_mode) | (4'b0001 << new_mode);
     wait_cycles(10);
     void'(ring_post_write(REG_MODE, 8'(new_mode)));
+    applied_poll_on = 1'b1;
     wait_pairs(3000, what);
     wait_commit(what);
+    applied_poll_on = 1'b0;
     mode_set = 4'b0001 << new_mode;
     wait_idle(what);
 
@@ -213,7 +215,7 @@
   endtask
 
   task automatic mode3_switch();
-    int phases [6][2] = '{'{0, 3}, '{3, 1}, '{1, 3}, '{3, 2}, '{2, 3}, '{3, 0}};
+    int phases [8][2] = '{'{0, 3}, '{3, 1}, '{1, 3}, '{3, 2}, '{2, 3}, '{3, 0}, '{1, 2}, '{2, 1}};
     mode3_fill();
     foreach (phases[i])
       mode3_switch_phase(phases[i][0], phases[i][1], 20 + 13 * i);
--- a/tb/spm_column_tb_ring.svh
+++ b/tb/spm_column_tb_ring.svh
@@ -298,7 +298,7 @@
     ring_cycles(RING_EXIT_CYCLES);
   endtask
 
-  // STATUS: [3:0] seq_error, [4] busy, [5] configured
+  // STATUS: [3:0] seq_error, [4] busy, [5] configured, [7:6] applied mode (judged by the monitor)
   task automatic read_status(output bit [7:0] value);
     ring_read(REG_STATUS, value);
   endtask
@@ -319,6 +319,7 @@
     ring_cycles(4);
     clear_read_value = 1'b0;
     clear_read_known = 1'b1;
+    applied_settle(what);
   endtask
 
   // Every register against the reference state
@@ -336,7 +337,7 @@
       fail($sformatf("%s: CLEAR reads %h, expected %h", what, value, {7'd0, clear_read_value}));
 
     ring_read(REG_STATUS, value);
-    if (value[3:0] !== seq_error_expected || value[7:6] !== 2'b00)
+    if (value[3:0] !== seq_error_expected)
       fail($sformatf("%s: STATUS reads %h, seq_error expected %h", what, value, seq_error_expected));
     if (idle && value[5:4] !== 2'b10)
       fail($sformatf("%s: STATUS reads %h, expected configured and not busy", what, value));
--- a/tb/spm_column_tb_runs.svh
+++ b/tb/spm_column_tb_runs.svh
@@ -10,6 +10,7 @@
     wait_ports_ready(400, "power-on");
     check_first_grant("power-on");
     wait_commit("power-on");
+    applied_expect(0, "power-on");
     mode_set = 4'b0001;
     check_registers("power-on", 1'b1);
   endtask
@@ -114,6 +115,7 @@
     mode_set = mode_set | (4'b0001 << mode);
     ring_write(REG_MODE, 8'(mode));
     wait_commit(what);
+    applied_expect(mode, what);
     mode_set = 4'b0001 << mode;
   endtask
 
@@ -1146,6 +1148,12 @@
       fail($sformatf("CLEAR reads %h right after a write of fe, expected 00", ring_response[ids[1]]));
     wait_commit("CLEAR write of 0");
     check_registers("ring end", 1'b1);
+
+    // Applied mode at STATUS [7:6]: changes behind held commits, then two commits in one ring cycle
+    applied_sweep();
+    applied_two_commits();
+    wait_idle("applied mode");
+    check_registers("applied mode", 1'b1);
   endtask
 
   // Spread traffic with some stores, kept going for a while
@@ -1234,6 +1242,11 @@
       load_back('{probe_addrs[offset % 8]}, "mode after reset during handshake");
     end
     probe_mode("after handshake resets");
+
+    // Core resets longer than the bound, from modes 3 and 2
+    applied_long_core_reset(3, 150);
+    applied_long_core_reset(2, 150);
+    probe_mode("after long core resets");
     check_registers("reset_core end", 1'b1);
   endtask
 
@@ -1250,6 +1263,7 @@
     push_background(1, 500);
     wait_cycles(120);
     ring_reset(RING_RESET_MIN);
+    applied_expect(1, "ring reset in traffic");
     wait_idle("ring reset in traffic");
     check_registers("ring reset in traffic", 1'b1);
     probe_mode("mode kept through ring reset");
@@ -1271,10 +1285,18 @@
       ring_cycles(offset);
       ring_reset(RING_RESET_MIN);
 
-      // Odd offsets look at the core's mode before the second write: old or new.
+      // Odd offsets look at the core's mode before the second write: old or new, and the one
+      // that STATUS shows.
       if (offset % 2 == 1) begin
         wait_cycles(40);
+        applied_settle("old or new mode after ring reset");
+        if (applied_mode != old_mode && applied_mode != new_mode)
+          fail($sformatf("ring reset in a handshake: STATUS [7:6] settle on mode %0d, old %0d, new %0d", applied_mode,
+                         old_mode, new_mode));
+        else
+          mode_set = 4'b0001 << applied_mode;
         probe_mode("old or new mode after ring reset");
+        mode_set = (4'b0001 << old_mode) | (4'b0001 << new_mode);
       end
       commit_mode(last_mode, "second write after ring reset");
       load_back('{probe_addrs[offset], probe_addrs[(offset + 3) % 8]}, "second write after ring reset");
@@ -1398,6 +1420,7 @@
       check_registers(what, 1'b1);
       settle_mode(allowed, what, mode);
       $display("%s: the core applies mode %0d", what, mode);
+      applied_expect(mode, what);
       push_background(mode, 200);
       wait_idle(what);
     end
