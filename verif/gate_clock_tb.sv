// Gated macro clocks of one slice, checked against their enables every cycle

module gate_clock_tb;

  import spm_pkg::*;

  // Run lengths in cycles
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 24;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int DRAIN_CYCLES = 80;
  localparam int SCAN_CYCLES = 16;

  // Clocks under check: the six gate outputs, then the six macro pins they feed
  localparam int GATES = NUM_BANKS + 2;
  localparam int CLOCKS = 2 * GATES;
  localparam int READ_GATE = NUM_BANKS;
  localparam int WRITE_GATE = NUM_BANKS + 1;

  // Core clock near 900 MHz
  // Checks are made a quarter period after each edge, so they never share a
  // time step with a clock edge or with the bench's own drive.
  localparam real HALF_PERIOD = 0.556;
  localparam real QUARTER_PERIOD = 0.278;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;

  always #(HALF_PERIOD) clk = !clk;

  // Slice
  logic rq_valid;
  logic [SLICE_REQ_W-1:0] rq_token;
  logic rq_credit;
  logic op_valid;
  logic [OPERAND_W-1:0] op_token;
  logic op_credit;
  logic ri_valid;
  logic [RESULT_W-1:0] ri_token;
  logic ri_credit;
  logic ro_valid;
  logic [RESULT_W-1:0] ro_token;
  logic ro_credit;
  logic pr_valid;
  logic [PAIR_W-1:0] pr_token;
  logic pr_credit;
  logic dup_tag;
  logic tag_mismatch;
  logic busy;
  logic [3:0] scan_out;

  spm_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .rq_valid(rq_valid),
    .rq_token(rq_token),
    .rq_credit(rq_credit),
    .op_valid(op_valid),
    .op_token(op_token),
    .op_credit(op_credit),
    .ri_valid(ri_valid),
    .ri_token(ri_token),
    .ri_credit(ri_credit),
    .ro_valid(ro_valid),
    .ro_token(ro_token),
    .ro_credit(ro_credit),
    .pr_valid(pr_valid),
    .pr_token(pr_token),
    .pr_credit(pr_credit),
    .cfg_clear(1'b0),
    .dup_tag(dup_tag),
    .tag_mismatch(tag_mismatch),
    .busy(busy),
    .scan_en(scan_en),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  // Probes
  // The enable of each clock is taken at its macro's pin, so a gate whose
  // enable differs from the macro's, or a macro on the wrong clock, is seen.
  logic [CLOCKS-1:0] gated;
  logic [CLOCKS-1:0] enable;
  logic [NUM_BANKS-1:0] bank_write;
  string clock_name [CLOCKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_probe
    assign gated[bank] = dut.u_banks.g_bank[bank].bank_clk;
    assign gated[GATES + bank] = dut.u_banks.g_bank[bank].u_sram.u_macro.clk;
    assign enable[bank] = dut.u_banks.g_bank[bank].u_sram.u_macro.ce_in;
    assign enable[GATES + bank] = dut.u_banks.g_bank[bank].u_sram.u_macro.ce_in;
    assign bank_write[bank] = dut.u_banks.g_bank[bank].u_sram.u_macro.we_in;

    initial begin
      clock_name[bank] = $sformatf("u_banks.g_bank[%0d].bank_clk", bank);
      clock_name[GATES + bank] = $sformatf("u_banks.g_bank[%0d].u_sram.u_macro.clk", bank);
    end
  end

  assign gated[READ_GATE] = dut.u_tag_table.read_clk;
  assign gated[WRITE_GATE] = dut.u_tag_table.write_clk;
  assign gated[GATES + READ_GATE] = dut.u_tag_table.u_macro.rclk;
  assign gated[GATES + WRITE_GATE] = dut.u_tag_table.u_macro.wclk;
  assign enable[READ_GATE] = dut.u_tag_table.u_macro.ren_in;
  assign enable[WRITE_GATE] = dut.u_tag_table.u_macro.wen_in;
  assign enable[GATES + READ_GATE] = dut.u_tag_table.u_macro.ren_in;
  assign enable[GATES + WRITE_GATE] = dut.u_tag_table.u_macro.wen_in;

  initial begin
    clock_name[READ_GATE] = "u_tag_table.read_clk";
    clock_name[WRITE_GATE] = "u_tag_table.write_clk";
    clock_name[GATES + READ_GATE] = "u_tag_table.u_macro.rclk";
    clock_name[GATES + WRITE_GATE] = "u_tag_table.u_macro.wclk";
  end

  // Rising edges of each clock
  int unsigned rises [CLOCKS];

  for (genvar index = 0; index < CLOCKS; index++) begin : g_rise
    initial rises[index] = 0;

    always @(posedge gated[index]) begin
      rises[index] = rises[index] + 1;
    end
  end

  // Checker
  //
  // The enables and scan_en are sampled in the low phase before an edge, as
  // the gate's latch takes them, and give the pulses due in the high phase
  // after it. Each window runs from one low-phase sample to the next, so it
  // holds exactly one high phase and its two clock edges.
  logic armed = 1'b0;
  logic due_known = 1'b0;
  logic [CLOCKS-1:0] due;
  logic [CLOCKS-1:0] due_enable;
  logic due_scan;
  int unsigned counted [CLOCKS];
  int cycle = 0;
  int checked_cycles = 0;
  int failures = 0;
  string first_failure = "";

  // Activity seen by the checker
  int bank_reads [NUM_BANKS];
  int bank_writes [NUM_BANKS];
  int table_reads = 0;
  int table_writes = 0;
  int scan_cycles = 0;

  initial begin
    for (int index = 0; index < CLOCKS; index++) begin
      counted[index] = 0;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_reads[bank] = 0;
      bank_writes[bank] = 0;
    end
  end

  function automatic void record(input string line);
    if (failures == 0) begin
      first_failure = line;
    end
    if (failures < 10) begin
      $display("ERROR %s", line);
    end
    failures++;
  endfunction

  function automatic void fail(input int index, input string what);
    record($sformatf("%s cycle %0d: %s (enable %b, scan_en %b)", clock_name[index], cycle, what,
                     due_enable[index], due_scan));
  endfunction

  // High phase
  always @(posedge clk) begin
    cycle++;
    #(QUARTER_PERIOD);
    if (due_known) begin
      for (int index = 0; index < CLOCKS; index++) begin
        if (gated[index] !== due[index]) begin
          fail(index, $sformatf("level %b in the high phase, %b due", gated[index], due[index]));
        end
      end
    end
  end

  // Low phase: judge the window, then sample the enables for the next edge
  always @(negedge clk) begin
    #(QUARTER_PERIOD);
    for (int index = 0; index < CLOCKS; index++) begin
      int unsigned pulses;

      pulses = rises[index] - counted[index];
      counted[index] = rises[index];
      if (due_known) begin
        if (gated[index] !== 1'b0) begin
          fail(index, $sformatf("level %b in the low phase", gated[index]));
        end
        if (pulses != ((due[index] === 1'b1) ? 1 : 0)) begin
          fail(index, $sformatf("%0d rising edges in the cycle, %0d due", pulses, (due[index] === 1'b1) ? 1 : 0));
        end
      end
    end
    if (due_known) begin
      checked_cycles++;
    end

    due_enable = enable;
    due_scan = scan_en;
    due = enable | {CLOCKS{scan_en}};
    due_known = armed;
    if (armed) begin
      for (int index = 0; index < CLOCKS; index++) begin
        if ($isunknown(due[index])) begin
          fail(index, "enable or scan_en unknown");
        end
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (enable[bank] === 1'b1 && !scan_en) begin
          if (bank_write[bank] === 1'b1) begin
            bank_writes[bank]++;
          end else begin
            bank_reads[bank]++;
          end
        end
      end
      table_reads += (enable[READ_GATE] === 1'b1 && !scan_en);
      table_writes += (enable[WRITE_GATE] === 1'b1 && !scan_en);
      scan_cycles += (scan_en === 1'b1);
    end
  end

  // Link senders and receivers
  //
  // Each sender keeps the credits its receiver has granted, and the bench
  // grants the slice's two output links the depth of a receiving queue after
  // reset and one credit back for every token.
  logic traffic = 1'b0;
  int request_credits;
  int operand_credits;
  int result_credits;
  int result_grants;
  int pair_grants;
  logic [TAG_ENTRIES-1:0] entry_busy;
  logic [TAG_W-1:0] result_backlog [$];
  logic [TAG_W-1:0] operand_backlog [$];

  function automatic logic [SLICE_REQ_W-1:0] new_request();
    logic [SLICE_REQ_W-1:0] token;
    logic [LOCAL_ADDR_W-1:0] address;

    // A few rows per bank, so loads also meet waiting stores
    address = {2'($urandom_range(NUM_BANKS - 1)), 8'($urandom_range(7))};
    token = '0;
    token[SREQ_KIND] = ($urandom_range(99) < 45);
    token[SREQ_TAG_LSB +: TAG_W] = TAG_W'($urandom);
    token[SREQ_ADDR_LSB +: LOCAL_ADDR_W] = address;
    token[DATA_W-1:0] = $urandom;
    return token;
  endfunction

  // A tag goes to both halves at once, and its entry stays taken until its pair
  // has left, so no tag is a duplicate or a mismatch.
  task automatic new_tag();
    int entry;
    logic [TAG_W-1:0] tag;

    entry = $urandom_range(TAG_ENTRIES - 1);
    if (entry_busy[entry]) begin
      return;
    end
    entry_busy[entry] = 1'b1;
    tag = '0;
    tag[TAG_PORT_LSB +: 2] = 2'($urandom);
    tag[TAG_ENTRY_LSB +: ENTRY_W] = ENTRY_W'(entry);
    tag[TAG_COLOUR] = 1'($urandom);
    result_backlog.push_back(tag);
    operand_backlog.push_back(tag);
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      request_credits = 0;
      operand_credits = 0;
      result_credits = 0;
      result_grants = INGRESS_DEPTH;
      pair_grants = INGRESS_DEPTH;
      entry_busy = '0;
      result_backlog.delete();
      operand_backlog.delete();
      rq_valid <= 1'b0;
      rq_token <= '0;
      op_valid <= 1'b0;
      op_token <= '0;
      ri_valid <= 1'b0;
      ri_token <= '0;
      ro_credit <= 1'b0;
      pr_credit <= 1'b0;
    end else begin
      request_credits += rq_credit;
      operand_credits += op_credit;
      result_credits += ri_credit;

      if (traffic && request_credits > 0 && $urandom_range(99) < 70) begin
        request_credits--;
        rq_valid <= 1'b1;
        rq_token <= new_request();
      end else begin
        rq_valid <= 1'b0;
        rq_token <= '0;
      end

      if (traffic && $urandom_range(99) < 40) begin
        new_tag();
      end

      if (result_credits > 0 && result_backlog.size() > 0 && $urandom_range(99) < 50) begin
        result_credits--;
        ri_valid <= 1'b1;
        ri_token <= {result_backlog.pop_front(), DATA_W'($urandom)};
      end else begin
        ri_valid <= 1'b0;
        ri_token <= '0;
      end

      if (operand_credits > 0 && operand_backlog.size() > 0 && $urandom_range(99) < 50) begin
        operand_credits--;
        op_valid <= 1'b1;
        op_token <= {operand_backlog.pop_front(), DATA_W'($urandom)};
      end else begin
        op_valid <= 1'b0;
        op_token <= '0;
      end

      if (ro_valid) begin
        ro_credit <= 1'b1;
      end else if (result_grants > 0) begin
        ro_credit <= 1'b1;
        result_grants--;
      end else begin
        ro_credit <= 1'b0;
      end

      if (pr_valid) begin
        pr_credit <= 1'b1;
        entry_busy[pr_token[PAIR_TAG_LSB + TAG_ENTRY_LSB +: ENTRY_W]] = 1'b0;
      end else if (pair_grants > 0) begin
        pr_credit <= 1'b1;
        pair_grants--;
      end else begin
        pr_credit <= 1'b0;
      end
    end
  end

  // Sequence
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;

    // Reset, checked from its second edge on, when the enables are known
    repeat (2) @(posedge clk);
    armed = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    // Idle, the credits come in
    repeat (IDLE_CYCLES) @(posedge clk);

    // Loads, stores and tag pairs
    traffic <= 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    traffic <= 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);

    // Scan enable, every gate open
    scan_en <= 1'b1;
    repeat (SCAN_CYCLES) @(posedge clk);
    scan_en <= 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);

    // Every clock must have been both enabled and idle
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank_reads[bank] == 0 || bank_writes[bank] == 0) begin
        record($sformatf("bank %0d saw %0d reads and %0d writes", bank, bank_reads[bank], bank_writes[bank]));
      end
    end
    if (table_reads == 0 || table_writes == 0) begin
      record($sformatf("tag table saw %0d reads and %0d writes", table_reads, table_writes));
    end
    if (dup_tag || tag_mismatch) begin
      record($sformatf("tag traffic refused: dup_tag %b, tag_mismatch %b", dup_tag, tag_mismatch));
    end
    if (scan_cycles < SCAN_CYCLES || result_backlog.size() != 0 || operand_backlog.size() != 0 || entry_busy != '0) begin
      record($sformatf("run cut short: %0d scan cycles, %0d results and %0d operands unsent, %0d pairs open",
                       scan_cycles, result_backlog.size(), operand_backlog.size(), $countones(entry_busy)));
    end

    $display("gate clock: %0d cycles checked, %0d scan cycles, %0d table reads, %0d table writes",
             checked_cycles, scan_cycles, table_reads, table_writes);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      $display("gate clock: bank %0d, %0d reads, %0d writes", bank, bank_reads[bank], bank_writes[bank]);
    end
    if (failures == 0) begin
      $display("GATE CLOCK PASS");
      $finish;
    end
    $display("first failure: %s", first_failure);
    $display("GATE CLOCK FAIL");
    $fatal(1, "%0d gate clock failures", failures);
  end

endmodule
