// Pair output queue and output register of one column port
module spm_port_out
  import spm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [PAIR_W-1:0] in_token,
  output logic              in_credit,
  output logic              pair_valid,
  output logic [PAIR_W-1:0] pair_token,
  input  logic              pair_credit
);

  // Up to 15 pair credits may be outstanding from the neighbour
  localparam int PORT_CREDIT_W = 4;

  logic                     head_valid;
  logic [PAIR_W-1:0]        head_token;
  logic                     take;
  logic                     credit_seen;
  logic [PORT_CREDIT_W-1:0] credit_count;
  logic                     can_send;

  // Queue with bypass into the output register
  spm_bypass_queue #(
    .WIDTH(PAIR_W),
    .DEPTH(PORT_OUT_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_token(in_token),
    .credit(in_credit),
    .head_valid(head_valid),
    .head_token(head_token),
    .take(take)
  );

  // Port credits
  // The pin is registered before use, so a credit at the pins in cycle c
  // lets a pair out at the pins in cycle c+2.
  assign can_send = (credit_count != '0) || credit_seen;
  assign take = head_valid && can_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      credit_count <= '0;
      pair_valid <= 1'b0;
    end else begin
      credit_seen <= pair_credit;
      pair_valid <= take;
      if (credit_seen && !take) begin
        credit_count <= credit_count + 1'b1;
      end else if (take && !credit_seen) begin
        credit_count <= credit_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pair_token <= head_token;
    end
  end

endmodule
