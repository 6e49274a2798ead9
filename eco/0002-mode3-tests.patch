ECO 1, tests: the bench, reference model and case files for interleave mode 3.
Applied after 0001-mode3-rtl.patch by make eco-tree. Adds the run +test=mode3 (parts map, switch,
dq and spread), gives mode 3 its own mapping in the model and regenerates the case files with it.

--- a/model/spm_model.py
+++ b/model/spm_model.py
@@ -24,6 +24,8 @@
         return (addr >> 2) & 3, ((addr >> 4) << 2) | (addr & 3)
     if mode == 2:
         return (addr >> 10) & 3, addr & 0x3FF
+    if mode == 3:
+        return (addr >> 4) & 3, ((addr >> 6) << 4) | (addr & 0xF)
     return addr & 3, addr >> 2
 
 
@@ -33,6 +35,8 @@
         return ((local >> 2) << 4) | (slice_index << 2) | (local & 3)
     if mode == 2:
         return (slice_index << 10) | local
+    if mode == 3:
+        return ((local >> 4) << 6) | (slice_index << 4) | (local & 0xF)
     return (local << 2) | slice_index
 
 
@@ -304,7 +308,7 @@
 
 def region_addr(mode, port, slice_index, index):
     """A word of a port's own region (addr[9:8] = port) in one slice under one mode."""
-    slice_bits = {0: (0, 1), 1: (2, 3), 2: (10, 11)}[mode]
+    slice_bits = {0: (0, 1), 1: (2, 3), 2: (10, 11), 3: (4, 5)}[mode]
     addr = port << 8
     addr |= (slice_index & 1) << slice_bits[0]
     addr |= ((slice_index >> 1) & 1) << slice_bits[1]
@@ -392,15 +396,14 @@
     written = sorted(case.column.memory.items())
     for mode in (1, 2, 3, 0):
         case.mode(mode)
-        effective = 0 if mode == 3 else mode
-        stores = [region_addr(effective, n % PORTS, n % 4, 200 + n) for n in range(16)]
+        stores = [region_addr(mode, n % PORTS, n % 4, 200 + n) for n in range(16)]
         # Words the stores below overwrite are not read here: ports run independently.
-        overwritten = {interleave(effective, addr) for addr in stores}
+        overwritten = {interleave(mode, addr) for addr in stores}
         candidates = [item for item in written if item[0] not in overwritten]
         picks = case.random.sample(candidates, 16)
         for n, ((slice_index, local), _) in enumerate(picks):
             port = n % PORTS
-            addr = address_of(effective, slice_index, local)
+            addr = address_of(mode, slice_index, local)
             case.pair(port, tags.tag(port, (slice_index + 1) % 4), addr)
         for n, addr in enumerate(stores):
             port = n % PORTS
@@ -508,12 +511,35 @@
     expect("mode 0", interleave(0, 0x123), (3, 0x48))
     expect("mode 1", interleave(1, 0x123), (0, 0x4B))
     expect("mode 2", interleave(2, 0x123), (0, 0x123))
-    expect("mode 3", interleave(3, 0x123), (3, 0x48))
-    for mode in (0, 1, 2):
-        for addr in range(0, 4096, 37):
+    expect("mode 3", interleave(3, 0x123), (2, 0x43))
+    checks += 4
+
+    # The interface's example 0x406 in every mode
+    for mode, want in ((0, (2, 0x101)), (1, (1, 0x102)), (2, (1, 0x006)), (3, (0, 0x106))):
+        expect("0x406 in mode %d" % mode, interleave(mode, 0x406), want)
+    checks += 4
+
+    # Mode 3: 16 consecutive words to a slice, bank addr[11:10], row {addr[9:6], addr[3:0]}
+    expect("mode 3 slice edge", (interleave(3, 0x00F), interleave(3, 0x010)), ((0, 0x00F), (1, 0x000)))
+    expect("mode 3 wrap to slice 0", (interleave(3, 0x03F), interleave(3, 0x040)), ((3, 0x00F), (0, 0x010)))
+    expect("mode 3 bank edge", (interleave(3, 0x3FF), interleave(3, 0x400)), ((3, 0x0FF), (0, 0x100)))
+    expect("mode 3 last word", interleave(3, 0xFFF), (3, 0x3FF))
+    checks += 4
+
+    # Every mode is one-to-one, and address_of inverts it
+    for mode in range(4):
+        words = {interleave(mode, addr) for addr in range(4096)}
+        expect("mode %d one-to-one" % mode, len(words), 4096)
+        for addr in range(4096):
             expect("inverse", address_of(mode, *interleave(mode, addr)), addr)
     checks += 4
 
