// Four-state reset check of the slice: no control output unknown after reset
`timescale 1ns/1ps

module reset4_slice_tb;

  import spm_pkg::*;

  localparam real PERIOD_NS = 1.25;
  localparam real DRIVE_NS = 0.2;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int LOADS = 4;
  localparam int RESULT_CREDITS = SPINE_FIFO_DEPTH;
  localparam int PAIR_CREDITS = SPINE_FIFO_DEPTH;
  localparam int REPORT_LIMIT = 10;

  // Clock and stimulus
  // Every input starts at its idle value and the netlist starts from X.
  // Token inputs stay X while their valid is 0, so that payload never
  // reaches control logic unnoticed.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rq_valid = 1'b0;
  logic [SLICE_REQ_W-1:0] rq_token = 'x;
  logic op_valid = 1'b0;
  logic [OPERAND_W-1:0] op_token = 'x;
  logic ri_valid = 1'b0;
  logic [RESULT_W-1:0] ri_token = 'x;
  logic ro_credit = 1'b0;
  logic pr_credit = 1'b0;
  logic cfg_clear = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;

  wire rq_credit;
  wire op_credit;
  wire ri_credit;
  wire ro_valid;
  wire [RESULT_W-1:0] ro_token;
  wire pr_valid;
  wire [PAIR_W-1:0] pr_token;
  wire dup_tag;
  wire tag_mismatch;
  wire busy;
  wire [3:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  spm_slice dut (
    .clk(clk), .rst_n(rst_n),
    .rq_valid(rq_valid), .rq_token(rq_token), .rq_credit(rq_credit),
    .op_valid(op_valid), .op_token(op_token), .op_credit(op_credit),
    .ri_valid(ri_valid), .ri_token(ri_token), .ri_credit(ri_credit),
    .ro_valid(ro_valid), .ro_token(ro_token), .ro_credit(ro_credit),
    .pr_valid(pr_valid), .pr_token(pr_token), .pr_credit(pr_credit),
    .cfg_clear(cfg_clear), .dup_tag(dup_tag), .tag_mismatch(tag_mismatch), .busy(busy),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Output checks
  // Control outputs are read at every falling edge from SETTLE_CYCLES into
  // the reset. Token outputs are payload and only need to be known while
  // their valid is 1. During the reset every valid and credit must read 0.
  int cycle = 0;
  bit checking = 1'b0;
  bit in_reset = 1'b1;
  int errors = 0;
  int faults [string];

  task automatic fault(string name, logic [PAIR_W-1:0] value, string why);
    errors++;
    faults[name]++;
    if (errors <= REPORT_LIMIT) begin
      $display("cycle %0d: %s = %0h %s", cycle, name, value, why);
    end
  endtask

  function automatic string offenders();
    string names = "";
    foreach (faults[name]) begin
      names = {names, (names == "") ? "" : ", ", name};
    end
    return names;
  endfunction

  task automatic known(string name, logic [PAIR_W-1:0] value);
    if ($isunknown(value)) begin
      fault(name, value, "is unknown");
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      known("rq_credit", rq_credit);
      known("op_credit", op_credit);
      known("ri_credit", ri_credit);
      known("ro_valid", ro_valid);
      known("pr_valid", pr_valid);
      known("busy", busy);
      known("dup_tag", dup_tag);
      known("tag_mismatch", tag_mismatch);
      if (ro_valid === 1'b1) begin
        known("ro_token", ro_token);
      end
      if (pr_valid === 1'b1) begin
        known("pr_token", pr_token);
      end
      if (in_reset && (rq_credit || op_credit || ri_credit || ro_valid || pr_valid)) begin
        fault("credits and valids", {rq_credit, op_credit, ri_credit, ro_valid, pr_valid}, "not 0 in reset");
      end
      if (dup_tag || tag_mismatch) begin
        fault("dup_tag, tag_mismatch", {dup_tag, tag_mismatch}, "set without a faulty token");
      end
    end
  end

  // Spine side
  // The bench stands in for the spine. It counts the slice's credit pulses,
  // sends only against them, grants its own queue depth on the result and
  // pair links, and returns one credit a token. Every result is sent back in
  // as a result for this slice.
  int request_credits = 0;
  int operand_credits = 0;
  int result_credits = 0;
  int results_owed = 0;
  int pairs_owed = 0;
  int pairs_seen = 0;
  logic [SLICE_REQ_W-1:0] requests [$];
  logic [OPERAND_W-1:0] operands [$];
  logic [RESULT_W-1:0] results [$];

  function automatic logic [TAG_W-1:0] load_tag(int index);
    return TAG_W'((index << TAG_PORT_LSB) | ((index + 1) << TAG_ENTRY_LSB));
  endfunction

  task automatic check_pair(logic [PAIR_W-1:0] pair);
    for (int index = 0; index < LOADS; index++) begin
      if (pair === {load_tag(index), 32'(32'h5100_0000 + index), 32'(32'h0A00_0000 + index)}) return;
    end
    fault("pr_token", pair, "is no expected pair");
  endtask

  task automatic spine_cycle();
    @(posedge clk);
    #(DRIVE_NS);
    cycle++;

    request_credits += rq_credit;
    operand_credits += op_credit;
    result_credits += ri_credit;
    if (ro_valid === 1'b1) begin
      results.push_back(ro_token);
      results_owed++;
    end
    if (pr_valid === 1'b1) begin
      pairs_seen++;
      pairs_owed++;
      check_pair(pr_token);
    end

    rq_valid = 1'b0;
    rq_token = 'x;
    if (request_credits > 0 && requests.size() > 0) begin
      rq_valid = 1'b1;
      rq_token = requests.pop_front();
      request_credits--;
    end
    op_valid = 1'b0;
    op_token = 'x;
    if (operand_credits > 0 && operands.size() > 0) begin
      op_valid = 1'b1;
      op_token = operands.pop_front();
      operand_credits--;
    end
    ri_valid = 1'b0;
    ri_token = 'x;
    if (result_credits > 0 && results.size() > 0) begin
      ri_valid = 1'b1;
      ri_token = results.pop_front();
      result_credits--;
    end

    ro_credit = results_owed > 0;
    if (ro_credit) results_owed--;
    pr_credit = pairs_owed > 0;
    if (pr_credit) pairs_owed--;
  endtask

  initial begin
    // Reset from X
    for (int index = 0; index < RESET_CYCLES; index++) begin
      if (index == SETTLE_CYCLES) checking = 1'b1;
      spine_cycle();
    end
    rst_n = 1'b1;
    in_reset = 1'b0;

    // Idle, then grant the spine's own depth
    for (int index = 0; index < IDLE_CYCLES; index++) begin
      spine_cycle();
    end
    results_owed = RESULT_CREDITS;
    pairs_owed = PAIR_CREDITS;

    // A few transfers: stores, loads of the same words, and their operands
    for (int index = 0; index < LOADS; index++) begin
      requests.push_back({1'b1, TAG_W'(0), 2'(index), 8'(3 * index + 1), 32'(32'h5100_0000 + index)});
    end
    for (int index = 0; index < LOADS; index++) begin
      requests.push_back({1'b0, load_tag(index), 2'(index), 8'(3 * index + 1), 32'h0});
      operands.push_back({load_tag(index), 32'(32'h0A00_0000 + index)});
    end
    for (int index = 0; index < TRAFFIC_CYCLES; index++) begin
      spine_cycle();
    end

    if (pairs_seen != LOADS) begin
      fault("pr_valid", pairs_seen, $sformatf("pairs left the slice, %0d expected", LOADS));
    end
    if (errors != 0) begin
      $error("RESET4 FAIL: %0d faults in %0d cycles on %s", errors, cycle, offenders());
    end else begin
      $display("RESET4 PASS: %0d cycles, %0d pairs", cycle, pairs_seen);
    end
    $finish;
  end

endmodule
