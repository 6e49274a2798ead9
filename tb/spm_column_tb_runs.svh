// Runs of the column testbench

  // Power-on: both resets from time zero, then the ring side commits on its own
  // The core reset is released after the ring reset has met its minimum length.
  task automatic power_on();
    core_reset_length = 48;
    ring_reset_length = RING_RESET_MIN;
    while (core_resets_done == 0 || ring_resets_done == 0)
      @(posedge clk);
    wait_ports_ready(400, "power-on");
    check_first_grant("power-on");
    wait_commit("power-on");
    mode_set = 4'b0001;
    check_registers("power-on", 1'b1);
  endtask

  // Address of a port's own region (addr[9:8] = port) in a given slice under a given mode
  function automatic bit [11:0] stream_addr(input int mode, input int port, input int slice, input int index);
    bit [11:0] addr;
    int bit_index;
    addr = '0;
    addr[9:8] = port[1:0];
    case (mode)
      1: addr[3:2] = slice[1:0];
      2: addr[11:10] = slice[1:0];
      default: addr[1:0] = slice[1:0];
    endcase
    bit_index = 0;
    for (int b = 0; b < 12; b++) begin
      bit taken;
      taken = (b == 8 || b == 9);
      case (mode)
        1: taken |= (b == 2 || b == 3);
        2: taken |= (b == 10 || b == 11);
        default: taken |= (b == 0 || b == 1);
      endcase
      if (!taken) begin
        addr[b] = index[bit_index];
        bit_index++;
      end
    end
    return addr;
  endfunction

  // Staggered stores: port p's k-th store goes to slice (p + k) mod 4
  task automatic fill_spread(input int mode, input int per_slice);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4 * per_slice; k++)
        push_store(p, stream_addr(mode, p, (p + k) % 4, k / 4), rand32());
    wait_idle("fill");
  endtask

  // Token rates over a window of the current traffic
  task automatic measure(input int delay, input int length, output real mem_rate, output real opd_rate);
    int req_start;
    int opd_start;
    wait_cycles(delay);
    req_start = req_sent_total;
    opd_start = opd_sent_total;
    wait_cycles(length);
    mem_rate = real'(req_sent_total - req_start) / real'(length);
    opd_rate = real'(opd_sent_total - opd_start) / real'(length);
  endtask

  // Staggered loads with their operands in the same cycle, all destinations spread
  task automatic push_spread_pairs(input int mode, input int count, input int index_range, input int store_pct);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < count; k++) begin
        int slice;
        bit [11:0] addr;
        slice = (p + k) % 4;
        addr = stream_addr(mode, p, slice, rand_below(index_range));
        if (store_pct > 0 && rand_below(100) < store_pct)
          push_store(p, addr, rand32());
        else
          void'(push_pair(p, alloc_tag(p, (slice + 1) % 4), addr));
      end
  endtask

  // Load the given addresses from port 0 and check them as usual
  task automatic load_back(input bit [11:0] addrs [$], input string what);
    foreach (addrs[i])
      void'(push_pair(i % PORTS, alloc_tag(i % PORTS, rand_below(4)), addrs[i]));
    wait_pairs(2000, what);
  endtask

  // Probe words: each probe address names a different word under modes 0, 1 and 2
  bit [11:0] probe_addrs [$];

  task automatic fill_probes(input int mode);
    probe_addrs.delete();
    for (int i = 0; i < 8; i++) begin
      bit [11:0] addr;
      addr = 12'(rand32());
      addr[1:0] = 2'(i);
      addr[3:2] = 2'(i + 1);
      addr[11:10] = 2'(i + 2);
      probe_addrs.push_back(addr);
      for (int m = 0; m < 3; m++)
        push_store(i % PORTS, addr_of(mode, word_of(m, addr)), rand32());
    end
    wait_idle("probe fill");
  endtask

  // The load data tells which mode the core applies.
  task automatic probe_mode(input string what);
    load_back(probe_addrs, what);
  endtask

  // Settle the bench's mode after a configuration write has been applied
  task automatic commit_mode(input int mode, input string what);
    mode_set = mode_set | (4'b0001 << mode);
    ring_write(REG_MODE, 8'(mode));
    wait_commit(what);
    mode_set = 4'b0001 << mode;
  endtask

  // Parked halves are discarded by a clear.
  function automatic void cancel_parked();
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < ENTRIES; e++) begin
        int tx;
        tx = owner[s][e];
        if (tx >= 0 && !(tx_load_sent[tx] && tx_opd_sent[tx])) begin
          tx_cancelled[tx] = 1'b1;
          owner[s][e] = -1;
          live_count--;
        end
      end
  endfunction

  // A read right behind the write comes well before the acknowledge can cross back.
  task automatic clear_table(input string what);
    int ids [$];
    ids.push_back(ring_post_write(REG_CLEAR, 8'h01));
    ids.push_back(ring_send({1'b0, 4'd0, 3'(REG_CLEAR)}, 8'h78));
    foreach (ids[i])
      ring_wait(ids[i]);
    if (ring_response[ids[1]] !== 8'h01)
      fail($sformatf("%s: CLEAR reads %h right after its write, expected 01", what, ring_response[ids[1]]));
    wait_commit(what);
    cancel_parked();
  endtask

  // After a cross-port race the word holds exactly one value.
  function automatic void mem_resolve(input bit [11:0] addr, input bit [31:0] value);
    int w;
    w = word_of(0, addr);
    for (int m = 0; m < 4; m++)
      if (mode_set[m])
        w = word_of(effective_mode(m), addr);
    mem_value[w].delete();
    mem_value[w].push_back(value);
    mem_unknown[w] = 1'b0;
  endfunction

  // Vector player for the reference model's cases
  bit [127:0] vectors [0:4095];
  int vector_tx [int];
  bit [8:0] seq_base [PORTS];

  function automatic int vector_transaction(input int number, input bit [11:0] tag);
    if (!vector_tx.exists(number) || tx_done[vector_tx[number]] || tx_cancelled[vector_tx[number]])
      vector_tx[number] = new_tx(tag, 32'd0, 1'b1);
    return vector_tx[number];
  endfunction

  task automatic play_vectors(input string file);
    int count;
    for (int i = 0; i < 4096; i++)
      vectors[i] = '0;
    $readmemh(file, vectors);
    vector_tx.delete();

    // Case numbers continue each port's own sequence.
    for (int p = 0; p < PORTS; p++)
      seq_base[p] = seq_next[p];
    count = 0;
    for (int i = 0; i < 4096; i++) begin
      bit [127:0] line;
      bit [7:0] op;
      int port;
      bit [11:0] tag;
      bit [11:0] addr;
      int arg;
      bit [31:0] value_a;
      bit [31:0] value_b;
      req_item_t request;
      bit [7:0] status;
      line = vectors[i];
      if ($isunknown(line) || line[127:120] == 8'h00)
        break;
      count++;
      op = line[127:120];
      port = int'(line[113:112]);
      tag = line[107:96];
      addr = line[91:80];
      arg = int'(line[79:64]);
      value_a = line[63:32];
      value_b = line[31:0];
      case (op)
        8'h01, 8'h02: begin
          request = '{tx: -1, store: op == 8'h01, merge: 1'b0, force_seq: value_b[31], seq: value_b[8:0] + seq_base[port],
                      tag: tag, addr: addr, data: value_a, not_before: 0};
          if (op == 8'h02 && arg != 0) begin
            request.tx = vector_transaction(arg, tag);
            tx_model_valid[request.tx] = 1'b1;
            tx_model_load[request.tx] = value_a;
          end
          req_q[port].push_back(request);
        end
        8'h03: begin
          int tx;
          tx = -1;
          if (arg != 0) begin
            tx = vector_transaction(arg, tag);
            tx_opd_value[tx] = value_b;
          end
          push_operand(port, tx, tag, value_b);
        end
        8'h04: begin
          while (!queues_empty())
            @(posedge clk);
          wait_cycles(arg);
        end
        8'h05: wait_idle($sformatf("%s line %0d", file, i + 1));
        8'h06: commit_mode(arg, $sformatf("%s line %0d", file, i + 1));
        8'h07: begin
          read_status(status);
          if (status[3:0] !== 4'(arg) || seq_error_expected !== 4'(arg))
            fail($sformatf("%s line %0d: seq_error %h, bench %h, reference model %h", file, i + 1,
                           status[3:0], seq_error_expected, 4'(arg)));
        end
        8'h08: begin
          dup_expected |= 4'(arg);
          mismatch_expected |= 4'(arg >> 4);
          check_registers($sformatf("%s line %0d", file, i + 1), 1'b0);
        end
        8'h09: clear_table($sformatf("%s line %0d", file, i + 1));
        default: fail($sformatf("%s line %0d: unknown operation %h", file, i + 1, op));
      endcase
    end
    if (count == 0)
      fail($sformatf("no vectors read from %s", file));
    else
      $display("%0d vectors from %s", count, file);
  endtask

  // 1. Sustained spread workload
  task automatic run_workload();
    real mem_rate;
    real opd_rate;
    power_on();
    fill_spread(0, 64);

    push_spread_pairs(0, 1600, 64, 0);
    measure(150, 1200, mem_rate, opd_rate);
    wait_pairs(2000, "workload");

    // Stores among the loads keep the DQ full and forward to loads.
    push_spread_pairs(0, 400, 16, 25);
    wait_idle("workload with stores");
    check_registers("workload", 1'b1);

    $display("FIGURE mem_tokens_per_cycle %0.3f", mem_rate);
    $display("FIGURE operand_tokens_per_cycle %0.3f", opd_rate);
  endtask

  // Isolated loads through every output of one crossbar at a time, each output seeing its inputs in a
  // de Bruijn order, so that every input follows every previous winner once. A lone token must go
  // straight through whatever the round-robin pointer, so each load takes exactly 11 cycles.
  task automatic latency_sweep(inout int worst);
    int de_bruijn [17] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0};
    string names [4] = '{"request", "result", "pair", "operand"};
    fill_spread(0, 4);
    for (int crossbar = 0; crossbar < 4; crossbar++)
      for (int k = 0; k < 17; k++)
        for (int out_index = 0; out_index < 4; out_index++) begin
          int input_index;
          int port;
          int opd_port;
          int mem_slice;
          int tag_slice;
          int pair_port;
          bit [11:0] tag;
          int tx;
          int latency;
          input_index = de_bruijn[k];
          case (crossbar)
            0: begin
              port = input_index;
              mem_slice = out_index;
              tag_slice = (out_index + k) % 4;
              pair_port = port;
              opd_port = port;
            end
            1: begin
              mem_slice = input_index;
              tag_slice = out_index;
              port = (input_index + k) % 4;
              pair_port = port;
              opd_port = port;
            end
            2: begin
              tag_slice = input_index;
              pair_port = out_index;
              port = out_index;
              mem_slice = k % 4;
              opd_port = port;
            end
            default: begin
              opd_port = input_index;
              tag_slice = out_index;
              port = input_index;
              mem_slice = k % 4;
              pair_port = (out_index + k) % 4;
            end
          endcase
          tag = alloc_tag(pair_port, tag_slice);
          tx = new_tx(tag, rand32(), 1'b1);
          push_operand(opd_port, tx, tag, tx_opd_value[tx]);
          wait_cycles(16);
          push_load(port, tx, tag, stream_addr(0, port, mem_slice, k % 4));
          wait_pairs(100, $sformatf("isolated load, %s crossbar", names[crossbar]));
          latency = (tx_pair_cycle[tx] < 0) ? 1000 : tx_pair_cycle[tx] - tx_load_cycle[tx];
          if (latency != 11)
            fail($sformatf("isolated load through %s crossbar output %0d from input %0d takes %0d cycles, expected 11",
                           names[crossbar], out_index, input_index, latency));
          if (latency > worst)
            worst = latency;
        end
  endtask

  // Round robin gives the input after the one served last the first turn. Input A is served alone
  // twice at one output, then inputs A + 1 and A + 2 want that output in the same cycle, and A + 1
  // must go first. The two loads carry tags of one slice and port wherever the crossbar allows, so
  // their pairs keep the crossbar's order up to the port.
  task automatic crossbar_order(input int crossbar);
    string names [3] = '{"request", "result", "pair"};
    for (int out_index = 0; out_index < 4; out_index++)
      for (int first = 0; first < 4; first++) begin
        int txs [2];
        int base;
        for (int n = 0; n < 4; n++) begin
          int input_index;
          int port;
          int mem_slice;
          int tag_slice;
          int pair_port;
          bit [11:0] tag;
          int tx;
          input_index = (n < 2) ? first : (first + n - 1) % 4;
          case (crossbar)
            0: begin
              port = input_index;
              mem_slice = out_index;
              tag_slice = (out_index + 1) % 4;
              pair_port = first;
            end
            1: begin
              port = input_index;
              mem_slice = input_index;
              tag_slice = out_index;
              pair_port = first;
            end
            default: begin
              port = input_index;
              mem_slice = input_index;
              tag_slice = input_index;
              pair_port = out_index;
            end
          endcase
          tag = alloc_tag(pair_port, tag_slice);
          tx = new_tx(tag, rand32(), 1'b1);
          push_operand((port + 1) % 4, tx, tag, tx_opd_value[tx]);
          if (n < 2) begin
            wait_cycles(16);
            push_load(port, tx, tag, stream_addr(0, port, mem_slice, n));
            wait_pairs(100, $sformatf("%s crossbar order", names[crossbar]));
          end else begin
            if (n == 2)
              base = cycle + 20;
            txs[n - 2] = tx;
            req_q[port].push_back('{tx: tx, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag,
                                    addr: stream_addr(0, port, mem_slice, n), data: 32'd0, not_before: base});
          end
        end
        wait_pairs(100, $sformatf("%s crossbar order", names[crossbar]));
        if (!(tx_pair_cycle[txs[0]] < tx_pair_cycle[txs[1]]))
          fail($sformatf("%s crossbar output %0d after input %0d: input %0d served at %0d, input %0d at %0d",
                         names[crossbar], out_index, first, (first + 1) % 4, tx_pair_cycle[txs[0]],
                         (first + 2) % 4, tx_pair_cycle[txs[1]]));
      end
  endtask

  // 2. Uncontended load whose operand already waits
  task automatic run_latency();
    int worst;
    int ports [4] = '{0, 1, 3, 2};
    int mem_slices [4] = '{0, 2, 3, 2};
    int tag_slices [4] = '{0, 3, 0, 2};
    power_on();
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      bit [11:0] addr;
      bit [11:0] tag;
      bit [31:0] value;
      int tx;
      int latency;
      addr = stream_addr(0, ports[i], mem_slices[i], i);
      push_store(ports[i], addr, rand32());
      wait_idle("latency store");
      tag = make_tag(ports[i], tag_slices[i], 10 + i, i % 2);
      value = rand32();
      tx = new_tx(tag, value, 1'b1);
      push_operand(ports[i], tx, tag, value);
      wait_cycles(40);
      push_load(ports[i], tx, tag, addr);
      wait_pairs(200, "latency");
      latency = tx_pair_cycle[tx] - tx_load_cycle[tx];
      $display("load from port %0d to slice %0d, tag of slice %0d: %0d cycles", ports[i], mem_slices[i], tag_slices[i], latency);
      if (tx_pair_cycle[tx] < 0)
        latency = 1000;
      if (latency > worst)
        worst = latency;
    end
    // The word comes from the DQ: the store goes just ahead of the load.
    begin
      bit [11:0] addr;
      bit [11:0] tag;
      int tx;
      int latency;
      addr = stream_addr(0, 1, 1, 40);
      tag = make_tag(1, 1, 30, 0);
      tx = new_tx(tag, rand32(), 1'b1);
      push_operand(1, tx, tag, tx_opd_value[tx]);
      wait_cycles(40);
      push_store(1, addr, rand32());
      push_load(1, tx, tag, addr);
      wait_pairs(200, "latency from the DQ");
      latency = tx_pair_cycle[tx] - tx_load_cycle[tx];
      $display("load from port 1 to slice 1 through the DQ, tag of slice 1: %0d cycles", latency);
      if (latency > worst)
        worst = latency;
    end

    latency_sweep(worst);
    for (int crossbar = 0; crossbar < 3; crossbar++)
      crossbar_order(crossbar);
    if (worst > 13)
      fail($sformatf("load to pair takes %0d cycles, the limit is 13", worst));
    $display("FIGURE load_pair_latency_cycles %0d", worst);
  endtask

  // 3. A share of results before their operands
  task automatic run_mixed();
    int shares [2] = '{10, 50};
    power_on();
    fill_spread(0, 64);
    foreach (shares[n]) begin
      real mem_rate;
      real opd_rate;
      int count;
      int late;
      count = 640;
      late = 0;
      for (int p = 0; p < PORTS; p++) begin
        int txs [$];
        int order [$];
        for (int k = 0; k < count; k++) begin
          int slice;
          bit [11:0] tag;
          bit [31:0] value;
          slice = (p + k) % 4;
          tag = alloc_tag(p, (slice + 1) % 4);
          value = rand32();
          txs.push_back(new_tx(tag, value, 1'b1));
          push_load(p, txs[k], tag, stream_addr(0, p, slice, rand_below(64)));
          order.push_back(k);
        end
        // Swap the operands of two blocks of four same-slice loads: the first block's results come first.
        for (int r = 0; r < 4; r++)
          for (int b = 0; b < count / 32; b++)
            if (rand_below(100) < 2 * shares[n]) begin
              late += 4;
              for (int i = 0; i < 4; i++) begin
                int first;
                int second;
                first = r + 4 * (8 * b + i);
                second = r + 4 * (8 * b + 4 + i);
                order[first] = second;
                order[second] = first;
              end
            end
        for (int k = 0; k < count; k++)
          push_operand(p, txs[order[k]], tx_tag[txs[order[k]]], tx_opd_value[txs[order[k]]]);
      end
      measure(100, 400, mem_rate, opd_rate);
      wait_pairs(3000, "mixed");
      $display("%0d of %0d results sent ahead of their operands", late, PORTS * count);
      $display("FIGURE mixed%0d_mem_tokens_per_cycle %0.3f", shares[n], mem_rate);
      $display("FIGURE mixed%0d_operand_tokens_per_cycle %0.3f", shares[n], opd_rate);
    end
    wait_idle("mixed");
    check_registers("mixed", 1'b1);
  endtask

  // Saturate one crossbar output from all four inputs, with every operand parked first. With each
  // input always waiting, round robin serves them in strict rotation, so any four pairs in a row at
  // the port come from four different inputs. The first and last pairs are left out while the
  // queues fill and drain.
  task automatic crossbar_fairness(input int output_index, input bit results);
    localparam int COUNT = 120;
    localparam int EDGE = 12;
    int txs [COUNT];
    int mem_slices [COUNT];
    int source [COUNT];
    int port;
    int order [int];
    string what;
    what = $sformatf("%s crossbar output %0d", results ? "result" : "pair", output_index);
    port = results ? (output_index + 1) % 4 : output_index;
    for (int i = 0; i < COUNT; i++) begin
      int p;
      int k;
      int tag_slice;
      p = i % 4;
      k = i / 4;
      mem_slices[i] = (p + k) % 4;
      tag_slice = results ? output_index : (p + k + 1) % 4;
      txs[i] = new_tx(alloc_tag(port, tag_slice), rand32(), 1'b1);
      source[i] = results ? mem_slices[i] : tag_slice;
      order[txs[i]] = i;
      push_operand(p, txs[i], tx_tag[txs[i]], tx_opd_value[txs[i]]);
    end
    while (!queues_empty())
      @(posedge clk);
    wait_cycles(30);

    for (int i = 0; i < COUNT; i++)
      push_load(i % 4, txs[i], tx_tag[txs[i]], stream_addr(0, i % 4, mem_slices[i], rand_below(64)));
    pair_log[port].delete();
    pair_log_on = 1'b1;
    wait_pairs(2000, what);
    pair_log_on = 1'b0;

    for (int n = EDGE; n + 4 <= pair_log[port].size() - EDGE; n++) begin
      bit [3:0] seen;
      seen = '0;
      for (int j = 0; j < 4; j++)
        seen[source[order[pair_log[port][n + j]]]] = 1'b1;
      if (seen != 4'hf) begin
        fail($sformatf("%s: pairs %0d to %0d at port %0d come from inputs %b only", what, n, n + 3, port, seen));
        break;
      end
    end
  endtask

  // 4. Uniformly random destinations
  task automatic run_random();
    real mem_rate;
    real opd_rate;
    power_on();
    fill_spread(0, 64);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 900; k++) begin
        bit [11:0] addr;
        addr = stream_addr(0, p, rand_below(4), rand_below(64));
        if (rand_below(100) < 20)
          push_store(p, addr, rand32());
        else
          void'(push_pair(p, alloc_tag(rand_below(4), rand_below(4)), addr));
      end
    measure(100, 500, mem_rate, opd_rate);
    wait_pairs(4000, "random");

    // Slow pair consumers back the pair queues up into the slices.
    pair_stall_pct = 60;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 200; k++)
        void'(push_pair(p, alloc_tag(rand_below(4), rand_below(4)), stream_addr(0, p, rand_below(4), rand_below(64))));
    wait_pairs(4000, "random with slow pair consumers");
    pair_stall_pct = 0;

    // Round robin at every output of the pair and result crossbars
    for (int output_index = 0; output_index < 4; output_index++) begin
      crossbar_fairness(output_index, 1'b0);
      crossbar_fairness(output_index, 1'b1);
    end

    wait_idle("random");
    check_registers("random", 1'b1);
    $display("FIGURE random_mem_tokens_per_cycle %0.3f", mem_rate);
    $display("FIGURE random_operand_tokens_per_cycle %0.3f", opd_rate);
  endtask

  // 5. Memory ordering, sequence check and interleave modes
  task automatic run_ordering();
    bit [11:0] addr;
    bit [31:0] first;
    int txs [$];
    power_on();
    play_vectors("tests/cases/ordering.hex");

    // Two ports store to one word in the same cycle: either wins, and every later load agrees.
    mode_set = 4'b0001;
    for (int round = 0; round < 4; round++) begin
      req_item_t item;
      addr = stream_addr(0, 0, round, 200 + round);
      push_store(round % 4, addr, rand32());
      item = '{tx: -1, store: 1'b1, merge: 1'b1, force_seq: 1'b0, seq: 9'd0, tag: 12'd0, addr: addr, data: rand32(), not_before: 0};
      req_q[(round + 1) % 4].push_back(item);
      wait_idle("two-port stores");
      txs.delete();
      for (int p = 0; p < PORTS; p++)
        txs.push_back(push_pair(p, alloc_tag(p, p), addr));
      wait_pairs(200, "two-port loads");
      first = tx_pair_load[txs[0]];
      foreach (txs[i])
        if (tx_pair_load[txs[i]] !== first)
          fail($sformatf("loads of one word after a two-port race disagree: %h and %h", first, tx_pair_load[txs[i]]));
      mem_resolve(addr, first);

      // A load racing a store from another port sees the old or the new value.
      item.data = rand32();
      req_q[round % 4].push_back(item);
      txs.delete();
      txs.push_back(push_pair((round + 2) % 4, alloc_tag((round + 2) % 4, round), addr));
      wait_idle("store and load from two ports");
      mem_resolve(addr, item.data);
      load_back('{addr}, "after the race");
    end

    wait_idle("ordering");
    check_registers("ordering", 1'b1);
  endtask

  // Pairs from one slice to one port: each operand goes with its load and parks before the result.
  task automatic pair_fill(input int port, input int slice, input int count);
    for (int k = 0; k < count; k++)
      void'(push_pair(k % 4, alloc_tag(port, slice), stream_addr(0, k % 4, k % 4, k % 16)));
    while (!queues_empty())
      @(posedge clk);
    wait_cycles(60);
  endtask

  task automatic release_pairs(input int port, input string what);
    pair_withhold[port] = 1'b0;
    wait_pairs(400, what);
  endtask

  // With the port's pair credits withheld, 13 pairs from one slice fill the neighbour (4) and the column
  // up to the slice's pair egress, and a fourteenth keeps its result at the head. The count was measured,
  // because the output queue depth is not a port property, and fills of 12 and 14 guard it. An operand
  // sent 4 cycles after its load meets the result at the heads in one cycle (a later operand makes the
  // pair later by as much), and offsets 3 and 5 cover the cycles beside it.
  localparam int EGRESS_FILL = 13;
  localparam int MEET_OFFSET = 4;

  // Result and operand of one empty entry with equal tags in one cycle, no pair slot free
  task automatic meet_without_slot(input int port, input int slice, input int fill, input int offset);
    bit [11:0] tag;
    int tx;
    int base;
    pair_withhold[port] = 1'b1;
    pair_fill(port, slice, fill);
    tag = alloc_tag(port, slice);
    tx = new_tx(tag, rand32(), 1'b1);
    base = cycle + 4;
    req_q[0].push_back('{tx: tx, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag,
                        addr: stream_addr(0, 0, (slice + 1) % 4, offset), data: 32'd0, not_before: base});
    opd_q[1].push_back('{tx: tx, tag: tag, value: tx_opd_value[tx], not_before: base + offset});
    wait_cycles(40);
    if (tx_done[tx])
      fail($sformatf("slice %0d fill %0d: pair left while port %0d held no credit", slice, fill, port));
    release_pairs(port, $sformatf("slice %0d to port %0d, meeting with the pair egress full (fill %0d, offset %0d)",
                                  slice, port, fill, offset));
  endtask

  // The order of the pipeline model's counterexample, with two slots free: an operand parks, its result
  // pairs, a result and an operand pair directly into the last slot, and a result and an operand for
  // that same entry arrive together with no slot left.
  task automatic meet_after_direct_pair(input int port, input int slice, input int fill);
    bit [11:0] tag_parked;
    bit [11:0] tag_direct;
    int tx_parked;
    int tx_direct;
    int tx_again;
    int base;
    pair_withhold[port] = 1'b1;
    pair_fill(port, slice, fill);
    tag_parked = alloc_tag(port, slice);
    tag_direct = alloc_tag(port, slice);
    tx_parked = new_tx(tag_parked, rand32(), 1'b1);
    tx_direct = new_tx(tag_direct, rand32(), 1'b1);
    tx_again = new_tx(tag_direct, rand32(), 1'b1);
    follow_entry(tx_again);
    push_operand(3, tx_parked, tag_parked, tx_opd_value[tx_parked]);
    wait_cycles(30);
    base = cycle + 4;
    req_q[0].push_back('{tx: tx_parked, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag_parked,
                        addr: stream_addr(0, 0, slice, 1), data: 32'd0, not_before: base});
    req_q[0].push_back('{tx: tx_direct, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag_direct,
                        addr: stream_addr(0, 0, (slice + 1) % 4, 2), data: 32'd0, not_before: base + 2});
    req_q[0].push_back('{tx: tx_again, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag_direct,
                        addr: stream_addr(0, 0, (slice + 2) % 4, 3), data: 32'd0, not_before: base + 3});
    opd_q[1].push_back('{tx: tx_direct, tag: tag_direct, value: tx_opd_value[tx_direct],
                        not_before: base + 2 + MEET_OFFSET});
    opd_q[1].push_back('{tx: tx_again, tag: tag_direct, value: tx_opd_value[tx_again],
                        not_before: base + 3 + MEET_OFFSET});
    wait_cycles(40);
    release_pairs(port, $sformatf("slice %0d to port %0d, direct pair into the last slot, then the same entry again (fill %0d)",
                                  slice, port, fill));
  endtask

  // 6. Tag table: direct pairs, write buffer, read port, flags, clear
  task automatic run_tags();
    int txs [$];
    int base;
    power_on();
    fill_spread(0, 16);

    // Result and operand for one entry meeting around the same cycle pair directly, in every slice.
    base = cycle + 20;
    for (int i = 0; i < 40; i++) begin
      bit [11:0] tag;
      int tx;
      int d;
      d = i / 4;
      tag = make_tag(i % 4, i % 4, 20 + i, d % 2);
      tx = new_tx(tag, rand32(), 1'b1);
      req_q[0].push_back('{tx: tx, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag,
                          addr: stream_addr(0, 0, (i + d) % 4, d), data: 32'd0, not_before: base + 20 * i});
      opd_q[1].push_back('{tx: tx, tag: tag, value: tx_opd_value[tx], not_before: base + 20 * i + d});
    end
    wait_pairs(1200, "direct pairs");

    // Slice 1: a result and an operand for two empty entries park together, one in the write buffer,
    // then their partners follow at once; the entries are used again afterwards.
    for (int round = 0; round < 3; round++)
      for (int d = 1; d < 8; d++) begin
        bit [11:0] tag_a;
        bit [11:0] tag_b;
        int tx_a;
        int tx_b;
        base = cycle + 10;
        tag_a = make_tag(2, 1, 40 + d, round % 2);
        tag_b = make_tag(3, 1, 60 + d, round % 2);
        tx_a = new_tx(tag_a, rand32(), 1'b1);
        tx_b = new_tx(tag_b, rand32(), 1'b1);
        req_q[0].push_back('{tx: tx_a, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag_a,
                            addr: stream_addr(0, 0, 2, d), data: 32'd0, not_before: base});
        opd_q[1].push_back('{tx: tx_b, tag: tag_b, value: tx_opd_value[tx_b], not_before: base + 4});
        opd_q[2].push_back('{tx: tx_a, tag: tag_a, value: tx_opd_value[tx_a], not_before: base + 4 + d});
        req_q[3].push_back('{tx: tx_b, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag_b,
                            addr: stream_addr(0, 3, 0, d), data: 32'd0, not_before: base + d - 1});
        wait_pairs(200, "write buffer");
      end

    // Two operands wait in the write buffer while two results hold the write port, and a third
    // result meets the second operand there.
    for (int s = 0; s < SLICES; s++)
      for (int d = 0; d < 8; d++) begin
        bit [11:0] tags [4];
        int txs_buffer [4];
        base = cycle + 10;
        for (int j = 0; j < 4; j++) begin
          tags[j] = make_tag(j, s, 70 + j, d % 2);
          txs_buffer[j] = new_tx(tags[j], rand32(), 1'b1);
        end
        for (int j = 0; j < 3; j++) begin
          int which;
          which = (j == 2) ? 3 : j;
          req_q[2].push_back('{tx: txs_buffer[which], store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0,
                              tag: tags[which], addr: stream_addr(0, 2, j, d), data: 32'd0, not_before: base + j});
        end
        for (int j = 2; j < 4; j++)
          opd_q[3].push_back('{tx: txs_buffer[j], tag: tags[j], value: tx_opd_value[txs_buffer[j]],
                              not_before: base + d + j - 2});
        for (int j = 0; j < 2; j++)
          opd_q[3].push_back('{tx: txs_buffer[j], tag: tags[j], value: tx_opd_value[txs_buffer[j]], not_before: 0});
        push_load(2, txs_buffer[2], tags[2], stream_addr(0, 2, 3, d));
        wait_pairs(200, "second write buffer slot");
      end

    // Slice 2: two parked halves whose partners arrive together both want the read port.
    for (int d = 0; d < 6; d++) begin
      bit [11:0] tag_a;
      bit [11:0] tag_b;
      int tx_a;
      int tx_b;
      tag_a = make_tag(0, 2, 80 + d, 1);
      tag_b = make_tag(1, 2, 90 + d, 1);
      tx_a = new_tx(tag_a, rand32(), 1'b1);
      tx_b = new_tx(tag_b, rand32(), 1'b1);
      push_operand(0, tx_a, tag_a, tx_opd_value[tx_a]);
      push_load(1, tx_b, tag_b, stream_addr(0, 1, 3, d));
      wait_cycles(30);
      base = cycle + 5;
      req_q[2].push_back('{tx: tx_a, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag_a,
                          addr: stream_addr(0, 2, 0, d), data: 32'd0, not_before: base});
      opd_q[3].push_back('{tx: tx_b, tag: tag_b, value: tx_opd_value[tx_b], not_before: base + 2 + d});
      wait_pairs(200, "read port");
    end

    // Two slices send pairs to one port in the same cycles, with a slow consumer.
    pair_stall_pct = 50;
    for (int k = 0; k < 64; k++) begin
      void'(push_pair(0, alloc_tag(2, 0), stream_addr(0, 0, k % 4, k % 16)));
      void'(push_pair(1, alloc_tag(2, 1), stream_addr(0, 1, (k + 1) % 4, k % 16)));
    end
    wait_pairs(2000, "one port for two slices");
    pair_stall_pct = 0;

    // A result and an operand for one empty entry meet while the pair egress is full: both wait,
    // then pair once the port's credits return. The withheld port turns with the slice, so every
    // port's output queue is filled to its depth.
    for (int slice = 0; slice < SLICES; slice++)
      for (int fill = EGRESS_FILL - 1; fill <= EGRESS_FILL + 1; fill++)
        for (int offset = MEET_OFFSET - 1; offset <= MEET_OFFSET + 1; offset++)
          meet_without_slot((slice + 2) % 4, slice, fill, offset);
    for (int slice = 0; slice < SLICES; slice++)
      for (int fill = EGRESS_FILL - 3; fill <= EGRESS_FILL - 1; fill++)
        meet_after_direct_pair((slice + 3) % 4, slice, fill);
    ring_cycles(4);
    check_registers("meetings with the pair egress full", 1'b0);
    wait_idle("tags without flags");
    check_registers("tags without flags", 1'b1);

    // One flag at a time, each slice's dup_tag and tag_mismatch: TAGS shows exactly those raised so far.
    for (int k = 0; k < 8; k++) begin
      int slice;
      bit dup;
      bit [11:0] tag;
      bit [7:0] value;
      int tx;
      slice = (3 * k) % 4;
      dup = (k % 2 == 0) ^ (k >= 4);
      tag = make_tag(k % 4, slice, 120 + k, k % 2);
      tx = new_tx(tag, rand32(), 1'b1);
      push_operand(k % 4, tx, tag, tx_opd_value[tx]);
      if (dup)
        push_operand(k % 4, -1, tag, rand32());
      else
        req_q[k % 4].push_back('{tx: -1, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag ^ 12'h001,
                                addr: stream_addr(0, k % 4, k % 4, k), data: 32'd0, not_before: 0});
      wait_cycles(40);
      push_load(k % 4, tx, tag, stream_addr(0, k % 4, (k + 1) % 4, k));
      wait_pairs(200, "flag walk");
      if (dup)
        dup_expected[slice] = 1'b1;
      else
        mismatch_expected[slice] = 1'b1;
      ring_cycles(4);
      ring_read(REG_TAGS, value);
      if (value !== {mismatch_expected, dup_expected})
        fail($sformatf("flag walk step %0d: TAGS reads %h, expected %h", k, value, {mismatch_expected, dup_expected}));
    end

    // Slice 3: result and operand of one entry with different colours around the same cycle.
    // Whichever parks, the other is dropped as a mismatch; a clear removes the parked half.
    base = cycle + 20;
    for (int d = 0; d < 8; d++) begin
      bit [11:0] tag;
      tag = make_tag(1, 3, 100 + d, 0);
      req_q[0].push_back('{tx: -1, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag,
                          addr: stream_addr(0, 0, d % 4, d), data: 32'd0, not_before: base + 20 * d});
      opd_q[2].push_back('{tx: -1, tag: tag ^ 12'h001, value: rand32(), not_before: base + 20 * d + d});
    end
    wait_cycles(220);
    mismatch_expected[3] = 1'b1;
    wait_idle("colour race");
    clear_table("colour race");
    check_registers("colour race", 1'b1);

    // Duplicates and mismatches in a set order, from the reference model
    play_vectors("tests/cases/tags.hex");

    // A core reset clears the flags.
    core_reset(CORE_RESET_MIN);
    wait_ports_ready(400, "tags reset");
    wait_commit("tags reset");
    check_registers("tags after reset", 1'b1);

    // Parked operand, then its result and a second operand with the same tag reach the heads together.
    // Both heads are judged on the entry at the start of the cycle, so the result pairs with the parked
    // value and the second operand is dropped with dup_tag. The entry must be empty afterwards.
    for (int slice = 0; slice < SLICES; slice++)
      for (int offset = MEET_OFFSET; offset >= MEET_OFFSET - 1; offset--) begin
        bit [11:0] tag;
        bit [7:0] value;
        int tx;
        tag = make_tag(slice, slice, 124 + offset - MEET_OFFSET, offset % 2);
        tx = new_tx(tag, rand32(), 1'b1);
        push_operand(2, tx, tag, tx_opd_value[tx]);
        wait_cycles(30);
        base = cycle + 4;
        req_q[0].push_back('{tx: tx, store: 1'b0, merge: 1'b0, force_seq: 1'b0, seq: 9'd0, tag: tag,
                            addr: stream_addr(0, 0, (slice + 1) % 4, offset), data: 32'd0, not_before: base});
        opd_q[1].push_back('{tx: -1, tag: tag, value: ~tx_opd_value[tx], not_before: base + offset});
        wait_pairs(200, "result and duplicate operand at the heads");
        wait_cycles(20);
        dup_expected[slice] = 1'b1;
        ring_cycles(4);
        ring_read(REG_TAGS, value);
        if (value !== {mismatch_expected, dup_expected})
          fail($sformatf("slice %0d, duplicate operand %0d cycles after its load: TAGS reads %h, expected %h",
                         slice, offset, value, {mismatch_expected, dup_expected}));
        void'(push_pair(slice, tag, stream_addr(0, slice, slice, offset)));
        wait_pairs(200, "entry after the duplicate");
        ring_cycles(4);
        ring_read(REG_TAGS, value);
        if (value !== {mismatch_expected, dup_expected})
          fail($sformatf("slice %0d, entry used again after a duplicate: TAGS reads %h, expected %h",
                         slice, value, {mismatch_expected, dup_expected}));
      end

    // Clear with the column idle: parked results vanish, their operands then park and meet new loads.
    txs.delete();
    for (int k = 0; k < 8; k++) begin
      bit [11:0] tag;
      int tx;
      tag = make_tag(k % 4, k % 4, 110 + k, 1);
      tx = new_tx(tag, rand32(), 1'b1);
      push_load(k % 4, tx, tag, stream_addr(0, k % 4, (k + 1) % 4, k));
      txs.push_back(tx);
    end
    wait_cycles(60);
    clear_table("clear");
    foreach (txs[k])
      void'(push_pair(k % 4, tx_tag[txs[k]], stream_addr(0, k % 4, (k + 2) % 4, k)));
    wait_idle("after clear");
    check_registers("tags end", 1'b1);
  endtask

  // 7. Ring: registers, back-to-back writes, commits under traffic, ring reset and a clear-only write
  task automatic run_ring();
    bit [7:0] value;
    int ids [$];
    power_on();
    fill_probes(0);

    // Every register; 4 to 7 read 0 and ignore writes.
    for (int addr = 4; addr < 8; addr++) begin
      ring_write(addr, 8'hff);
      ring_read(addr, value);
      if (value !== 8'h00)
        fail($sformatf("ring register %0d reads %h", addr, value));
    end
    check_registers("ring registers", 1'b1);

    // A frame for another node passes with its hop count decremented and leaves MODE alone.
    ids.push_back(ring_send({1'b1, 4'd3, 3'(REG_MODE)}, 8'h02));
    ids.push_back(ring_send({1'b0, 4'd1, 3'(REG_STATUS)}, 8'h5a));
    foreach (ids[i])
      ring_wait(ids[i]);
    check_registers("foreign frames", 1'b1);

    // A header with no data flit ends its frame and writes nothing; STATUS and TAGS ignore writes.
    ring_wait(ring_send_lone({1'b1, 4'd0, 3'(REG_MODE)}));
    ring_wait(ring_send_lone({1'b1, 4'd2, 3'(REG_CLEAR)}));
    ring_write(REG_STATUS, 8'hff);
    ring_write(REG_TAGS, 8'hff);
    check_registers("lone headers and read-only writes", 1'b1);

    // Back-to-back writes to MODE: the last one holds.
    mode_set = 4'b0111;
    ids.delete();
    ids.push_back(ring_post_write(REG_MODE, 8'h01));
    ids.push_back(ring_post_write(REG_MODE, 8'h02));
    foreach (ids[i])
      ring_wait(ids[i]);
    wait_commit("back-to-back MODE");
    mode_set = 4'b0100;
    check_registers("back-to-back MODE", 1'b1);
    probe_mode("mode 2 after back-to-back writes");

    // MODE and CLEAR back to back: both take effect.
    for (int k = 0; k < 4; k++)
      push_load(k, new_tx(make_tag(k, k, 5, 0), rand32(), 1'b1), make_tag(k, k, 5, 0), probe_addrs[k]);
    wait_cycles(60);
    mode_set = 4'b0110;
    ids.delete();
    ids.push_back(ring_post_write(REG_MODE, 8'h01));
    ids.push_back(ring_post_write(REG_CLEAR, 8'h01));
    foreach (ids[i])
      ring_wait(ids[i]);
    wait_commit("MODE and CLEAR");
    cancel_parked();
    mode_set = 4'b0010;
    check_registers("MODE and CLEAR", 1'b1);
    probe_mode("mode 1 after MODE and CLEAR");
    for (int k = 0; k < 4; k++)
      void'(push_pair(k, make_tag(k, k, 5, 0), probe_addrs[k]));
    wait_pairs(200, "entries after clear");

    // A read during a commit, and commits with traffic in flight on words that map alike in modes 0 and 1
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 120; k++) begin
          bit [11:0] addr;
          addr = stream_addr(0, p, (p + k) % 4, rand_below(64));
          addr[3:2] = addr[1:0];
          if (rand_below(100) < 30)
            push_store(p, addr, rand32());
          else
            void'(push_pair(p, alloc_tag(p, (p + k + 1) % 4), addr));
        end
      wait_cycles(20 + 7 * round);
      mode_set = 4'b0011;
      ids.delete();
      ids.push_back(ring_post_write(REG_MODE, 8'(round % 2)));
      ids.push_back(ring_send({1'b0, 4'd0, 3'(REG_STATUS)}, 8'h78));
      foreach (ids[i])
        ring_wait(ids[i]);
      wait_pairs(2000, "commit under traffic");
      wait_commit("commit under traffic");
      mode_set = 4'b0001 << (round % 2);
    end
    wait_idle("commit under traffic");
    check_registers("commit under traffic", 1'b1);

    // A mode change under loads that tell the modes apart: each port switches once, in order.
    commit_mode(0, "mode 0 before the switch");
    begin
      int txs [PORTS][$];
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 40; k++)
          txs[p].push_back(push_pair(p, alloc_tag(p, (p + k) % 4), probe_addrs[(p + k) % 8]));
      wait_cycles(12);
      mode_set = 4'b0011;
      ring_write(REG_MODE, 8'h01);
      wait_pairs(2000, "switch under loads");
      wait_commit("switch under loads");
      mode_set = 4'b0010;
      for (int p = 0; p < PORTS; p++) begin
        int switched;
        switched = 0;
        for (int k = 0; k < txs[p].size(); k++) begin
          int tx;
          bit in_new;
          tx = txs[p][k];
          in_new = tx_pair_load[tx] !== mem_value[word_of(0, probe_addrs[(p + k) % 8])][0];
          if (in_new)
            switched = 1;
          else if (switched)
            fail($sformatf("port %0d load %0d uses the old mode after a newer load used the new one", p, k));
        end
      end
    end
    check_registers("switch under loads", 1'b1);

    // A commit copied behind a full DQ waits until the DQ has drained and 4 more cycles have passed, and the
    // port's request credits stop for all that time.
    begin
      int gap;
      for (int k = 0; k < 400; k++)
        push_store(0, stream_addr(1, 0, 2, k % 64), rand32());
      wait_cycles(80);
      credit_log[0].delete();
      credit_log_on = 1'b1;
      ring_write(REG_MODE, 8'h01);
      wait_commit("commit behind a full DQ");
      credit_log_on = 1'b0;
      gap = 0;
      for (int i = 1; i < credit_log[0].size(); i++)
        if (credit_log[0][i] - credit_log[0][i - 1] > gap)
          gap = credit_log[0][i] - credit_log[0][i - 1];
      $display("request credits at port 0 paused %0d cycles for a commit behind a full DQ", gap);
      if (gap < DQ_DEPTH + 4)
        fail($sformatf("commit behind a full DQ paused the request credits for only %0d cycles, at least %0d expected",
                       gap, DQ_DEPTH + 4));
      wait_idle("commit behind a full DQ");
    end

    // Tokens after a clear. Ports 1 to 3 keep slice 2's DQ full up to the CLEAR write and send nothing
    // more. Once a ring read of CLEAR gives 0, port 0 sends a load and its operand, which must make
    // exactly one pair after the clear. The first 0 comes about 68 cycles after the write, while the
    // stores in flight drain in about 50, so the commit has usually been applied by then.
    for (int round = 0; round < 4; round++) begin
      int id;
      int polls;
      int tx;
      bit [11:0] tag;
      for (int p = 1; p < PORTS; p++)
        for (int k = 0; k < 200; k++)
          push_store(p, stream_addr(1, p, 2, k % 64), rand32());
      wait_cycles(100 + 3 * round);

      // The stores stop as the write's header goes out, and reads follow back to back.
      id = ring_post_write(REG_CLEAR, 8'h01);
      while (!(ring_current.id == id && ring_sending_data))
        @(posedge clk);
      for (int p = 1; p < PORTS; p++)
        req_q[p].delete();
      ids.delete();
      ids.push_back(ring_send({1'b0, 4'd0, 3'(REG_CLEAR)}, 8'h78));
      ids.push_back(ring_send({1'b0, 4'd0, 3'(REG_CLEAR)}, 8'h78));
      polls = 0;
      value = 8'h01;
      while (value !== 8'h00 && polls < 40) begin
        while (!ring_answered[ids[0]])
          @(posedge clk);
        if (!ring_response.exists(ids[0]))
          fail($sformatf("CLEAR poll %0d lost", polls));
        else
          value = ring_response[ids[0]];
        void'(ids.pop_front());
        ids.push_back(ring_send({1'b0, 4'd0, 3'(REG_CLEAR)}, 8'h78));
        polls++;
      end
      if (value !== 8'h00)
        fail($sformatf("CLEAR reads %h after %0d polls", value, polls));
      cancel_parked();
      tag = alloc_tag(0, round);
      tx = new_tx(tag, rand32(), 1'b1);
      push_operand(0, tx, tag, tx_opd_value[tx]);
      push_load(0, tx, tag, stream_addr(1, 0, (round + 1) % 4, round));
      wait_pairs(400, "load and operand after CLEAR reads 0");
      wait_commit("load and operand after CLEAR reads 0");
      $display("load after CLEAR read 0 in round %0d: %0d polls, pair after %0d cycles", round, polls,
               tx_pair_cycle[tx] - tx_load_cycle[tx]);
      wait_idle("load and operand after CLEAR reads 0");
    end
    check_registers("tokens after a clear", 1'b1);

    // Mode 2, then a ring reset alone: MODE reads 0, the core keeps mode 2 through a clear-only write.
    commit_mode(2, "mode 2 before ring reset");
    probe_mode("mode 2 before ring reset");
    ring_reset(RING_RESET_MIN);
    check_registers("after ring reset", 1'b1);
    clear_table("clear-only write after ring reset");
    check_registers("clear-only write", 1'b1);
    probe_mode("mode kept after clear-only write");

    // CLEAR reads 1 until the commit is acknowledged, and a write of 0 is ignored.
    clear_table("clear");
    ids.delete();
    ids.push_back(ring_post_write(REG_CLEAR, 8'hfe));
    ids.push_back(ring_send({1'b0, 4'd0, 3'(REG_CLEAR)}, 8'h78));
    foreach (ids[i])
      ring_wait(ids[i]);
    if (ring_response[ids[1]] !== 8'h00)
      fail($sformatf("CLEAR reads %h right after a write of fe, expected 00", ring_response[ids[1]]));
    wait_commit("CLEAR write of 0");
    check_registers("ring end", 1'b1);
  endtask

  // Spread traffic with some stores, kept going for a while
  task automatic push_background(input int mode, input int count);
    push_spread_pairs(mode, count, 64, 25);
  endtask

  // 8. Core reset alone
  task automatic run_reset_core();
    int first_send;
    int window;
    bit [11:0] addr;
    bit [31:0] data;
    power_on();
    fill_probes(0);

    // Mid-traffic in mode 2, then a store in the first cycle that credits allow
    commit_mode(2, "mode 2");
    fill_spread(2, 8);
    push_background(2, 400);
    wait_cycles(150);
    core_reset(CORE_RESET_MIN);
    for (int p = 0; p < PORTS; p++)
      seq_next[p] = 9'(rand32());
    addr = stream_addr(2, 1, 3, 5);
    data = rand32();
    push_store(1, addr, data);
    while (req_q[1].size() != 0)
      @(posedge clk);
    first_send = last_req_cycle;
    $display("first request after core reset at %0d cycles after release", first_send - core_release_cycle);
    push_background(2, 200);
    wait_idle("after core reset");
    check_registers("after core reset", 1'b1);

    // The store went to its mode-2 word: read it back in mode 0 through another address.
    commit_mode(0, "mode 0 after reset");
    load_back('{addr_of(0, word_of(2, addr))}, "store after reset");
    probe_mode("mode 0");

    // Core reset in each cycle of a stream of pairs from slice 0. Every operand is parked first, so the
    // slice issues a pair in nearly every cycle while the results come in. Once the reset has acted, no
    // pair valid may rise before a new load has been sent.
    for (int offset = 4; offset < 24; offset++) begin
      int txs [$];
      for (int k = 0; k < 16; k++) begin
        bit [11:0] tag;
        tag = alloc_tag(k % 4, 0);
        txs.push_back(new_tx(tag, rand32(), 1'b1));
        push_operand(k % 4, txs[k], tag, tx_opd_value[txs[k]]);
      end
      while (!queues_empty())
        @(posedge clk);
      wait_cycles(30);
      foreach (txs[k])
        push_load(k % 4, txs[k], tx_tag[txs[k]], stream_addr(0, k % 4, (k + k / 4) % 4, offset));
      while (!tx_load_sent[txs[0]])
        @(posedge clk);
      wait_cycles(offset);
      core_reset(CORE_RESET_MIN);
      pair_quiet = 1'b1;
      wait_ports_ready(600, "reset in a pair stream");
      wait_cycles(40);
      pair_quiet = 1'b0;
    end
    load_back('{probe_addrs[0]}, "after resets in a pair stream");

    // Core reset in each core cycle of a configuration handshake; the mode then follows the shadow.
    window = 48;
    void'($value$plusargs("handshake_cycles=%d", window));
    for (int offset = 0; offset < window; offset++) begin
      int mode;
      int id;
      mode = 1 + offset % 2;
      mode_set = mode_set | (4'b0001 << mode);
      id = ring_post_write(REG_MODE, 8'(mode));
      ring_wait(id);
      wait_cycles(offset);
      core_reset(CORE_RESET_MIN);
      wait_ports_ready(600, "reset during handshake");
      check_first_grant("reset during handshake");
      wait_commit("reset during handshake");
      mode_set = 4'b0001 << mode;
      if (offset % 6 == 0)
        check_registers("reset during handshake", 1'b1);
      load_back('{probe_addrs[offset % 8]}, "mode after reset during handshake");
    end
    probe_mode("after handshake resets");
    check_registers("reset_core end", 1'b1);
  endtask

  // 9. Ring reset alone
  task automatic run_reset_ring();
    int modes [3] = '{1, 2, 0};
    int window;
    int first_taken;
    power_on();
    fill_probes(0);
    commit_mode(1, "mode 1");

    // Mid-traffic: the core keeps running and loses nothing.
    push_background(1, 500);
    wait_cycles(120);
    ring_reset(RING_RESET_MIN);
    wait_idle("ring reset in traffic");
    check_registers("ring reset in traffic", 1'b1);
    probe_mode("mode kept through ring reset");

    // Ring reset in each ring cycle of a handshake, then at once a second write.
    window = 8;
    for (int offset = 0; offset < window; offset++) begin
      int old_mode;
      int new_mode;
      int last_mode;
      int id;
      old_mode = modes[offset % 3];
      new_mode = modes[(offset + 1) % 3];
      last_mode = modes[(offset + 2) % 3];
      commit_mode(old_mode, "old mode");
      mode_set = (4'b0001 << old_mode) | (4'b0001 << new_mode);
      id = ring_post_write(REG_MODE, 8'(new_mode));
      ring_wait(id);
      ring_cycles(offset);
      ring_reset(RING_RESET_MIN);

      // Odd offsets look at the core's mode before the second write: old or new.
      if (offset % 2 == 1) begin
        wait_cycles(40);
        probe_mode("old or new mode after ring reset");
      end
      commit_mode(last_mode, "second write after ring reset");
      load_back('{probe_addrs[offset], probe_addrs[(offset + 3) % 8]}, "second write after ring reset");
      check_registers("handshake ring reset", 1'b1);
    end

    // First header after a ring reset with the acknowledge low: due at the fourth ring_clk edge.
    first_taken = -1;
    for (int offset = 2; offset < 8 && first_taken < 0; offset++) begin
      bit taken;
      ring_probe_after_reset(offset, taken);
      if (taken)
        first_taken = offset;
    end
    if (first_taken < 0)
      fail("no header taken up to ring cycle 8 after the ring reset's release");
    else begin
      $display("first header taken in ring cycle %0d after the ring reset's release", first_taken + 1);
      if (first_taken != 3)
        fail($sformatf("first header after a ring reset taken in ring cycle %0d, expected the fourth", first_taken + 1));
    end
    check_registers("after the first header", 1'b1);
    probe_mode("mode kept through the probes");
  endtask

  // The first probe tells which of the allowed modes the core applies; every other probe must agree.
  task automatic settle_mode(input bit [3:0] allowed, input string what, output int mode);
    int tx;
    bit [31:0] value;
    mode_set = 4'b0111;
    tx = push_pair(0, alloc_tag(0, 0), probe_addrs[0]);
    wait_pairs(300, what);
    value = tx_pair_load[tx];
    mode = -1;
    for (int m = 0; m < 3; m++) begin
      int w;
      w = word_of(m, probe_addrs[0]);
      if (allowed[m] && mode < 0)
        for (int i = 0; i < mem_value[w].size(); i++)
          if (mem_value[w][i] === value)
            mode = m;
    end

    // Otherwise name the mode the core does apply and go on from there.
    if (mode < 0) begin
      for (int m = 0; m < 3; m++) begin
        int w;
        w = word_of(m, probe_addrs[0]);
        if (mode < 0)
          for (int i = 0; i < mem_value[w].size(); i++)
            if (mem_value[w][i] === value)
              mode = m;
      end
      fail($sformatf("%s: the core applies mode %0d, allowed %b", what, mode, allowed));
      if (mode < 0)
        mode = 0;
    end
    mode_set = 4'b0001 << mode;
    probe_mode(what);
  endtask

  // 10. Both resets together, then traffic
  // Rounds 0 to 3 hold the core until the ring reset has been low for its minimum length, as the
  // specification asks: the core comes back in mode 0. Rounds 4 and 5 release the core at its own
  // minimum, which lets it take a commit of the old shadow, so either mode is allowed there. With the
  // core reset a ring cycle ahead, round 4 does come back in the old mode.
  task automatic run_reset_both();
    int mode;
    power_on();
    fill_probes(0);
    for (int round = 0; round < 6; round++) begin
      int old_mode;
      bit [3:0] allowed;
      string what;
      old_mode = 1 + round % 2;
      commit_mode(old_mode, "mode before both resets");
      push_background(old_mode, 300);
      wait_cycles(60 + 13 * round);

      @(posedge ring_clk);
      core_wait_ring = (round < 4) ? ring_resets_started : -1;
      case (round)
        1: fork
            core_reset(CORE_RESET_MIN);
            begin
              ring_cycles(2);
              ring_reset(RING_RESET_MIN);
            end
          join
        2: fork
            ring_reset(RING_RESET_MIN);
            begin
              ring_cycles(2);
              core_reset(CORE_RESET_MIN);
            end
          join
        3: fork
            ring_reset(2 * RING_RESET_MIN);
            core_reset(CORE_RESET_MIN);
          join
        4: fork
            core_reset(CORE_RESET_MIN);
            begin
              ring_cycles(1);
              ring_reset(RING_RESET_MIN);
            end
          join
        default: fork
            ring_reset(RING_RESET_MIN);
            core_reset(CORE_RESET_MIN);
          join
      endcase
      $display("both resets, round %0d: core held %0d cycles, released %0.1f ns after the ring reset was asserted",
               round, core_release_cycle - core_assert_cycle, core_release_time - ring_assert_time);

      what = $sformatf("both resets, round %0d from mode %0d", round, old_mode);
      allowed = (round < 4) ? 4'b0001 : 4'b0001 | (4'b0001 << old_mode);
      wait_commit(what);
      wait_ports_ready(600, what);
      check_first_grant(what);
      check_registers(what, 1'b1);
      settle_mode(allowed, what, mode);
      $display("%s: the core applies mode %0d", what, mode);
      push_background(mode, 200);
      wait_idle(what);
    end
    check_registers("reset_both end", 1'b1);
  endtask

  // 11. Full rate to the south slices only
  task automatic run_south();
    real mem_rate;
    real opd_rate;
    power_on();
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 128; k++)
        push_store(p, stream_addr(0, p, 2 + (p + k) % 2, k / 2), rand32());
    wait_idle("south fill");

    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 1200; k++) begin
        int slice;
        slice = 2 + (p + k) % 2;
        void'(push_pair(p, alloc_tag(p + 2, 2 + (p + k + 1) % 2), stream_addr(0, p, slice, rand_below(64))));
      end
    measure(100, 800, mem_rate, opd_rate);
    wait_pairs(2000, "south");
    $display("FIGURE south_mem_tokens_per_cycle %0.3f", mem_rate);
    $display("FIGURE south_operand_tokens_per_cycle %0.3f", opd_rate);
    if (mem_rate < 1.95 || opd_rate < 1.95)
      fail($sformatf("two south slices take %0.3f memory and %0.3f operand tokens a cycle, expected 2.0", mem_rate, opd_rate));

    // All four ports at once to the south slices
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 400; k++)
        void'(push_pair(p, alloc_tag(rand_below(4), 2 + rand_below(2)), stream_addr(0, p, 2 + (p + k) % 2, rand_below(64))));
    wait_pairs(3000, "south from four ports");
    wait_idle("south");
    check_registers("south", 1'b1);
  endtask
