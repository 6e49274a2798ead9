// Port agents, reference state and checkers of the column testbench

  // Errors
  int error_count = 0;
  int cycle = 0;
  int live_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0 && live_count != 0)
      fail($sformatf("%0d transactions still wait for their pair at the end", live_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Random numbers (own generator, so that every simulator draws the same sequence)
  bit [31:0] rng_state = 32'h1;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % limit);
  endfunction

  // Tags and interleave
  function automatic bit [11:0] make_tag(input int port, input int slice, input int entry, input int colour);
    return {port[1:0], slice[1:0], entry[6:0], colour[0]};
  endfunction

  function automatic int word_of(input int mode, input bit [11:0] addr);
    case (mode)
      1: return int'(addr[3:2]) * 1024 + int'({addr[11:4], addr[1:0]});
      2: return int'(addr[11:10]) * 1024 + int'(addr[9:0]);
      default: return int'(addr[1:0]) * 1024 + int'(addr[11:2]);
    endcase
  endfunction

  function automatic bit [11:0] addr_of(input int mode, input int word);
    bit [1:0] slice;
    bit [9:0] local_addr;
    slice = word[11:10];
    local_addr = word[9:0];
    case (mode)
      1: return {local_addr[9:2], slice, local_addr[1:0]};
      2: return {slice, local_addr};
      default: return {local_addr, slice};
    endcase
  endfunction

  function automatic int slice_of(input int mode, input bit [11:0] addr);
    return word_of(mode, addr) / 1024;
  endfunction

  // Core mode as the bench knows it: one bit per possible mode
  bit [3:0] mode_set = 4'b0001;
  int shadow_mode = 0;
  bit shadow_valid = 1'b0;

  // Ring registers as the bench expects them
  int ring_mode_value = 0;
  bit ring_mode_written = 1'b0;
  bit clear_read_value = 1'b0;
  bit clear_read_known = 1'b1;

  function automatic int effective_mode(input int mode);
    return (mode == 3) ? 0 : mode;
  endfunction

  // Memory words by physical place (slice * 1024 + local address)
  bit [31:0] mem_value [WORDS][$];
  bit        mem_unknown [WORDS];
  bit        mem_dirty [WORDS];
  bit        mem_snap_unknown [WORDS];
  bit [31:0] mem_snap [WORDS][$];
  bit [31:0] mem_since [WORDS][$];
  int        dirty_words [$];

  initial begin
    for (int w = 0; w < WORDS; w++)
      mem_unknown[w] = 1'b1;
  end

  function automatic void mem_touch(input int w);
    if (!mem_dirty[w]) begin
      mem_dirty[w] = 1'b1;
      mem_snap_unknown[w] = mem_unknown[w];
      mem_snap[w] = mem_value[w];
      dirty_words.push_back(w);
    end
  endfunction

  // With the mode in doubt a store may have gone to any of its words, so each word only gains a choice.
  function automatic void mem_store(input bit [11:0] addr, input bit [31:0] data, input bit merge);
    int words [$];
    for (int m = 0; m < 4; m++) begin
      int w;
      bit seen;
      if (!mode_set[m])
        continue;
      w = word_of(effective_mode(m), addr);
      seen = 1'b0;
      foreach (words[i])
        if (words[i] == w)
          seen = 1'b1;
      if (!seen)
        words.push_back(w);
    end
    foreach (words[i]) begin
      int w;
      w = words[i];
      mem_touch(w);
      mem_since[w].push_back(data);
      if (merge || words.size() > 1)
        mem_value[w].push_back(data);
      else begin
        mem_value[w].delete();
        mem_value[w].push_back(data);
        mem_unknown[w] = 1'b0;
      end
    end
  endfunction

  // Every store sent so far has reached its bank.
  function automatic void mem_drained();
    foreach (dirty_words[i]) begin
      int w;
      w = dirty_words[i];
      mem_dirty[w] = 1'b0;
      mem_snap[w].delete();
      mem_since[w].delete();
    end
    dirty_words.delete();
  endfunction

  // A core reset loses the stores that were still queued: each touched word holds one of its values.
  function automatic void mem_after_core_reset();
    foreach (dirty_words[i]) begin
      int w;
      w = dirty_words[i];
      mem_unknown[w] = mem_snap_unknown[w];
      mem_value[w] = mem_snap[w];
      for (int j = 0; j < mem_since[w].size(); j++)
        mem_value[w].push_back(mem_since[w][j]);
    end
    mem_drained();
  endfunction

  // Transactions: one load, one operand and the pair they make
  bit [11:0] tx_tag [TX_MAX];
  bit        tx_pair_expected [TX_MAX];
  bit        tx_load_sent [TX_MAX];
  bit        tx_opd_sent [TX_MAX];
  bit        tx_done [TX_MAX];
  bit        tx_cancelled [TX_MAX];
  bit [31:0] tx_opd_value [TX_MAX];
  bit        tx_any_load [TX_MAX];
  bit [31:0] tx_load_values [TX_MAX][$];
  bit        tx_model_valid [TX_MAX];
  bit [31:0] tx_model_load [TX_MAX];
  int        tx_load_cycle [TX_MAX];
  int        tx_pair_cycle [TX_MAX];
  bit [31:0] tx_pair_load [TX_MAX];
  int        tx_next = 0;
  int        pairs_received = 0;
  int        owner [SLICES][ENTRIES];
  bit        pair_log_on = 1'b0;
  int        pair_log [PORTS][$];
  bit        credit_log_on = 1'b0;
  int        credit_log [PORTS][$];

  // A transaction that takes over an entry as soon as the pair before it has arrived
  int        entry_next [int];

  initial begin
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < ENTRIES; e++)
        owner[s][e] = -1;
  end

  function automatic int new_tx(input bit [11:0] tag, input bit [31:0] opd_value, input bit pair_expected);
    int tx;
    tx = tx_next;
    tx_next = (tx_next + 1) % TX_MAX;
    if (tx_load_sent[tx] && tx_pair_expected[tx] && !tx_done[tx] && !tx_cancelled[tx])
      fail("bench ran out of transaction slots");
    tx_tag[tx] = tag;
    tx_pair_expected[tx] = pair_expected;
    tx_load_sent[tx] = 1'b0;
    tx_opd_sent[tx] = 1'b0;
    tx_done[tx] = 1'b0;
    tx_cancelled[tx] = 1'b0;
    tx_opd_value[tx] = opd_value;
    tx_any_load[tx] = 1'b0;
    tx_load_values[tx].delete();
    tx_model_valid[tx] = 1'b0;
    tx_load_cycle[tx] = -1;
    tx_pair_cycle[tx] = -1;
    return tx;
  endfunction

  // Tag allocation per owning slice, colour flips at every wrap
  int next_entry [SLICES];
  int next_colour [SLICES];

  function automatic bit [11:0] alloc_tag(input int port, input int slice);
    bit [11:0] tag;
    tag = make_tag(port, slice, next_entry[slice], next_colour[slice]);
    next_entry[slice]++;
    if (next_entry[slice] == ENTRIES) begin
      next_entry[slice] = 0;
      next_colour[slice] ^= 1;
    end
    return tag;
  endfunction

  // Send queues
  typedef struct {
    int        tx;
    bit        store;
    bit        merge;
    bit        force_seq;
    bit [8:0]  seq;
    bit [11:0] tag;
    bit [11:0] addr;
    bit [31:0] data;
    int        not_before;
  } req_item_t;

  typedef struct {
    int        tx;
    bit [11:0] tag;
    bit [31:0] value;
    int        not_before;
  } opd_item_t;

  req_item_t req_q [PORTS][$];
  opd_item_t opd_q [PORTS][$];

  function automatic void push_store(input int port, input bit [11:0] addr, input bit [31:0] data);
    req_item_t item;
    item = '{tx: -1, store: 1'b1, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: 12'd0, addr: addr, data: data, not_before: 0};
    req_q[port].push_back(item);
  endfunction

  function automatic void push_load(input int port, input int tx, input bit [11:0] tag, input bit [11:0] addr);
    req_item_t item;
    item = '{tx: tx, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag, addr: addr, data: 32'd0, not_before: 0};
    req_q[port].push_back(item);
  endfunction

  function automatic void push_operand(input int port, input int tx, input bit [11:0] tag, input bit [31:0] value);
    opd_item_t item;
    item = '{tx: tx, tag: tag, value: value, not_before: 0};
    opd_q[port].push_back(item);
  endfunction

  // A load and its operand from one port, operand first; returns the transaction
  function automatic int push_pair(input int port, input bit [11:0] tag, input bit [11:0] addr);
    int tx;
    bit [31:0] value;
    value = rand32();
    tx = new_tx(tag, value, 1'b1);
    push_operand(port, tx, tag, value);
    push_load(port, tx, tag, addr);
    return tx;
  endfunction

  // Port agent state (the processing-element column's side)
  int  req_count [PORTS];
  int  opd_count [PORTS];
  bit  req_credit_reg [PORTS];
  bit  opd_credit_reg [PORTS];
  int  pair_held [PORTS];
  int  pair_owed [PORTS];
  bit  pair_granted [PORTS];
  int  pair_stall_pct = 0;
  bit  pair_withhold [PORTS];
  bit  next_req_valid [PORTS];
  bit [65:0] next_req_token [PORTS];
  bit  next_opd_valid [PORTS];
  bit [43:0] next_opd_token [PORTS];
  bit  next_pair_credit [PORTS];
  int  req_sent_total = 0;
  int  opd_sent_total = 0;
  int  last_req_cycle = 0;

  // Sequence numbers and the seq_error flag each port must show
  bit [8:0] seq_next [PORTS];
  bit [8:0] seq_last [PORTS];
  bit       seq_first [PORTS];
  bit [3:0] seq_error_expected = 4'h0;

  // Sticky slice flags the column must show, and those a race leaves open
  bit [3:0] dup_expected = 4'h0;
  bit [3:0] mismatch_expected = 4'h0;
  bit [3:0] dup_free = 4'h0;
  bit [3:0] mismatch_free = 4'h0;

  // Set while no pair can exist, from a core reset until new loads go out
  bit pair_quiet = 1'b0;

  // Core reset, driven by the cycle loop
  bit core_reset_active = 1'b1;
  int core_reset_request = 0;
  int core_reset_length = 0;
  int core_assert_cycle = 0;
  int core_release_cycle = -1;
  int core_resets_done = 0;
  realtime core_release_time = 0;
  realtime first_credit_time = 0;
  bit first_credit_seen = 1'b1;

  // Joint reset: the core is held until the ring reset has been low for its minimum length.
  localparam real RING_PERIOD_NS = 10.0;
  int core_wait_ring = -1;
  int ring_resets_started = 0;
  realtime ring_assert_time = 0;

  function automatic bit core_may_release();
    if (core_wait_ring < 0)
      return 1'b1;
    return ring_resets_started > core_wait_ring && $realtime - ring_assert_time >= RING_RESET_MIN * RING_PERIOD_NS;
  endfunction

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_token[p] = '0;
      opd_valid[p] = 1'b0;
      opd_token[p] = '0;
      pair_credit[p] = 1'b0;
      pair_withhold[p] = 1'b0;
      seq_first[p] = 1'b1;
      seq_next[p] = 9'(rand32());
    end
  end

  function automatic void seq_check(input int port, input bit [8:0] seq);
    bit [8:0] distance;
    distance = seq - seq_last[port];
    if (!seq_first[port] && !(distance >= 1 && distance <= 255))
      seq_error_expected[port] = 1'b1;
    seq_first[port] = 1'b0;
    seq_last[port] = seq;
  endfunction

  // Head of a queue may go once its entry holds no other live transaction.
  function automatic bit entry_free_for(input int tx, input bit [11:0] tag);
    int owning;
    int key;
    if (tx < 0 || !tx_pair_expected[tx])
      return 1'b1;
    owning = owner[tag[9:8]][tag[7:1]];
    key = int'(tag[9:1]);
    return owning == -1 || owning == tx || (entry_next.exists(key) && entry_next[key] == tx);
  endfunction

  // The successor counts as live from here on.
  function automatic void follow_entry(input int tx);
    int key;
    key = int'(tx_tag[tx][9:1]);
    if (entry_next.exists(key))
      fail($sformatf("bench gave entry %h two successors", tx_tag[tx][9:1]));
    entry_next[key] = tx;
    live_count++;
  endfunction

  function automatic void claim_entry(input int tx);
    bit [11:0] tag;
    if (tx < 0 || !tx_pair_expected[tx])
      return;
    tag = tx_tag[tx];
    if (owner[tag[9:8]][tag[7:1]] == -1 && !(entry_next.exists(int'(tag[9:1])) && entry_next[int'(tag[9:1])] == tx)) begin
      owner[tag[9:8]][tag[7:1]] = tx;
      live_count++;
    end
  endfunction

  function automatic void set_load_expectation(input int tx, input bit [11:0] addr);
    tx_any_load[tx] = 1'b0;
    tx_load_values[tx].delete();
    for (int m = 0; m < 4; m++) begin
      int w;
      if (!mode_set[m])
        continue;
      w = word_of(effective_mode(m), addr);
      if (mem_unknown[w])
        tx_any_load[tx] = 1'b1;
      for (int i = 0; i < mem_value[w].size(); i++)
        tx_load_values[tx].push_back(mem_value[w][i]);
    end
  endfunction

  function automatic bit try_send_req(input int port);
    req_item_t item;
    bit [8:0] seq;
    bit [11:0] tag;
    bit [31:0] data;
    if (req_q[port].size() == 0)
      return 1'b0;
    item = req_q[port][0];
    if (item.not_before > cycle + 1)
      return 1'b0;
    if (!item.store && !entry_free_for(item.tx, item.tag))
      return 1'b0;
    void'(req_q[port].pop_front());

    seq = item.force_seq ? item.seq : seq_next[port];
    seq_next[port] = seq + 9'd1;
    seq_check(port, seq);

    // Stores carry a random tag and loads random data: the column must ignore both.
    tag = item.store ? 12'(rand32()) : item.tag;
    data = item.store ? item.data : rand32();
    next_req_token[port] = {item.store, seq, tag, item.addr, data};

    if (item.store)
      mem_store(item.addr, item.data, item.merge);
    else if (item.tx >= 0) begin
      tx_load_sent[item.tx] = 1'b1;
      tx_load_cycle[item.tx] = cycle + 1;
      set_load_expectation(item.tx, item.addr);
      claim_entry(item.tx);
    end
    last_req_cycle = cycle + 1;
    return 1'b1;
  endfunction

  function automatic bit try_send_opd(input int port);
    opd_item_t item;
    if (opd_q[port].size() == 0)
      return 1'b0;
    item = opd_q[port][0];
    if (item.not_before > cycle + 1)
      return 1'b0;
    if (!entry_free_for(item.tx, item.tag))
      return 1'b0;
    void'(opd_q[port].pop_front());
    next_opd_token[port] = {item.tag, item.value};
    if (item.tx >= 0) begin
      tx_opd_sent[item.tx] = 1'b1;
      claim_entry(item.tx);
    end
    return 1'b1;
  endfunction

  // Pair check: right port, a live transaction, both halves sent, right values, exactly once
  function automatic bit load_value_ok(input int tx, input bit [31:0] value);
    if (tx_any_load[tx])
      return 1'b1;
    for (int i = 0; i < tx_load_values[tx].size(); i++)
      if (tx_load_values[tx][i] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_pair(input int port, input logic [75:0] token);
    bit [11:0] tag;
    int tx;
    tag = token[75:64];
    pairs_received++;
    if ($isunknown(token[75:64]) || $isunknown(token[31:0])) begin
      fail($sformatf("port %0d pair token has unknown bits: %h", port, token));
      return;
    end
    if (tag[11:10] != 2'(port))
      fail($sformatf("port %0d received pair for port %0d (tag %h)", port, tag[11:10], tag));
    tx = owner[tag[9:8]][tag[7:1]];
    if (tx < 0) begin
      fail($sformatf("port %0d unexpected pair tag %h load %h operand %h", port, tag, token[63:32], token[31:0]));
      return;
    end
    if (tx_tag[tx] != tag)
      fail($sformatf("port %0d pair tag %h, live tag of that entry is %h", port, tag, tx_tag[tx]));
    if (!tx_load_sent[tx] || !tx_opd_sent[tx])
      fail($sformatf("port %0d pair tag %h before both halves were sent", port, tag));
    if (!load_value_ok(tx, token[63:32])) begin
      if (tx_load_values[tx].size() > 0)
        fail($sformatf("port %0d pair tag %h load data %h, expected %h (%0d choices)", port, tag,
                       token[63:32], tx_load_values[tx][0], tx_load_values[tx].size()));
      else
        fail($sformatf("port %0d pair tag %h load data %h, expected none", port, tag, token[63:32]));
    end
    if (tx_model_valid[tx] && token[63:32] !== tx_model_load[tx])
      fail($sformatf("port %0d pair tag %h load data %h, reference model %h", port, tag, token[63:32], tx_model_load[tx]));
    if (token[31:0] !== tx_opd_value[tx])
      fail($sformatf("port %0d pair tag %h operand %h, expected %h", port, tag, token[31:0], tx_opd_value[tx]));
    if (pair_log_on)
      pair_log[port].push_back(tx);
    tx_done[tx] = 1'b1;
    tx_pair_cycle[tx] = cycle;
    tx_pair_load[tx] = token[63:32];
    owner[tag[9:8]][tag[7:1]] = -1;
    live_count--;
    if (entry_next.exists(int'(tag[9:1]))) begin
      owner[tag[9:8]][tag[7:1]] = entry_next[int'(tag[9:1])];
      entry_next.delete(int'(tag[9:1]));
    end
  endfunction

  // Core reset effects on the reference state
  function automatic void core_reset_effects();
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < ENTRIES; e++)
        if (owner[s][e] >= 0) begin
          tx_cancelled[owner[s][e]] = 1'b1;
          owner[s][e] = -1;
        end
    foreach (entry_next[key])
      tx_cancelled[entry_next[key]] = 1'b1;
    entry_next.delete();
    live_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < req_q[p].size(); i++)
        if (req_q[p][i].tx >= 0)
          tx_cancelled[req_q[p][i].tx] = 1'b1;
      for (int i = 0; i < opd_q[p].size(); i++)
        if (opd_q[p][i].tx >= 0)
          tx_cancelled[opd_q[p][i].tx] = 1'b1;
      req_q[p].delete();
      opd_q[p].delete();
      seq_first[p] = 1'b1;
    end
    mem_after_core_reset();
    seq_error_expected = 4'h0;
    dup_expected = 4'h0;
    mismatch_expected = 4'h0;
    dup_free = 4'h0;
    mismatch_free = 4'h0;
  endfunction

  function automatic void port_agent_reset();
    for (int p = 0; p < PORTS; p++) begin
      req_count[p] = 0;
      opd_count[p] = 0;
      req_credit_reg[p] = 1'b0;
      opd_credit_reg[p] = 1'b0;
      pair_held[p] = 0;
      pair_owed[p] = 0;
      pair_granted[p] = 1'b0;
      next_req_valid[p] = 1'b0;
      next_opd_valid[p] = 1'b0;
      next_pair_credit[p] = 1'b0;
    end
  endfunction

  // Inputs change a tenth of a period after the rising edge.
  task automatic apply_drives();
    if (core_reset_request > 0 && !core_reset_active) begin
      rst_n = 1'b0;
      core_reset_active = 1'b1;
      core_reset_length = core_reset_request;
      core_reset_request = 0;
      core_assert_cycle = cycle;
      port_agent_reset();
      core_reset_effects();
    end else if (core_reset_active && core_reset_length > 0 && cycle - core_assert_cycle >= core_reset_length &&
                 core_may_release()) begin
      rst_n = 1'b1;
      core_wait_ring = -1;
      core_reset_active = 1'b0;
      core_reset_length = 0;
      core_release_cycle = cycle;
      core_release_time = $realtime;
      first_credit_seen = 1'b0;
      core_resets_done++;
    end

    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = !core_reset_active && next_req_valid[p];
      if (next_req_valid[p])
        req_token[p] = next_req_token[p];
      opd_valid[p] = !core_reset_active && next_opd_valid[p];
      if (next_opd_valid[p])
        opd_token[p] = next_opd_token[p];
      pair_credit[p] = !core_reset_active && next_pair_credit[p];
    end
  endtask

  // Outputs are read at the falling edge, the inputs of the next cycle decided there.
  task automatic sample_and_plan();
    bit settled;
    settled = cycle >= core_assert_cycle + 4;

    if (core_reset_active) begin
      port_agent_reset();
      if (settled)
        for (int p = 0; p < PORTS; p++)
          if (req_credit[p] !== 1'b0 || opd_credit[p] !== 1'b0 || pair_valid[p] !== 1'b0)
            fail($sformatf("port %0d credit or pair valid not low during core reset", p));
      return;
    end

    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(req_credit[p]) || $isunknown(opd_credit[p]) || $isunknown(pair_valid[p]))
        fail($sformatf("port %0d control output unknown", p));

      if (!first_credit_seen && (req_credit[p] === 1'b1 || opd_credit[p] === 1'b1)) begin
        first_credit_seen = 1'b1;
        first_credit_time = $realtime;
      end

      if (credit_log_on && req_credit[p] === 1'b1)
        credit_log[p].push_back(cycle);

      // Credits are registered before use.
      req_count[p] += int'(req_credit_reg[p]);
      opd_count[p] += int'(opd_credit_reg[p]);
      req_credit_reg[p] = req_credit[p] === 1'b1;
      opd_credit_reg[p] = opd_credit[p] === 1'b1;
      if (req_count[p] + int'(req_credit_reg[p]) > PORT_DEPTH)
        fail($sformatf("port %0d request credits exceed the queue depth", p));
      if (opd_count[p] + int'(opd_credit_reg[p]) > PORT_DEPTH)
        fail($sformatf("port %0d operand credits exceed the queue depth", p));

      // Pairs
      if (pair_quiet && pair_valid[p] !== 1'b0)
        fail($sformatf("port %0d pair valid is %b after a core reset, before any new load", p, pair_valid[p]));
      if (pair_valid[p] === 1'b1) begin
        if (pair_held[p] >= PAIR_DEPTH)
          fail($sformatf("port %0d pair sent without credit", p));
        else
          pair_held[p]++;
        check_pair(p, pair_token[p]);
      end
      if (pair_held[p] > 0 && !pair_withhold[p] && (pair_stall_pct == 0 || rand_below(100) >= pair_stall_pct)) begin
        pair_held[p]--;
        pair_owed[p]++;
      end
      if (!pair_granted[p] && cycle + 1 >= core_release_cycle + GRANT_DELAY) begin
        pair_owed[p] += PAIR_DEPTH;
        pair_granted[p] = 1'b1;
      end
      next_pair_credit[p] = pair_owed[p] > 0;
      if (pair_owed[p] > 0)
        pair_owed[p]--;

      // Requests and operands
      next_req_valid[p] = 1'b0;
      if (req_count[p] > 0 && try_send_req(p)) begin
        next_req_valid[p] = 1'b1;
        req_count[p]--;
        req_sent_total++;
      end
      next_opd_valid[p] = 1'b0;
      if (opd_count[p] > 0 && try_send_opd(p)) begin
        next_opd_valid[p] = 1'b1;
        opd_count[p]--;
        opd_sent_total++;
      end
    end
  endtask

  // Cycle loop
  initial begin
    port_agent_reset();
    forever begin
      @(posedge clk);
      cycle++;
      #(drive_ns);
      apply_drives();
      @(negedge clk);
      sample_and_plan();
    end
  end

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit queues_empty();
    for (int p = 0; p < PORTS; p++)
      if (req_q[p].size() != 0 || opd_q[p].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Until every queued token is sent and every expected pair is back, within a limit
  task automatic wait_pairs(input int limit, input string what);
    int start;
    start = cycle;
    while (!(queues_empty() && live_count == 0) && cycle - start < limit)
      @(posedge clk);
    if (!(queues_empty() && live_count == 0))
      fail($sformatf("%s: %0d pairs missing, %0d tokens unsent after %0d cycles",
                     what, live_count, queue_total(), limit));
  endtask

  function automatic int queue_total();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += req_q[p].size() + opd_q[p].size();
    return total;
  endfunction

  // Idle column: every store has reached its bank once no request came for the DQ's depth plus the pipeline.
  task automatic wait_idle(input string what);
    wait_pairs(4000, what);
    while (cycle - last_req_cycle < DQ_DEPTH + 40)
      @(posedge clk);
    mem_drained();
  endtask

  // Core reset of a given length in clk cycles, from the next cycle on
  task automatic core_reset(input int length);
    int done;
    done = core_resets_done;
    core_reset_request = length;
    while (core_resets_done == done)
      @(posedge clk);
  endtask

  // Full credits on every port after a reset
  task automatic wait_ports_ready(input int limit, input string what);
    int start;
    bit ready;
    start = cycle;
    ready = 1'b0;
    while (!ready && cycle - start < limit) begin
      @(posedge clk);
      ready = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (req_count[p] + int'(req_credit_reg[p]) < PORT_DEPTH || opd_count[p] + int'(opd_credit_reg[p]) < PORT_DEPTH)
          ready = 1'b0;
    end
    if (!ready)
      fail($sformatf("%s: port credits not granted within %0d cycles", what, limit));
  endtask
