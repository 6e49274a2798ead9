// Bank slice of the scratchpad column
//
// Requests are served from the disambiguation queue and four banks, and each
// load result leaves for the slice that owns its tag. Results and operands for
// this slice's tags meet in the tag-match table and leave as pairs. Every
// output comes from a register, and every input link is a credit receiver.
module spm_slice (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             rq_valid,
  input  logic [spm_pkg::SLICE_REQ_W-1:0]  rq_token,
  output logic                             rq_credit,
  input  logic                             op_valid,
  input  logic [spm_pkg::OPERAND_W-1:0]    op_token,
  output logic                             op_credit,
  input  logic                             ri_valid,
  input  logic [spm_pkg::RESULT_W-1:0]     ri_token,
  output logic                             ri_credit,
  output logic                             ro_valid,
  output logic [spm_pkg::RESULT_W-1:0]     ro_token,
  input  logic                             ro_credit,
  output logic                             pr_valid,
  output logic [spm_pkg::PAIR_W-1:0]       pr_token,
  input  logic                             pr_credit,
  input  logic                             cfg_clear,
  output logic                             dup_tag,
  output logic                             tag_mismatch,
  output logic                             busy,
  input  logic                             scan_en,
  input  logic [3:0]                       scan_in,
  output logic [3:0]                       scan_out
);

  import spm_pkg::*;

  // Scan chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // Request path
  logic request_valid;
  logic [SLICE_REQ_W-1:0] request_token;
  logic request_pop;
  logic request_empty;
  logic result_slot_free;
  logic result_reserve;
  logic bank_valid;
  logic bank_write;
  logic [1:0] bank_index;
  logic [ROW_W-1:0] bank_row;
  logic [DATA_W-1:0] bank_data;
  logic [DATA_W-1:0] bank_read_data;
  logic load_valid;
  logic [TAG_W-1:0] load_tag;
  logic load_forward;
  logic [DATA_W-1:0] load_forward_data;
  logic [RESULT_W-1:0] load_result;
  logic stores_waiting;
  logic results_leaving;

  spm_ingress_queue #(
    .WIDTH(SLICE_REQ_W),
    .DEPTH(INGRESS_DEPTH)
  ) u_request_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grant_enable(1'b1),
    .in_valid(rq_valid),
    .in_token(rq_token),
    .credit(rq_credit),
    .head_valid(request_valid),
    .head_token(request_token),
    .pop(request_pop),
    .empty(request_empty)
  );

  spm_disambiguation_queue u_dq (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_token(request_token),
    .request_pop(request_pop),
    .result_slot_free(result_slot_free),
    .result_reserve(result_reserve),
    .bank_valid(bank_valid),
    .bank_write(bank_write),
    .bank_index(bank_index),
    .bank_row(bank_row),
    .bank_data(bank_data),
    .load_valid(load_valid),
    .load_tag(load_tag),
    .load_forward(load_forward),
    .load_forward_data(load_forward_data),
    .stores_waiting(stores_waiting)
  );

  spm_bank_array u_banks (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(bank_valid),
    .op_write(bank_write),
    .op_bank(bank_index),
    .op_row(bank_row),
    .op_data(bank_data),
    .read_data(bank_read_data)
  );

  assign load_result = {load_tag, load_forward ? load_forward_data : bank_read_data};

  spm_egress_queue #(
    .WIDTH(RESULT_W),
    .DEPTH(EGRESS_DEPTH)
  ) u_result_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reserve(result_reserve),
    .slot_free(result_slot_free),
    .in_valid(load_valid),
    .in_token(load_result),
    .out_valid(ro_valid),
    .out_token(ro_token),
    .out_credit(ro_credit),
    .holding(results_leaving)
  );

  // Match path
  logic result_valid;
  logic [RESULT_W-1:0] result_token;
  logic result_pop;
  logic result_empty;
  logic operand_valid;
  logic [OPERAND_W-1:0] operand_token;
  logic operand_pop;
  logic operand_empty;
  logic pair_slot_free;
  logic pair_reserve;
  logic table_read;
  logic [ENTRY_W-1:0] table_read_entry;
  logic [2*DATA_W-1:0] table_read_data;
  logic table_write;
  logic [ENTRY_W-1:0] table_write_entry;
  logic [2*DATA_W-1:0] table_write_data;
  logic [2*DATA_W-1:0] table_write_mask;
  logic pair_valid;
  logic [PAIR_W-1:0] pair_token;
  logic pairs_leaving;

  spm_ingress_queue #(
    .WIDTH(RESULT_W),
    .DEPTH(INGRESS_DEPTH)
  ) u_result_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grant_enable(1'b1),
    .in_valid(ri_valid),
    .in_token(ri_token),
    .credit(ri_credit),
    .head_valid(result_valid),
    .head_token(result_token),
    .pop(result_pop),
    .empty(result_empty)
  );

  spm_ingress_queue #(
    .WIDTH(OPERAND_W),
    .DEPTH(INGRESS_DEPTH)
  ) u_operand_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grant_enable(1'b1),
    .in_valid(op_valid),
    .in_token(op_token),
    .credit(op_credit),
    .head_valid(operand_valid),
    .head_token(operand_token),
    .pop(operand_pop),
    .empty(operand_empty)
  );

  spm_tag_match u_tag_match (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clear(cfg_clear),
    .result_valid(result_valid),
    .result_token(result_token),
    .result_pop(result_pop),
    .operand_valid(operand_valid),
    .operand_token(operand_token),
    .operand_pop(operand_pop),
    .pair_slot_free(pair_slot_free),
    .pair_reserve(pair_reserve),
    .table_read(table_read),
    .table_read_entry(table_read_entry),
    .table_read_data(table_read_data),
    .table_write(table_write),
    .table_write_entry(table_write_entry),
    .table_write_data(table_write_data),
    .table_write_mask(table_write_mask),
    .pair_valid(pair_valid),
    .pair_token(pair_token),
    .dup_tag(dup_tag),
    .tag_mismatch(tag_mismatch)
  );

  spm_tag_table u_tag_table (
    .clk(clk),
    .read_enable(table_read),
    .read_entry(table_read_entry),
    .read_data(table_read_data),
    .write_enable(table_write),
    .write_entry(table_write_entry),
    .write_data(table_write_data),
    .write_mask(table_write_mask)
  );

  spm_egress_queue #(
    .WIDTH(PAIR_W),
    .DEPTH(EGRESS_DEPTH)
  ) u_pair_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reserve(pair_reserve),
    .slot_free(pair_slot_free),
    .in_valid(pair_valid),
    .in_token(pair_token),
    .out_valid(pr_valid),
    .out_token(pr_token),
    .out_credit(pr_credit),
    .holding(pairs_leaving)
  );

  // Operands and pairs do not count as busy
  logic unused_match_state;

  assign unused_match_state = operand_empty ^ pairs_leaving;

  // Busy
  //
  // A token at an input pin is already in the slice, so rq_valid and ri_valid
  // count, and a result counts until its output register has been sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= rq_valid || !request_empty || stores_waiting || load_valid || results_leaving || ro_valid || ri_valid || !result_empty;
    end
  end

endmodule