+    # Only words whose address bits [1:0], [3:2] and [5:4] agree stay put between modes 0 and 3
+    fixed = [addr for addr in range(4096) if interleave(0, addr) == interleave(3, addr)]
+    expect("words shared by modes 0 and 3", all((a & 3) == ((a >> 2) & 3) == ((a >> 4) & 3) for a in fixed), True)
+    expect("count shared by modes 0 and 3", len(fixed), 256)
+    checks += 2
+
     # Serial arithmetic modulo 512
     expect("511 then 0", seq_newer(511, 0), True)
     expect("10 then 9", seq_newer(10, 9), False)
@@ -594,7 +620,13 @@
     column.store(0, 0, 0x801, 0x1234)
     column.ring_write(REG_MODE, 0)
     expect("mode 2 word in mode 0", column.load(0, 1, make_tag(0, 0, 1, 0), address_of(0, 2, 0x001)), 0x1234)
-    checks += 1
+    column.ring_write(REG_MODE, 3)
+    column.store(0, 2, 0x406, 0x5678)
+    column.ring_write(REG_MODE, 2)
+    expect("mode 3 word 0x406 in mode 2", column.load(0, 3, make_tag(0, 0, 2, 0), 0x106), 0x5678)
+    column.ring_write(REG_MODE, 0)
+    expect("mode 3 word 0x406 in mode 0", column.load(0, 4, make_tag(0, 0, 3, 0), 0x418), 0x5678)
+    checks += 3
 
     # Case files come out the same every time
     for name, build in CASES.items():
--- a/tb/spm_column_tb.sv
+++ b/tb/spm_column_tb.sv
@@ -1,5 +1,10 @@
 // Self-checking top-level testbench of the scratchpad column
 
+// Folder of the reference model's case files, from the project root
+`ifndef SPM_CASES
+`define SPM_CASES "tests/cases"
+`endif
+
 module spm_column_tb;
 
   // Bench sizes
@@ -113,6 +118,7 @@
   `include "spm_column_tb_check.svh"
   `include "spm_column_tb_ring.svh"
   `include "spm_column_tb_runs.svh"
