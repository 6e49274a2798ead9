// Four-state reset check of the column: no control output unknown after reset
`timescale 1ns/1ps

module reset4_column_tb;

  import spm_pkg::*;

  localparam real PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.3;
  localparam real DRIVE_NS = 0.2;
  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int RING_SETTLE_CYCLES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int PORTS = NUM_PORTS;
  localparam int LOADS = 2;
  localparam int REPORT_LIMIT = 10;

  // Clocks and stimulus
  // Every input starts at its idle value and the netlist starts from X.
  // Token inputs stay X while their valid is 0, so that payload never
  // reaches control logic unnoticed. The ring clock is offset so that its
  // edges never meet the core clock's.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [PORTS-1:0] req_valid = '0;
  logic [PORT_REQ_W-1:0] req_token [PORTS];
  logic [PORTS-1:0] opd_valid = '0;
  logic [OPERAND_W-1:0] opd_token [PORTS];
  logic [PORTS-1:0] pair_credit = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 'x;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;

  wire [PORTS-1:0] req_credit;
  wire [PORTS-1:0] opd_credit;
  wire [PORTS-1:0] pair_valid;
  wire [PAIR_W-1:0] pair_token [PORTS];
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [20:0] scan_out;

  initial begin
    foreach (req_token[port]) req_token[port] = 'x;
    foreach (opd_token[port]) opd_token[port] = 'x;
  end

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  spm_column dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .p0_req_valid(req_valid[0]), .p0_req_token(req_token[0]), .p0_req_credit(req_credit[0]),
    .p0_opd_valid(opd_valid[0]), .p0_opd_token(opd_token[0]), .p0_opd_credit(opd_credit[0]),
    .p0_pair_valid(pair_valid[0]), .p0_pair_token(pair_token[0]), .p0_pair_credit(pair_credit[0]),
    .p1_req_valid(req_valid[1]), .p1_req_token(req_token[1]), .p1_req_credit(req_credit[1]),
    .p1_opd_valid(opd_valid[1]), .p1_opd_token(opd_token[1]), .p1_opd_credit(opd_credit[1]),
    .p1_pair_valid(pair_valid[1]), .p1_pair_token(pair_token[1]), .p1_pair_credit(pair_credit[1]),
    .p2_req_valid(req_valid[2]), .p2_req_token(req_token[2]), .p2_req_credit(req_credit[2]),
    .p2_opd_valid(opd_valid[2]), .p2_opd_token(opd_token[2]), .p2_opd_credit(opd_credit[2]),
    .p2_pair_valid(pair_valid[2]), .p2_pair_token(pair_token[2]), .p2_pair_credit(pair_credit[2]),
    .p3_req_valid(req_valid[3]), .p3_req_token(req_token[3]), .p3_req_credit(req_credit[3]),
    .p3_opd_valid(opd_valid[3]), .p3_opd_token(opd_token[3]), .p3_opd_credit(opd_credit[3]),
    .p3_pair_valid(pair_valid[3]), .p3_pair_token(pair_token[3]), .p3_pair_credit(pair_credit[3]),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Faults
  int cycle = 0;
  int ring_cycle = 0;
  int errors = 0;
  int faults [string];

  task automatic fault(string name, logic [PAIR_W-1:0] value, string why);
    errors++;
    faults[name]++;
    if (errors <= REPORT_LIMIT) begin
      $display("cycle %0d, ring cycle %0d: %s = %0h %s", cycle, ring_cycle, name, value, why);
    end
  endtask

  task automatic known(string name, logic [PAIR_W-1:0] value);
    if ($isunknown(value)) begin
      fault(name, value, "is unknown");
    end
  endtask

  function automatic string offenders();
    string names = "";
    foreach (faults[name]) begin
      names = {names, (names == "") ? "" : ", ", name};
    end
    return names;
  endfunction

  // Core outputs
  // Read at every falling edge of clk from SETTLE_CYCLES into the reset.
  // Pair tokens are payload and only need to be known while their valid is 1.
  // During the reset every credit and valid must read 0.
  bit checking = 1'b0;
  bit in_reset = 1'b1;

  always @(negedge clk) begin
    if (checking) begin
      for (int port = 0; port < PORTS; port++) begin
        known($sformatf("p%0d_req_credit", port), req_credit[port]);
        known($sformatf("p%0d_opd_credit", port), opd_credit[port]);
        known($sformatf("p%0d_pair_valid", port), pair_valid[port]);
        if (pair_valid[port] === 1'b1) begin
          known($sformatf("p%0d_pair_token", port), pair_token[port]);
        end
        if (in_reset && (req_credit[port] || opd_credit[port] || pair_valid[port])) begin
          fault($sformatf("p%0d credits and valid", port), {req_credit[port], opd_credit[port], pair_valid[port]},
                "not 0 in reset");
        end
      end
    end
  end

  // Ring outputs
  // ring_out_data reads 0 whenever ring_out_valid is 0.
  bit ring_checking = 1'b0;
  bit ring_in_reset = 1'b1;

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      known("ring_out_valid", ring_out_valid);
      known("ring_out_data", ring_out_data);
      if (ring_out_valid === 1'b0 && ring_out_data !== 8'h00) begin
        fault("ring_out_data", ring_out_data, "not 0 while ring_out_valid is 0");
      end
      if (ring_in_reset && ring_out_valid !== 1'b0) begin
        fault("ring_out_valid", ring_out_valid, "not 0 in reset");
      end
    end
  end

  // Neighbour side of the ports
  // The bench registers each credit before it counts, sends only against
  // credits, grants its pair queue depth after the idle run and returns one
  // pair credit a pair.
  int request_credits [PORTS];
  int operand_credits [PORTS];
  bit [PORTS-1:0] request_credit_seen = '0;
  bit [PORTS-1:0] operand_credit_seen = '0;
  int pairs_owed [PORTS];
  int pairs_seen = 0;
  logic [PORT_REQ_W-1:0] requests [PORTS][$];
  logic [OPERAND_W-1:0] operands [PORTS][$];

  function automatic logic [TAG_W-1:0] load_tag(int port, int index);
    return TAG_W'((port << TAG_PORT_LSB) | (((port + index) % NUM_SLICES) << TAG_SLICE_LSB)
                  | ((index + 1) << TAG_ENTRY_LSB));
  endfunction

  function automatic logic [ADDR_W-1:0] word(int port, int index);
    return ADDR_W'(64 * port + 4 * index + port);
  endfunction

  function automatic logic [DATA_W-1:0] store_data(int port, int index);
    return DATA_W'(32'h5100_0000 + 16 * port + index);
  endfunction

  function automatic logic [DATA_W-1:0] operand_value(int port, int index);
    return DATA_W'(32'h0A00_0000 + 16 * port + index);
  endfunction

  task automatic check_pair(int port, logic [PAIR_W-1:0] pair);
    for (int index = 0; index < LOADS; index++) begin
      if (pair === {load_tag(port, index), store_data(port, index), operand_value(port, index)}) return;
    end
    fault($sformatf("p%0d_pair_token", port), pair, "is no expected pair");
  endtask

  task automatic port_cycle();
    @(posedge clk);
    #(DRIVE_NS);
    cycle++;
    for (int port = 0; port < PORTS; port++) begin
      request_credits[port] += request_credit_seen[port];
      operand_credits[port] += operand_credit_seen[port];
      request_credit_seen[port] = req_credit[port] === 1'b1;
      operand_credit_seen[port] = opd_credit[port] === 1'b1;
      if (pair_valid[port] === 1'b1) begin
        pairs_seen++;
        pairs_owed[port]++;
        check_pair(port, pair_token[port]);
      end

      req_valid[port] = 1'b0;
      req_token[port] = 'x;
      if (request_credits[port] > 0 && requests[port].size() > 0) begin
        req_valid[port] = 1'b1;
        req_token[port] = requests[port].pop_front();
        request_credits[port]--;
      end
      opd_valid[port] = 1'b0;
      opd_token[port] = 'x;
      if (operand_credits[port] > 0 && operands[port].size() > 0) begin
        opd_valid[port] = 1'b1;
        opd_token[port] = operands[port].pop_front();
        operand_credits[port]--;
      end
      pair_credit[port] = pairs_owed[port] > 0;
      if (pair_credit[port]) pairs_owed[port]--;
    end
  endtask

  // Ring side
  // One read of STATUS, whose data flit must come back with the configured
  // bit set.
  int flits_out = 0;
  logic [7:0] status_read = 'x;

  always @(posedge ring_clk) ring_cycle++;

  task automatic ring_cycle_step(logic valid, logic [7:0] data);
    @(posedge ring_clk);
    #(DRIVE_NS);
    if (ring_out_valid === 1'b1) begin
      flits_out++;
      if (flits_out == 2) status_read = ring_out_data;
    end
    ring_in_valid = valid;
    ring_in_data = valid ? data : 'x;
  endtask

  // Ring reset, then ring traffic
  initial begin
    for (int index = 0; index < RING_RESET_CYCLES; index++) begin
      if (index == RING_SETTLE_CYCLES) ring_checking = 1'b1;
      ring_cycle_step(1'b0, 8'h00);
    end
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    wait (cycle >= RESET_CYCLES + IDLE_CYCLES);
    ring_cycle_step(1'b1, {1'b0, 4'd0, 3'd2});
    ring_cycle_step(1'b1, 8'h00);
    forever ring_cycle_step(1'b0, 8'h00);
  end

  // Core reset, idle run and port traffic
  // Both resets are asserted together from the start, and rst_n is released
  // only after ring_rst_n has been low for its minimum length.
  initial begin
    for (int index = 0; index < RESET_CYCLES || ring_in_reset; index++) begin
      if (index == SETTLE_CYCLES) checking = 1'b1;
      port_cycle();
    end
    rst_n = 1'b1;
    in_reset = 1'b0;

    for (int index = 0; index < IDLE_CYCLES; index++) begin
      port_cycle();
    end
    for (int port = 0; port < PORTS; port++) begin
      pairs_owed[port] = PORT_OUT_DEPTH;
    end

    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < LOADS; index++) begin
        requests[port].push_back({1'b1, SEQ_W'(1 + index), TAG_W'(0), word(port, index), store_data(port, index)});
      end
      for (int index = 0; index < LOADS; index++) begin
        requests[port].push_back({1'b0, SEQ_W'(1 + LOADS + index), load_tag(port, index), word(port, index),
                                  DATA_W'(0)});
        operands[port].push_back({load_tag(port, index), operand_value(port, index)});
      end
    end
    for (int index = 0; index < TRAFFIC_CYCLES; index++) begin
      port_cycle();
    end

    if (pairs_seen != PORTS * LOADS) begin
      fault("pN_pair_valid", pairs_seen, $sformatf("pairs left the column, %0d expected", PORTS * LOADS));
    end
    if (flits_out != 2 || status_read[5] !== 1'b1) begin
      fault("ring_out_data", status_read, $sformatf("STATUS read back after %0d flits, configured bit not 1",
                                                   flits_out));
    end
    if (errors != 0) begin
      $error("RESET4 FAIL: %0d faults in %0d cycles on %s", errors, cycle, offenders());
    end else begin
      $display("RESET4 PASS: %0d cycles, %0d pairs, STATUS %h", cycle, pairs_seen, status_read);
    end
    $finish;
  end

endmodule
