// Scratchpad column top level: port queues, crossbars and configuration around four slices
//
// Requests and operands enter through the port queues in the north strip and
// cross the request and operand crossbars to their slices. Load results cross
// the result crossbar to the slice that owns their tag, and pairs cross the
// pair crossbar back to the port output queues. Every crossbar hop ends in a
// register beside the slice or port that it feeds.
module spm_column
  import spm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  p0_req_valid,
  input  logic [PORT_REQ_W-1:0] p0_req_token,
  output logic                  p0_req_credit,
  input  logic                  p0_opd_valid,
  input  logic [OPERAND_W-1:0]  p0_opd_token,
  output logic                  p0_opd_credit,
  output logic                  p0_pair_valid,
  output logic [PAIR_W-1:0]     p0_pair_token,
  input  logic                  p0_pair_credit,
  input  logic                  p1_req_valid,
  input  logic [PORT_REQ_W-1:0] p1_req_token,
  output logic                  p1_req_credit,
  input  logic                  p1_opd_valid,
  input  logic [OPERAND_W-1:0]  p1_opd_token,
  output logic                  p1_opd_credit,
  output logic                  p1_pair_valid,
  output logic [PAIR_W-1:0]     p1_pair_token,
  input  logic                  p1_pair_credit,
  input  logic                  p2_req_valid,
  input  logic [PORT_REQ_W-1:0] p2_req_token,
  output logic                  p2_req_credit,
  input  logic                  p2_opd_valid,
  input  logic [OPERAND_W-1:0]  p2_opd_token,
  output logic                  p2_opd_credit,
  output logic                  p2_pair_valid,
  output logic [PAIR_W-1:0]     p2_pair_token,
  input  logic                  p2_pair_credit,
  input  logic                  p3_req_valid,
  input  logic [PORT_REQ_W-1:0] p3_req_token,
  output logic                  p3_req_credit,
  input  logic                  p3_opd_valid,
  input  logic [OPERAND_W-1:0]  p3_opd_token,
  output logic                  p3_opd_credit,
  output logic                  p3_pair_valid,
  output logic [PAIR_W-1:0]     p3_pair_token,
  input  logic                  p3_pair_credit,
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,
  input  logic                  scan_en,
  input  logic [20:0]           scan_in,
  output logic [20:0]           scan_out
);

  logic                        core_rst_n;
  logic                        ring_sync_rst_n;
  logic [NUM_SLICES-1:0]       slice_rst_n;

  logic [3:0]                  req_valid;
  logic [3:0][PORT_REQ_W-1:0]  req_token;
  logic [3:0]                  req_credit;
  logic [3:0]                  opd_valid;
  logic [3:0][OPERAND_W-1:0]   opd_token;
  logic [3:0]                  opd_credit;
  logic [3:0]                  pair_valid;
  logic [3:0][PAIR_W-1:0]      pair_token;
  logic [3:0]                  pair_credit;

  logic [3:0]                  request_valid;
  logic [3:0][1:0]             request_slice;
  logic [3:0][SLICE_REQ_W-1:0] request_token;
  logic [3:0]                  request_take;
  logic [3:0]                  operand_valid;
  logic [3:0][1:0]             operand_slice;
  logic [3:0][OPERAND_W-1:0]   operand_token;
  logic [3:0]                  operand_take;
  logic [3:0]                  request_queued;
  logic [3:0]                  seq_error;

  logic [3:0]                  rq_valid;
  logic [3:0][SLICE_REQ_W-1:0] rq_token;
  logic [3:0]                  rq_credit;
  logic [3:0]                  op_valid;
  logic [3:0][OPERAND_W-1:0]   op_token;
  logic [3:0]                  op_credit;
  logic [3:0]                  ri_valid;
  logic [3:0][RESULT_W-1:0]    ri_token;
  logic [3:0]                  ri_credit;
  logic [3:0]                  ro_valid;
  logic [3:0][RESULT_W-1:0]    ro_token;
  logic [3:0]                  ro_credit;
  logic [3:0][1:0]             ro_dest;
  logic [3:0]                  pr_valid;
  logic [3:0][PAIR_W-1:0]      pr_token;
  logic [3:0]                  pr_credit;
  logic [3:0][1:0]             pr_dest;
  logic [3:0]                  dup_tag;
  logic [3:0]                  tag_mismatch;
  logic [3:0]                  slice_busy;

  logic [3:0]                  spine_pair_valid;
  logic [3:0][PAIR_W-1:0]      spine_pair_token;
  logic [3:0]                  spine_pair_credit;

  logic                        request_path_busy;
  logic                        result_path_busy;
  logic                        in_flight;
  logic                        status_busy;
  logic                        commit_pending;
  logic [1:0]                  mode;
  logic                        configured;
  logic [NUM_SLICES-1:0]       slice_clear;
  logic                        ring_req;
  logic                        ring_ack;
  logic [1:0]                  shadow_mode;
  logic                        shadow_mode_valid;
  logic                        shadow_clear;
  logic                        unused_operand_busy;
  logic                        unused_pair_busy;
  logic                        unused_top_scan;

  // Resets
  spm_reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  spm_reset_sync u_ring_reset (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .rst_n(ring_sync_rst_n)
  );

  // Reset register beside each slice
  always_ff @(posedge clk) begin
    slice_rst_n <= {NUM_SLICES{core_rst_n}};
  end

  // Column ports
  assign req_valid = {p3_req_valid, p2_req_valid, p1_req_valid, p0_req_valid};
  assign req_token = {p3_req_token, p2_req_token, p1_req_token, p0_req_token};
  assign {p3_req_credit, p2_req_credit, p1_req_credit, p0_req_credit} = req_credit;
  assign opd_valid = {p3_opd_valid, p2_opd_valid, p1_opd_valid, p0_opd_valid};
  assign opd_token = {p3_opd_token, p2_opd_token, p1_opd_token, p0_opd_token};
  assign {p3_opd_credit, p2_opd_credit, p1_opd_credit, p0_opd_credit} = opd_credit;
  assign {p3_pair_valid, p2_pair_valid, p1_pair_valid, p0_pair_valid} = pair_valid;
  assign {p3_pair_token, p2_pair_token, p1_pair_token, p0_pair_token} = pair_token;
  assign pair_credit = {p3_pair_credit, p2_pair_credit, p1_pair_credit, p0_pair_credit};

  // Port inputs and outputs
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    spm_port_in u_port_in (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .configured(configured),
      .hold(commit_pending),
      .mode(mode),
      .req_valid(req_valid[port]),
      .req_token(req_token[port]),
      .req_credit(req_credit[port]),
      .opd_valid(opd_valid[port]),
      .opd_token(opd_token[port]),
      .opd_credit(opd_credit[port]),
      .request_valid(request_valid[port]),
      .request_slice(request_slice[port]),
      .request_token(request_token[port]),
      .request_take(request_take[port]),
      .operand_valid(operand_valid[port]),
      .operand_slice(operand_slice[port]),
      .operand_token(operand_token[port]),
      .operand_take(operand_take[port]),
      .request_queued(request_queued[port]),
      .seq_error(seq_error[port])
    );

    spm_port_out u_port_out (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(spine_pair_valid[port]),
      .in_token(spine_pair_token[port]),
      .in_credit(spine_pair_credit[port]),
      .pair_valid(pair_valid[port]),
      .pair_token(pair_token[port]),
      .pair_credit(pair_credit[port])
    );
  end

  // Crossbars
  spm_crossbar #(
    .WIDTH(SLICE_REQ_W),
    .INPUT_QUEUE(1'b0),
    .CREDIT_DEPTH(INGRESS_DEPTH)
  ) u_request_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(request_valid),
    .in_dest(request_slice),
    .in_token(request_token),
    .in_release(request_take),
    .out_valid(rq_valid),
    .out_token(rq_token),
    .out_credit(rq_credit),
    .occupied(request_path_busy)
  );

  spm_crossbar #(
    .WIDTH(OPERAND_W),
    .INPUT_QUEUE(1'b0),
    .CREDIT_DEPTH(INGRESS_DEPTH)
  ) u_operand_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(operand_valid),
    .in_dest(operand_slice),
    .in_token(operand_token),
    .in_release(operand_take),
    .out_valid(op_valid),
    .out_token(op_token),
    .out_credit(op_credit),
    .occupied(unused_operand_busy)
  );

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_dest
    assign ro_dest[slice] = tag_slice(ro_token[slice][TOKEN_TAG_LSB +: TAG_W]);
    assign pr_dest[slice] = tag_port(pr_token[slice][PAIR_TAG_LSB +: TAG_W]);
  end

  spm_crossbar #(
    .WIDTH(RESULT_W),
    .INPUT_QUEUE(1'b1),
    .CREDIT_DEPTH(INGRESS_DEPTH)
  ) u_result_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(ro_valid),
    .in_dest(ro_dest),
    .in_token(ro_token),
    .in_release(ro_credit),
    .out_valid(ri_valid),
    .out_token(ri_token),
    .out_credit(ri_credit),
    .occupied(result_path_busy)
  );

  spm_crossbar #(
    .WIDTH(PAIR_W),
    .INPUT_QUEUE(1'b1),
    .CREDIT_DEPTH(PORT_OUT_DEPTH)
  ) u_pair_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(pr_valid),
    .in_dest(pr_dest),
    .in_token(pr_token),
    .in_release(pr_credit),
    .out_valid(spine_pair_valid),
    .out_token(spine_pair_token),
    .out_credit(spine_pair_credit),
    .occupied(unused_pair_busy)
  );

  // Slice 0 (NW)
  spm_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .rq_valid(rq_valid[0]),
    .rq_token(rq_token[0]),
    .rq_credit(rq_credit[0]),
    .op_valid(op_valid[0]),
    .op_token(op_token[0]),
    .op_credit(op_credit[0]),
    .ri_valid(ri_valid[0]),
    .ri_token(ri_token[0]),
    .ri_credit(ri_credit[0]),
    .ro_valid(ro_valid[0]),
    .ro_token(ro_token[0]),
    .ro_credit(ro_credit[0]),
    .pr_valid(pr_valid[0]),
    .pr_token(pr_token[0]),
    .pr_credit(pr_credit[0]),
    .cfg_clear(slice_clear[0]),
    .dup_tag(dup_tag[0]),
    .tag_mismatch(tag_mismatch[0]),
    .busy(slice_busy[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  // Slice 1 (NE)
  spm_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .rq_valid(rq_valid[1]),
    .rq_token(rq_token[1]),
    .rq_credit(rq_credit[1]),
    .op_valid(op_valid[1]),
    .op_token(op_token[1]),
    .op_credit(op_credit[1]),
    .ri_valid(ri_valid[1]),
    .ri_token(ri_token[1]),
    .ri_credit(ri_credit[1]),
    .ro_valid(ro_valid[1]),
    .ro_token(ro_token[1]),
    .ro_credit(ro_credit[1]),
    .pr_valid(pr_valid[1]),
    .pr_token(pr_token[1]),
    .pr_credit(pr_credit[1]),
    .cfg_clear(slice_clear[1]),
    .dup_tag(dup_tag[1]),
    .tag_mismatch(tag_mismatch[1]),
    .busy(slice_busy[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  // Slice 2 (SW)
  spm_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .rq_valid(rq_valid[2]),
    .rq_token(rq_token[2]),
    .rq_credit(rq_credit[2]),
    .op_valid(op_valid[2]),
    .op_token(op_token[2]),
    .op_credit(op_credit[2]),
    .ri_valid(ri_valid[2]),
    .ri_token(ri_token[2]),
    .ri_credit(ri_credit[2]),
    .ro_valid(ro_valid[2]),
    .ro_token(ro_token[2]),
    .ro_credit(ro_credit[2]),
    .pr_valid(pr_valid[2]),
    .pr_token(pr_token[2]),
    .pr_credit(pr_credit[2]),
    .cfg_clear(slice_clear[2]),
    .dup_tag(dup_tag[2]),
    .tag_mismatch(tag_mismatch[2]),
    .busy(slice_busy[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  // Slice 3 (SE)
  spm_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .rq_valid(rq_valid[3]),
    .rq_token(rq_token[3]),
    .rq_credit(rq_credit[3]),
    .op_valid(op_valid[3]),
    .op_token(op_token[3]),
    .op_credit(op_credit[3]),
    .ri_valid(ri_valid[3]),
    .ri_token(ri_token[3]),
    .ri_credit(ri_credit[3]),
    .ro_valid(ro_valid[3]),
    .ro_token(ro_token[3]),
    .ro_credit(ro_credit[3]),
    .pr_valid(pr_valid[3]),
    .pr_token(pr_token[3]),
    .pr_credit(pr_credit[3]),
    .cfg_clear(slice_clear[3]),
    .dup_tag(dup_tag[3]),
    .tag_mismatch(tag_mismatch[3]),
    .busy(slice_busy[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Slice links around a slice reset
  // Every antecedent is false on the zeros that $past gives at the start, so nothing is judged before the first reset.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice_link
    assert property (@(posedge clk) $past(!slice_rst_n[slice]) |-> !(ro_valid[slice] || pr_valid[slice]))
      else $error("slice %0d valid during its reset", slice);

    for (genvar delay = 1; delay <= GRANT_DELAY; delay++) begin : g_grant_delay
      assert property (@(posedge clk) $past(!slice_rst_n[slice], delay) |-> !(rq_credit[slice] || op_credit[slice] || ri_credit[slice]))
        else $error("slice %0d credit before t0 + %0d", slice, GRANT_DELAY);
    end

    // A slice reset lasts at least 15 cycles, so a release that still holds 7 cycles later has held throughout.
    assert property (@(posedge clk) $past(!slice_rst_n[slice], GRANT_DELAY + 1) && $past(slice_rst_n[slice], GRANT_DELAY) && $past(slice_rst_n[slice])
                     |-> (rq_credit[slice] && op_credit[slice] && ri_credit[slice]))
      else $error("slice %0d credits missing in t0 + %0d", slice, GRANT_DELAY);
  end

  // Top-level chains are stitched in the layout
  assign scan_out[20:16] = '0;
  assign unused_top_scan = ^scan_in[20:16];

  // Configuration, core side
  // In flight: requests and results between the port queues and the tag
  // tables. Operands and pairs are left out, so a commit never waits on a pair.
  // Request heads count only while no commit holds the port queues.
  assign in_flight = request_path_busy || result_path_busy || (slice_busy != '0);

  spm_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .req(ring_req),
    .shadow_mode(shadow_mode),
    .shadow_mode_valid(shadow_mode_valid),
    .shadow_clear(shadow_clear),
    .ack(ring_ack),
    .in_flight(in_flight),
    .pending(commit_pending),
    .mode(mode),
    .configured(configured),
    .slice_clear(slice_clear)
  );

  // Busy flag for the ring, from a register so that it crosses cleanly
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= commit_pending || (request_queued != '0) || in_flight;
    end
  end

  // Configuration ring
  spm_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst_n(ring_sync_rst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .ack(ring_ack),
    .req(ring_req),
    .shadow_mode(shadow_mode),
    .shadow_mode_valid(shadow_mode_valid),
    .shadow_clear(shadow_clear),
    .seq_error(seq_error),
    .dup_tag(dup_tag),
    .tag_mismatch(tag_mismatch),
    .busy(status_busy),
    .configured(configured)
  );

endmodule