+  `include "spm_column_tb_mode3.svh"
 
   // Run selection
   string test_name;
@@ -141,6 +147,7 @@
       "reset_ring": run_reset_ring();
       "reset_both": run_reset_both();
       "south": run_south();
+      "mode3": run_mode3();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
--- a/tb/spm_column_tb_check.svh
+++ b/tb/spm_column_tb_check.svh
@@ -46,6 +46,7 @@
     case (mode)
       1: return int'(addr[3:2]) * 1024 + int'({addr[11:4], addr[1:0]});
       2: return int'(addr[11:10]) * 1024 + int'(addr[9:0]);
+      3: return int'(addr[5:4]) * 1024 + int'({addr[11:6], addr[3:0]});
       default: return int'(addr[1:0]) * 1024 + int'(addr[11:2]);
     endcase
   endfunction
@@ -58,6 +59,7 @@
     case (mode)
       1: return {local_addr[9:2], slice, local_addr[1:0]};
       2: return {slice, local_addr};
+      3: return {local_addr[9:4], slice, local_addr[3:0]};
       default: return {local_addr, slice};
     endcase
   endfunction
@@ -77,10 +79,6 @@
   bit clear_read_value = 1'b0;
   bit clear_read_known = 1'b1;
 
-  function automatic int effective_mode(input int mode);
-    return (mode == 3) ? 0 : mode;
-  endfunction
-
   // Memory words by physical place (slice * 1024 + local address)
   bit [31:0] mem_value [WORDS][$];
   bit        mem_unknown [WORDS];
@@ -112,7 +110,7 @@
       bit seen;
       if (!mode_set[m])
         continue;
-      w = word_of(effective_mode(m), addr);
+      w = word_of(m, addr);
       seen = 1'b0;
       foreach (words[i])
         if (words[i] == w)
@@ -398,7 +396,7 @@
       int w;
       if (!mode_set[m])
         continue;
-      w = word_of(effective_mode(m), addr);
+      w = word_of(m, addr);
       if (mem_unknown[w])
         tx_any_load[tx] = 1'b1;
       for (int i = 0; i < mem_value[w].size(); i++)
--- /dev/null
+++ b/tb/spm_column_tb_mode3.svh
@@ -0,0 +1,350 @@
+// Interleave mode 3 run of the column testbench
+
+  // Apply a mode unless the core is known to be in it already
+  task automatic use_mode(input int mode);
+    if (mode_set != (4'b0001 << mode))
+      commit_mode(mode, $sformatf("mode %0d", mode));
+  endtask
+
+  // The value that every word gets from the fill carries the word's own number, so no two words agree.
+  bit mode3_filled = 1'b0;
+
+  task automatic mode3_fill();
+    if (mode3_filled)
+      return;
+    use_mode(0);
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < 1024; k++) begin
+        bit [11:0] addr;
+        bit [31:0] value;
+        addr = stream_addr(0, p, (p + k) % 4, k / 4);
+        value = rand32();
+        value[11:0] = 12'(word_of(0, addr));
+        push_store(p, addr, value);
+      end
+    wait_idle("mode 3 fill");
+    mode3_filled = 1'b1;
+  endtask
+
+  // A word that holds one known value
+  function automatic bit word_known(input int w);
+    return !mem_unknown[w] && mem_value[w].size() == 1;
+  endfunction
+
+  function automatic void mem_settle(input int w, input bit [31:0] value);
+    mem_value[w].delete();
+    mem_value[w].push_back(value);
+    mem_unknown[w] = 1'b0;
+  endfunction
+
+  // Placement
+  // Every address is read in mode 3 from words written in mode 0, and words written in mode 3 at
+  // every slice and bank edge are read back through modes 0 and 2.
+  task automatic mode3_map();
+    bit [11:0] edges [$];
+    bit [11:0] found [$];
+    int example [4] = '{2 * 1024 + 'h101, 1 * 1024 + 'h102, 1 * 1024 + 'h006, 0 * 1024 + 'h106};
+
+    for (int m = 0; m < 4; m++)
+      if (word_of(m, 12'h406) != example[m])
+        fail($sformatf("bench places 0x406 at word %h in mode %0d, the interface says %h", word_of(m, 12'h406), m,
+                       example[m]));
+
+    mode3_fill();
+    use_mode(3);
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < 1024; k++)
+        void'(push_pair(p, alloc_tag(p, (p + k + 1) % 4), stream_addr(3, p, (p + k) % 4, k / 4)));
+    wait_pairs(6000, "every address read in mode 3");
+
+    // First and last rows of each bank and the rows around a change of slice
+    for (int bank = 0; bank < 4; bank++)
+      for (int slice = 0; slice < 4; slice++) begin
+        int rows [5] = '{'h00, 'h0f, 'h10, 'hf0, 'hff};
+        foreach (rows[i])
+          edges.push_back({2'(bank), 4'(rows[i] >> 4), 2'(slice), 4'(rows[i])});
+      end
+    edges.push_back(12'h406);
+    foreach (edges[i])
+      push_store(i % PORTS, edges[i], rand32());
+    wait_idle("edge stores in mode 3");
+    load_back(edges, "edge words read in mode 3");
+
+    for (int m = 0; m <= 2; m += 2) begin
+      use_mode(m);
+      found.delete();
+      foreach (edges[i])
+        found.push_back(addr_of(m, word_of(3, edges[i])));
+      load_back(found, $sformatf("mode 3 edge words read in mode %0d", m));
+    end
+  endtask
+
+  // Mode changes
+  // Every request of a phase owns two words, the one it names in the old mode and the one in the new,
+  // and no other request touches either. A load's data then tells its mode, and so does the word
+  // that a store changed, read back afterwards.
+  typedef struct {
+    bit        store;
+    bit [11:0] addr;
+    int        tx;
+    bit [31:0] data;
+    int        old_word;
+    int        new_word;
+    int        old_back;
+    int        new_back;
+  } switch_item_t;
+
+  // Values of the phase's words before it began
+  bit [31:0] switch_before [int];
+
+  task automatic mode3_switch_phase(input int old_mode, input int new_mode, input int offset);
+    localparam int COUNT = 64;
+    switch_item_t items [PORTS][$];
+    bit used [int];
+    int base;
+    int read_mode;
+    string what;
+    what = $sformatf("mode %0d to %0d", old_mode, new_mode);
+    use_mode(old_mode);
+    switch_before.delete();
+
+    // Three loads to every two stores, port p from base + p on, one request every third cycle
+    base = cycle + 10;
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < COUNT; k++) begin
+        switch_item_t item;
+        bit [11:0] tag;
+        do begin
+          item.addr = 12'(rand32());
+          item.old_word = word_of(old_mode, item.addr);
+          item.new_word = word_of(new_mode, item.addr);
+        end while (item.old_word == item.new_word || used.exists(item.old_word) || used.exists(item.new_word) ||
+                   !word_known(item.old_word) || !word_known(item.new_word) ||
+                   mem_value[item.old_word][0] == mem_value[item.new_word][0]);
+        used[item.old_word] = 1'b1;
+        used[item.new_word] = 1'b1;
+        switch_before[item.old_word] = mem_value[item.old_word][0];
+        switch_before[item.new_word] = mem_value[item.new_word][0];
+        item.store = (k % 5 == 1 || k % 5 == 3);
+        item.data = rand32();
+        item.tx = -1;
+        tag = 12'd0;
+        if (!item.store) begin
+          tag = alloc_tag(p, rand_below(4));
+          item.tx = new_tx(tag, rand32(), 1'b1);
+          opd_q[p].push_back('{tx: item.tx, tag: tag, value: tx_opd_value[item.tx], not_before: base + 3 * k + p});
+        end
+        req_q[p].push_back('{tx: item.tx, store: item.store, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag,
+                             addr: item.addr, data: item.data, not_before: base + 3 * k + p});
+        items[p].push_back(item);
+      end
+
+    // Either mode is allowed from a little before the write until the commit has been applied.
+    while (cycle < base + offset)
+      @(posedge clk);
+    mode_set = (4'b0001 << old_mode) | (4'b0001 << new_mode);
+    wait_cycles(10);
+    void'(ring_post_write(REG_MODE, 8'(new_mode)));
+    wait_pairs(3000, what);
+    wait_commit(what);
+    mode_set = 4'b0001 << new_mode;
+    wait_idle(what);
+
+    // Both words of every store, read in the mode of the two that is not 3
+    read_mode = (new_mode == 3) ? old_mode : new_mode;
+    use_mode(read_mode);
+    for (int p = 0; p < PORTS; p++)
+      foreach (items[p][k])
+        if (items[p][k].store) begin
+          items[p][k].old_back = push_pair(p, alloc_tag(p, rand_below(4)), addr_of(read_mode, items[p][k].old_word));
+          items[p][k].new_back = push_pair(p, alloc_tag(p, rand_below(4)), addr_of(read_mode, items[p][k].new_word));
+        end
+    wait_pairs(2000, {what, ", stores read back"});
+
+    // Each request in exactly one mode, each port switching once
+    for (int p = 0; p < PORTS; p++) begin
+      int first_new;
+      int last_old;
+      first_new = -1;
+      last_old = -1;
+      foreach (items[p][k]) begin
+        switch_item_t item;
+        bit [31:0] at_old;
+        bit [31:0] at_new;
+        bit in_old;
+        bit in_new;
+        item = items[p][k];
+        if (item.store) begin
+          at_old = tx_pair_load[item.old_back];
+          at_new = tx_pair_load[item.new_back];
+          in_old = at_old === item.data && at_new === switch_before[item.new_word];
+          in_new = at_new === item.data && at_old === switch_before[item.old_word];
+          mem_settle(item.old_word, at_old);
+          mem_settle(item.new_word, at_new);
+        end else begin
+          at_old = tx_pair_load[item.tx];
+          at_new = at_old;
+          in_old = at_old === switch_before[item.old_word];
+          in_new = at_new === switch_before[item.new_word];
+        end
+        if (!in_old && !in_new) begin
+          if (item.store)
+            fail($sformatf("%s: port %0d store %0d to %h (%h) used neither mode alone: old word holds %h, new word %h",
+                           what, p, k, item.addr, item.data, at_old, at_new));
+          else
+            fail($sformatf("%s: port %0d load %0d of %h gave %h, old mode %h, new mode %h", what, p, k, item.addr,
+                           at_old, switch_before[item.old_word], switch_before[item.new_word]));
+          continue;
+        end
+        if (in_new && first_new < 0)
+          first_new = k;
+        if (in_old)
+          last_old = k;
+      end
+      if (first_new < 0 || last_old < 0)
+        fail($sformatf("%s: every request of port %0d used mode %0d, the switch was not seen", what, p,
+                       (first_new < 0) ? old_mode : new_mode));
+      else if (last_old > first_new)
+        fail($sformatf("%s: port %0d request %0d used the old mode after request %0d used the new one", what, p,
+                       last_old, first_new));
+      else
+        $display("%s: port %0d switched at request %0d of %0d", what, p, first_new, COUNT);
+    end
+  endtask
+
+  task automatic mode3_switch();
+    int phases [6][2] = '{'{0, 3}, '{3, 1}, '{1, 3}, '{3, 2}, '{2, 3}, '{3, 0}};
+    mode3_fill();
+    foreach (phases[i])
+      mode3_switch_phase(phases[i][0], phases[i][1], 20 + 13 * i);
+  endtask
+
+  // Disambiguation queue
+  // Each port works in its own slice: 16 words in row group 0, padding in groups 1 and 2, and group 3
+  // left alone. The padding keeps older stores ahead in the DQ, so a store is still there when the
+  // load after it arrives. Loads of group 3 and of the same local address in the other slices must
+  // come from the banks.
+  task automatic mode3_dq();
+    bit [11:0] stored [$];
+    bit [11:0] found [$];
+    mode3_fill();
+    use_mode(3);
+    for (int round = 0; round < 4; round++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        int slice;
+        bit [11:0] block;
+        slice = (p + round) % 4;
+        block = {2'(round), 2'(p), 2'b00, 2'(slice), 4'h0};
+        for (int i = 0; i < 24; i++) begin
+          stored.push_back(block + 12'(64 * (1 + i / 16) + i % 16));
+          push_store(p, stored[$], rand32());
+        end
+        for (int j = 0; j < 16; j++) begin
+          stored.push_back(block + 12'(j));
+          push_store(p, block + 12'(j), rand32());
+          if (j % 2 == 1)
+            push_store(p, block + 12'(j), rand32());
+          void'(push_pair(p, alloc_tag(p, (slice + j) % 4), block + 12'(j)));
+        end
+        for (int j = 15; j >= 0; j--)
+          void'(push_pair(p, alloc_tag(p, (slice + j) % 4), block + 12'(j)));
+        for (int j = 0; j < 16; j++) begin
+          bit [11:0] other;
+          other = block + 12'(j);
+          other[5:4] = 2'(slice + 1 + j % 3);
+          void'(push_pair(p, alloc_tag(p, j % 4), other));
+          void'(push_pair(p, alloc_tag(p, (j + 1) % 4), block + 12'(192 + j)));
+        end
+      end
+      wait_idle($sformatf("DQ round %0d", round));
+    end
+
+    // What the DQs wrote to the banks, found through mode 2
+    use_mode(2);
+    foreach (stored[i])
+      found.push_back(addr_of(2, word_of(3, stored[i])));
+    load_back(found, "DQ stores read in mode 2");
+  endtask
+
+  // Spread traffic, counted at the pins
+  bit spread_on = 1'b0;
+  int spread_requests;
+  int spread_operands;
+  int spread_first;
+  int spread_last;
+
+  initial
+    forever begin
+      @(negedge clk);
+      if (spread_on)
+        for (int p = 0; p < PORTS; p++) begin
+          if (req_valid[p] === 1'b1 || opd_valid[p] === 1'b1) begin
+            if (spread_first < 0)
+              spread_first = cycle;
+            spread_last = cycle;
+          end
+          spread_requests += int'(req_valid[p] === 1'b1);
+          spread_operands += int'(opd_valid[p] === 1'b1);
+        end
+    end
+
+  // Port p's k-th load goes to address 64i + 16((p + k) mod 4) + j, with its tag in the same slice.
+  task automatic mode3_spread();
+    localparam int COUNT = 1200;
+    real mem_rate;
+    real opd_rate;
+    int span;
+    mode3_fill();
+    use_mode(3);
+    wait_ports_ready(200, "spread start");
+    spread_requests = 0;
+    spread_operands = 0;
+    spread_first = -1;
+    spread_last = -1;
+    spread_on = 1'b1;
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < COUNT; k++) begin
+        int slice;
+        slice = (p + k) % 4;
+        void'(push_pair(p, alloc_tag(p, slice), 12'(64 * rand_below(64) + 16 * slice + rand_below(16))));
+      end
+    wait_pairs(4000, "mode 3 spread");
+    spread_on = 1'b0;
+
+    span = spread_last - spread_first + 1;
+    mem_rate = real'(spread_requests) / real'(span);
+    opd_rate = real'(spread_operands) / real'(span);
+    $display("mode 3 spread: %0d requests and %0d operands in %0d cycles", spread_requests, spread_operands, span);
+    $display("FIGURE mode3_mem_tokens_per_cycle %0.3f", mem_rate);
+    $display("FIGURE mode3_operand_tokens_per_cycle %0.3f", opd_rate);
+    if (spread_requests != PORTS * COUNT || spread_operands != PORTS * COUNT)
+      fail($sformatf("mode 3 spread sent %0d requests and %0d operands, expected %0d each", spread_requests,
+                     spread_operands, PORTS * COUNT));
+    if (span < 1000)
+      fail($sformatf("mode 3 spread ran %0d cycles, at least 1000 needed", span));
+    if (mem_rate < 4.0 || opd_rate < 4.0)
+      fail($sformatf("mode 3 spread takes %0.3f memory and %0.3f operand tokens a cycle, expected 4.0", mem_rate,
+                     opd_rate));
+  endtask
+
+  // 12. Interleave mode 3; +part= picks map, switch, dq or spread, all by default
+  task automatic run_mode3();
+    string part;
+    if (!$value$plusargs("part=%s", part))
+      part = "all";
+    if (part != "all" && part != "map" && part != "switch" && part != "dq" && part != "spread") begin
+      fail($sformatf("unknown part %s", part));
+      return;
+    end
+    power_on();
+    if (part == "all" || part == "map")
+      mode3_map();
+    if (part == "all" || part == "switch")
+      mode3_switch();
+    if (part == "all" || part == "dq")
+      mode3_dq();
+    if (part == "all" || part == "spread")
+      mode3_spread();
+    wait_idle("mode 3 end");
+    check_registers("mode 3 end", 1'b1);
+  endtask
--- a/tb/spm_column_tb_runs.svh
+++ b/tb/spm_column_tb_runs.svh
@@ -23,6 +23,7 @@
     case (mode)
       1: addr[3:2] = slice[1:0];
       2: addr[11:10] = slice[1:0];
+      3: addr[5:4] = slice[1:0];
       default: addr[1:0] = slice[1:0];
     endcase
     bit_index = 0;
@@ -32,6 +33,7 @@
       case (mode)
         1: taken |= (b == 2 || b == 3);
         2: taken |= (b == 10 || b == 11);
+        3: taken |= (b == 4 || b == 5);
         default: taken |= (b == 0 || b == 1);
       endcase
       if (!taken) begin
@@ -148,7 +150,7 @@
     w = word_of(0, addr);
     for (int m = 0; m < 4; m++)
       if (mode_set[m])
-        w = word_of(effective_mode(m), addr);
+        w = word_of(m, addr);
     mem_value[w].delete();
     mem_value[w].push_back(value);
     mem_unknown[w] = 1'b0;
@@ -600,7 +602,7 @@
     bit [31:0] first;
     int txs [$];
     power_on();
-    play_vectors("tests/cases/ordering.hex");
+    play_vectors({`SPM_CASES, "/ordering.hex"});
 
     // Two ports store to one word in the same cycle: either wins, and every later load agrees.
     mode_set = 4'b0001;
