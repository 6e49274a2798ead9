// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SPM_COLUMN
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int REPORT_LIMIT = 10;

  // Shift clock
  // In shift mode both clocks run at 10 ns, so one clock drives them both.
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Design, functional inputs held at 0
`ifdef SPM_COLUMN
  spm_column dut (
    .clk(clk), .rst_n(1'b0), .ring_clk(clk), .ring_rst_n(1'b0),
    .p0_req_valid(1'b0), .p0_req_token('0), .p0_req_credit(), .p0_opd_valid(1'b0), .p0_opd_token('0),
    .p0_opd_credit(), .p0_pair_valid(), .p0_pair_token(), .p0_pair_credit(1'b0),
    .p1_req_valid(1'b0), .p1_req_token('0), .p1_req_credit(), .p1_opd_valid(1'b0), .p1_opd_token('0),
    .p1_opd_credit(), .p1_pair_valid(), .p1_pair_token(), .p1_pair_credit(1'b0),
    .p2_req_valid(1'b0), .p2_req_token('0), .p2_req_credit(), .p2_opd_valid(1'b0), .p2_opd_token('0),
    .p2_opd_credit(), .p2_pair_valid(), .p2_pair_token(), .p2_pair_credit(1'b0),
    .p3_req_valid(1'b0), .p3_req_token('0), .p3_req_credit(), .p3_opd_valid(1'b0), .p3_opd_token('0),
    .p3_opd_credit(), .p3_pair_valid(), .p3_pair_token(), .p3_pair_credit(1'b0),
    .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_valid(), .ring_out_data(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  spm_slice dut (
    .clk(clk), .rst_n(1'b0),
    .rq_valid(1'b0), .rq_token('0), .rq_credit(),
    .op_valid(1'b0), .op_token('0), .op_credit(),
    .ri_valid(1'b0), .ri_token('0), .ri_credit(),
    .ro_valid(), .ro_token(), .ro_credit(1'b0),
    .pr_valid(), .pr_token(), .pr_credit(1'b0),
    .cfg_clear(1'b0), .dup_tag(), .tag_mismatch(), .busy(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // Chain table
  int length [CHAINS];
  bit inverted [CHAINS];

  task automatic read_table();
    string path;
    int file;
    int index;
    int flops;
    int flips;
    bit seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", index, flops, flips) == 3) begin
      if (index < 0 || index >= CHAINS || seen[index] || flops < 1 || flips > 1) begin
        $fatal(1, "SCAN SHIFT FAIL: bad line in %s: %0d %0d %0d", path, index, flops, flips);
      end
      seen[index] = 1'b1;
      length[index] = flops;
      inverted[index] = flips[0];
    end
    $fclose(file);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $fatal(1, "SCAN SHIFT FAIL: %s has no line for chain %0d", path, chain);
      end
    end
  endtask

  // Patterns
  // Each chain first carries 0011 for twice its length, then zeros with a
  // single one. The one sits at a different place in every chain, so that
  // swapped or shorted chains of equal length are caught too.
  function automatic bit pattern(int chain, int cycle);
    if (cycle < 2 * length[chain]) begin
      return ((cycle + chain) % 4) >= 2;
    end
    return cycle == 2 * length[chain] + 3 + 5 * chain;
  endfunction

  function automatic int walking_one(int chain);
    return 2 * length[chain] + 3 + 5 * chain;
  endfunction

  // Shift and compare
  // scan_in changes at the falling edge, and scan_out is read there too, one
  // bit a cycle. A bit shifted in at cycle c comes out at cycle c + length.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int ones_seen [CHAINS];
  int cycles;
  int total_errors;

  initial begin
    read_table();
    cycles = 0;
    foreach (length[chain]) begin
      if (walking_one(chain) + length[chain] + 8 > cycles) begin
        cycles = walking_one(chain) + length[chain] + 8;
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit expected;
          expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
          if (cycle - length[chain] == walking_one(chain) && scan_out[chain] === expected) begin
            ones_seen[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inverted %0d, %0d bits compared, %0d wrong",
               chain, length[chain], inverted[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || ones_seen[chain] != 1) begin
        total_errors++;
      end
    end
    if (total_errors != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains wrong after %0d cycles", total_errors, CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
