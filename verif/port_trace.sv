// Port trace of the scratchpad column, bound into spm_column
//
// Every port is written once a core clock rising edge, and the ring ports once a
// ring clock rising edge, as they stood just before the edge. The values come from
// clocking blocks with #1step input skew, so a register that changes on the edge
// is written with its old value whatever the order of events within the time step.
module spm_port_trace
  import spm_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  ring_clk,
  input logic                  ring_rst_n,
  input logic                  p0_req_valid,
  input logic [PORT_REQ_W-1:0] p0_req_token,
  input logic                  p0_req_credit,
  input logic                  p0_opd_valid,
  input logic [OPERAND_W-1:0]  p0_opd_token,
  input logic                  p0_opd_credit,
  input logic                  p0_pair_valid,
  input logic [PAIR_W-1:0]     p0_pair_token,
  input logic                  p0_pair_credit,
  input logic                  p1_req_valid,
  input logic [PORT_REQ_W-1:0] p1_req_token,
  input logic                  p1_req_credit,
  input logic                  p1_opd_valid,
  input logic [OPERAND_W-1:0]  p1_opd_token,
  input logic                  p1_opd_credit,
  input logic                  p1_pair_valid,
  input logic [PAIR_W-1:0]     p1_pair_token,
  input logic                  p1_pair_credit,
  input logic                  p2_req_valid,
  input logic [PORT_REQ_W-1:0] p2_req_token,
  input logic                  p2_req_credit,
  input logic                  p2_opd_valid,
  input logic [OPERAND_W-1:0]  p2_opd_token,
  input logic                  p2_opd_credit,
  input logic                  p2_pair_valid,
  input logic [PAIR_W-1:0]     p2_pair_token,
  input logic                  p2_pair_credit,
  input logic                  p3_req_valid,
  input logic [PORT_REQ_W-1:0] p3_req_token,
  input logic                  p3_req_credit,
  input logic                  p3_opd_valid,
  input logic [OPERAND_W-1:0]  p3_opd_token,
  input logic                  p3_opd_credit,
  input logic                  p3_pair_valid,
  input logic [PAIR_W-1:0]     p3_pair_token,
  input logic                  p3_pair_credit,
  input logic                  ring_in_valid,
  input logic [7:0]            ring_in_data,
  input logic                  ring_out_valid,
  input logic [7:0]            ring_out_data,
  input logic                  scan_en,
  input logic [20:0]           scan_in,
  input logic [20:0]           scan_out
);

  // Samples
  clocking core_sample @(posedge clk);
    default input #1step;
    input clk, rst_n, ring_clk, ring_rst_n,
      p0_req_valid, p0_req_token, p0_req_credit, p0_opd_valid, p0_opd_token, p0_opd_credit,
      p0_pair_valid, p0_pair_token, p0_pair_credit,
      p1_req_valid, p1_req_token, p1_req_credit, p1_opd_valid, p1_opd_token, p1_opd_credit,
      p1_pair_valid, p1_pair_token, p1_pair_credit,
      p2_req_valid, p2_req_token, p2_req_credit, p2_opd_valid, p2_opd_token, p2_opd_credit,
      p2_pair_valid, p2_pair_token, p2_pair_credit,
      p3_req_valid, p3_req_token, p3_req_credit, p3_opd_valid, p3_opd_token, p3_opd_credit,
      p3_pair_valid, p3_pair_token, p3_pair_credit,
      ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_en, scan_in, scan_out;
  endclocking

  clocking ring_sample @(posedge ring_clk);
    default input #1step;
    input ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data;
  endclocking

  // Trace file
  int trace_file;
  string trace_path;
  int core_cycle = 0;
  int ring_cycle = 0;
  bit core_released = 1'b0;

  initial begin
    if (!$value$plusargs("trace_file=%s", trace_path))
      trace_path = "port_trace.txt";
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "port trace: cannot write %s", trace_path);
    $fdisplay(trace_file, "ports clk clk rst_n ring_clk ring_rst_n %s %s %s %s %s %s %s %s",
              "p0_req_valid p0_req_token p0_req_credit p0_opd_valid p0_opd_token p0_opd_credit",
              "p0_pair_valid p0_pair_token p0_pair_credit",
              "p1_req_valid p1_req_token p1_req_credit p1_opd_valid p1_opd_token p1_opd_credit",
              "p1_pair_valid p1_pair_token p1_pair_credit",
              "p2_req_valid p2_req_token p2_req_credit p2_opd_valid p2_opd_token p2_opd_credit",
              "p2_pair_valid p2_pair_token p2_pair_credit",
              "p3_req_valid p3_req_token p3_req_credit p3_opd_valid p3_opd_token p3_opd_credit",
              "p3_pair_valid p3_pair_token p3_pair_credit ring_in_valid ring_in_data ring_out_valid ring_out_data scan_en scan_in scan_out");
    $fdisplay(trace_file, "ports ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data");
  end

  // The log gets one line at the first release of the core reset, so that messages
  // can be placed before or after it.
  always @(posedge rst_n) begin
    if (!core_released)
      $display("port trace: core reset released after clk edge %0d", core_cycle);
    core_released = 1'b1;
  end

  always @(core_sample) begin
    core_cycle++;
    $fwrite(trace_file, "clk %0d %0.4f %h %h %h %h", core_cycle, $realtime,
            core_sample.clk, core_sample.rst_n, core_sample.ring_clk, core_sample.ring_rst_n);
    $fwrite(trace_file, " %h %h %h %h %h %h %h %h %h",
            core_sample.p0_req_valid, core_sample.p0_req_token, core_sample.p0_req_credit,
            core_sample.p0_opd_valid, core_sample.p0_opd_token, core_sample.p0_opd_credit,
            core_sample.p0_pair_valid, core_sample.p0_pair_token, core_sample.p0_pair_credit);
    $fwrite(trace_file, " %h %h %h %h %h %h %h %h %h",
            core_sample.p1_req_valid, core_sample.p1_req_token, core_sample.p1_req_credit,
            core_sample.p1_opd_valid, core_sample.p1_opd_token, core_sample.p1_opd_credit,
            core_sample.p1_pair_valid, core_sample.p1_pair_token, core_sample.p1_pair_credit);
    $fwrite(trace_file, " %h %h %h %h %h %h %h %h %h",
            core_sample.p2_req_valid, core_sample.p2_req_token, core_sample.p2_req_credit,
            core_sample.p2_opd_valid, core_sample.p2_opd_token, core_sample.p2_opd_credit,
            core_sample.p2_pair_valid, core_sample.p2_pair_token, core_sample.p2_pair_credit);
    $fwrite(trace_file, " %h %h %h %h %h %h %h %h %h",
            core_sample.p3_req_valid, core_sample.p3_req_token, core_sample.p3_req_credit,
            core_sample.p3_opd_valid, core_sample.p3_opd_token, core_sample.p3_opd_credit,
            core_sample.p3_pair_valid, core_sample.p3_pair_token, core_sample.p3_pair_credit);
    $fwrite(trace_file, " %h %h %h %h %h %h %h\n",
            core_sample.ring_in_valid, core_sample.ring_in_data, core_sample.ring_out_valid, core_sample.ring_out_data,
            core_sample.scan_en, core_sample.scan_in, core_sample.scan_out);
  end

  always @(ring_sample) begin
    ring_cycle++;
    $fdisplay(trace_file, "ring_clk %0d %0.4f %h %h %h %h %h", ring_cycle, $realtime,
              ring_sample.ring_rst_n, ring_sample.ring_in_valid, ring_sample.ring_in_data,
              ring_sample.ring_out_valid, ring_sample.ring_out_data);
  end

  // The closing line tells a whole trace from one cut short.
  final begin
    $fdisplay(trace_file, "end %0d %0d", core_cycle, ring_cycle);
    $fclose(trace_file);
  end

endmodule

bind spm_column spm_port_trace u_port_trace (.*);