@@ -874,7 +876,7 @@
     check_registers("colour race", 1'b1);
 
     // Duplicates and mismatches in a set order, from the reference model
-    play_vectors("tests/cases/tags.hex");
+    play_vectors({`SPM_CASES, "/tags.hex"});
 
     // A core reset clears the flags.
     core_reset(CORE_RESET_MIN);
--- a/tests/cases/ordering.hex
+++ b/tests/cases/ordering.hex
@@ -1735,85 +1735,85 @@
 05000000000000000000000000000000
 06000000000000030000000000000000
 0300020a0000021b00000000877b55cb
-0200020a06c1021b3e9b768f800000dc
+0200020a06d0021b3e9b768f800000dc
 030105060000021c00000000a12f3a94
-02010506009c021c72158370800000df
+020105060087021c72158370800000df
 03020b200000021d00000000ca51e152
 02020b2006ea021de5d9fe818000000a
 03030f220000021e00000000dce47b21
-02030f2206ae021ea0b55864800000dc
+02030f2206ab021ea0b55864800000dc
 030000040000021f00000000d93ff716
-0200000403db021f1570266b800000dd
+0200000403f6021f1570266b800000dd
 0301060c000002200000000037495c5e
-0201060c06d10220b16107f1800000e0
+0201060c06d40220b16107f1800000e0
 03020b24000002210000000017b4834c
-02020b24069e0221757f1cba8000000b
+02020b2406a70221757f1cba8000000b
 03030e0e000002220000000045619fc0
-02030e0e0a3d0222e4c717fd800000dd
+02030e0e0a1f0222e4c717fd800000dd
 030003260000022300000000e59409c1
-0200032602e6022373c1cd2c800000de
+0200032602e9022373c1cd2c800000de
 0301050800000224000000003f9aa884
-0201050800f00224010c4759800000e1
+0201050800cc0224010c4759800000e1
 030208060000022500000000627292f8
-0202080603a70225e7e8f9f68000000c
+0202080603b90225e7e8f9f68000000c
 03030e10000002260000000066567bc4
-02030e100a4d02267ddfcbc9800000de
+02030e100a5302267ddfcbc9800000de
 030000080000022700000000a5529b05
-0200000806d30227ee379c65800000df
+0200000806f40227ee379c65800000df
 0301072800000228000000007223c68a
-02010728060e02287691b06f800000e2
+02010728062302287691b06f800000e2
 03020a1200000229000000006e8cd94e
-02020a1201b50229a2eddbbd8000000d
+02020a12019d0229a2eddbbd8000000d
 03030c0a0000022a00000000f435a573
-02030c0a03af022ad1dcec53800000df
-010000000c2000004fe04802800000e0
+02030c0a03bb022ad1dcec53800000df
+010000000c0800004fe04802800000e0
 0300000c0000022b00000000d9435541
-0200000c0c20022b4fe04802800000e1
-010100000d250000d07884b7800000e3
+0200000c0c08022b4fe04802800000e1
+010100000d190000d07884b7800000e3
 0301050a0000022c00000000df75c883
-0201050a0d25022cd07884b7800000e4
+0201050a0d19022cd07884b7800000e4
 010200000e2a0000f7d17ebd8000000e
 03020a140000022d0000000005955fb9
 02020a140e2a022df7d17ebd8000000f
-010300000f2f0000209342ca800000e0
+010300000f3b0000209342ca800000e0
 03030f2a0000022e0000000008411c07
-02030f2a0f2f022e209342ca800000e1
-010000000c3000006cd9e62a800000e2
+02030f2a0f3b022e209342ca800000e1
+010000000c0c00006cd9e62a800000e2
 0300000e0000022f00000000b5a29061
-0200000e0c30022f6cd9e62a800000e3
-010100000d350000c3813ce6800000e5
+0200000e0c0c022f6cd9e62a800000e3
+010100000d1d0000c3813ce6800000e5
 0301050c0000023000000000e54c5de6
-0201050c0d350230c3813ce6800000e6
-010200000e3a0000cde347ab80000010
+0201050c0d1d0230c3813ce6800000e6
+010200000e2e0000cde347ab80000010
 03020a16000002310000000079281c19
-02020a160e3a0231cde347ab80000011
+02020a160e2e0231cde347ab80000011
 010300000f3f0000f7e147fd800000e2
 03030f2c0000023200000000965132d6
 02030f2c0f3f0232f7e147fd800000e3
 010000000c4000007d652135800000e4
 030000100000023300000000000bb5f9
 020000100c4002337d652135800000e5
-010100000d45000012b92a01800000e7
+010100000d51000012b92a01800000e7
 0301050e0000023400000000643ab9e2
-0201050e0d45023412b92a01800000e8
-010200000e4a0000ee241c4380000012
+0201050e0d51023412b92a01800000e8
+010200000e620000ee241c4380000012
 03020a180000023500000000ed448d4e
-02020a180e4a0235ee241c4380000013
-010300000f4f0000ed9bf0b6800000e4
+02020a180e620235ee241c4380000013
+010300000f730000ed9bf0b6800000e4
 03030f2e0000023600000000d359d07a
-02030f2e0f4f0236ed9bf0b6800000e5
-010000000c5000008721ecf8800000e6
+02030f2e0f730236ed9bf0b6800000e5
+010000000c4400008721ecf8800000e6
 030000120000023700000000daff9a0b
-020000120c5002378721ecf8800000e7
+020000120c4402378721ecf8800000e7
 010100000d55000077d8c569800000e9
 030105100000023800000000f8e4cb5c
 020105100d55023877d8c569800000ea
-010200000e5a000072ee6a2e80000014
+010200000e66000072ee6a2e80000014
 03020a1a00000239000000003f9b6bb2
-02020a1a0e5a023972ee6a2e80000015
-010300000f5f0000c879b663800000e6
+02020a1a0e66023972ee6a2e80000015
+010300000f770000c879b663800000e6
 03030f300000023a000000001bea705e
-02030f300f5f023ac879b663800000e7
+02030f300f77023ac879b663800000e7
 05000000000000000000000000000000
 06000000000000000000000000000000
 0300021c0000023b00000000b70ba858
