// Request and operand queues of one column port, with the sequence check
//
// Both queues grant credit only once the core is configured and hand their
// heads to the crossbars unless a commit is pending. A request's slice and
// local address are taken from the current interleave mode as its head leaves.
// The sequence check runs on the registered pins one cycle after capture.
module spm_port_in
  import spm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   configured,
  input  logic                   hold,
  input  logic [1:0]             mode,
  input  logic                   req_valid,
  input  logic [PORT_REQ_W-1:0]  req_token,
  output logic                   req_credit,
  input  logic                   opd_valid,
  input  logic [OPERAND_W-1:0]   opd_token,
  output logic                   opd_credit,
  output logic                   request_valid,
  output logic [1:0]             request_slice,
  output logic [SLICE_REQ_W-1:0] request_token,
  input  logic                   request_take,
  output logic                   operand_valid,
  output logic [1:0]             operand_slice,
  output logic [OPERAND_W-1:0]   operand_token,
  input  logic                   operand_take,
  output logic                   request_queued,
  output logic                   seq_error
);

  // Queued request without its sequence number, which is only checked
  localparam int QUEUED_W = PORT_REQ_W - SEQ_W;

  logic [QUEUED_W-1:0] queued_token;
  logic [QUEUED_W-1:0] head_token;
  logic                request_head;
  logic                request_empty;
  logic                operand_head;
  logic                unused_operand_empty;
  logic [ADDR_W-1:0]   head_addr;
  logic                seq_captured;
  logic                seq_seen;
  logic [SEQ_W-1:0]    seq_value;
  logic [SEQ_W-1:0]    seq_last;
  logic [SEQ_W-1:0]    seq_distance;
  logic                seq_newer;

  // Request queue
  assign queued_token = {req_token[PREQ_KIND], req_token[PREQ_SEQ_LSB-1:0]};

  spm_ingress_queue #(
    .WIDTH(QUEUED_W),
    .DEPTH(PORT_QUEUE_DEPTH)
  ) u_request_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grant_enable(configured),
    .in_valid(req_valid),
    .in_token(queued_token),
    .credit(req_credit),
    .head_valid(request_head),
    .head_token(head_token),
    .pop(request_take),
    .empty(request_empty)
  );

  assign request_queued = !request_empty;
  assign request_valid = request_head && !hold;

  // Slice and local address by mode
  assign head_addr = head_token[PREQ_ADDR_LSB +: ADDR_W];
  assign request_slice = addr_slice(mode, head_addr);
  assign request_token = {head_token[QUEUED_W-1], head_token[PREQ_TAG_LSB +: TAG_W], addr_local(mode, head_addr), head_token[DATA_W-1:0]};

  // Operand queue
  spm_ingress_queue #(
    .WIDTH(OPERAND_W),
    .DEPTH(PORT_QUEUE_DEPTH)
  ) u_operand_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grant_enable(configured),
    .in_valid(opd_valid),
    .in_token(opd_token),
    .credit(opd_credit),
    .head_valid(operand_head),
    .head_token(operand_token),
    .pop(operand_take),
    .empty(unused_operand_empty)
  );

  assign operand_valid = operand_head && !hold;
  assign operand_slice = tag_slice(operand_token[TOKEN_TAG_LSB +: TAG_W]);

  // Sequence check
  assign seq_distance = seq_value - seq_last;
  assign seq_newer = (seq_distance != '0) && !seq_distance[SEQ_W-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_captured <= 1'b0;
      seq_seen <= 1'b0;
      seq_error <= 1'b0;
    end else begin
      seq_captured <= req_valid;
      if (seq_captured) begin
        seq_seen <= 1'b1;
        if (seq_seen && !seq_newer) begin
          seq_error <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      seq_value <= req_token[PREQ_SEQ_LSB +: SEQ_W];
    end
    if (seq_captured) begin
      seq_last <= seq_value;
    end
  end

endmodule
