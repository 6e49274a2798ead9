// Self-checking top-level testbench of the scratchpad column

module spm_column_tb;

  // Bench sizes
  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int ENTRIES = 128;
  localparam int WORDS = 4096;
  localparam int TX_MAX = 32768;
  localparam int PORT_DEPTH = spm_pkg::PORT_QUEUE_DEPTH;
  localparam int PAIR_DEPTH = 4;
  localparam int GRANT_DELAY = spm_pkg::GRANT_DELAY;
  localparam int DQ_DEPTH = spm_pkg::DQ_DEPTH;
  localparam int CORE_RESET_MIN = 16;
  localparam int RING_RESET_MIN = 4;

  // Ring registers
  localparam int REG_MODE = 0;
  localparam int REG_CLEAR = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_TAGS = 3;

  // Clocks and resets
  real period_ns = 1.25;
  real drive_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that its edges never meet the core clock's.
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Column ports
  logic        req_valid [PORTS];
  logic [65:0] req_token [PORTS];
  wire         req_credit [PORTS];
  logic        opd_valid [PORTS];
  logic [43:0] opd_token [PORTS];
  wire         opd_credit [PORTS];
  wire         pair_valid [PORTS];
  wire  [75:0] pair_token [PORTS];
  logic        pair_credit [PORTS];

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  wire  [20:0] scan_out;

  spm_column dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .p0_req_valid   (req_valid[0]),
    .p0_req_token   (req_token[0]),
    .p0_req_credit  (req_credit[0]),
    .p0_opd_valid   (opd_valid[0]),
    .p0_opd_token   (opd_token[0]),
    .p0_opd_credit  (opd_credit[0]),
    .p0_pair_valid  (pair_valid[0]),
    .p0_pair_token  (pair_token[0]),
    .p0_pair_credit (pair_credit[0]),
    .p1_req_valid   (req_valid[1]),
    .p1_req_token   (req_token[1]),
    .p1_req_credit  (req_credit[1]),
    .p1_opd_valid   (opd_valid[1]),
    .p1_opd_token   (opd_token[1]),
    .p1_opd_credit  (opd_credit[1]),
    .p1_pair_valid  (pair_valid[1]),
    .p1_pair_token  (pair_token[1]),
    .p1_pair_credit (pair_credit[1]),
    .p2_req_valid   (req_valid[2]),
    .p2_req_token   (req_token[2]),
    .p2_req_credit  (req_credit[2]),
    .p2_opd_valid   (opd_valid[2]),
    .p2_opd_token   (opd_token[2]),
    .p2_opd_credit  (opd_credit[2]),
    .p2_pair_valid  (pair_valid[2]),
    .p2_pair_token  (pair_token[2]),
    .p2_pair_credit (pair_credit[2]),
    .p3_req_valid   (req_valid[3]),
    .p3_req_token   (req_token[3]),
    .p3_req_credit  (req_credit[3]),
    .p3_opd_valid   (opd_valid[3]),
    .p3_opd_token   (opd_token[3]),
    .p3_opd_credit  (opd_credit[3]),
    .p3_pair_valid  (pair_valid[3]),
    .p3_pair_token  (pair_token[3]),
    .p3_pair_credit (pair_credit[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "spm_column_tb_check.svh"
  `include "spm_column_tb_ring.svh"
  `include "spm_column_tb_runs.svh"

  // Run selection
  string test_name;
  int seed = 1;
  real watchdog_us = 60.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    rng_state = 32'h9E37_79B9 ^ seed;
    if (rng_state == 0)
      rng_state = 1;
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "mixed": run_mixed();
      "random": run_random();
      "ordering": run_ordering();
      "tags": run_tags();
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "south": run_south();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

  // Watchdog
  initial begin
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
