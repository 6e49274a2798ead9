// Four-by-four token crossbar
//
// Each output arbitrates round robin among the inputs whose head names it, and
// loads the winner into its own output register when it holds a credit for the
// queue it feeds. An input is either a queue head that we pop (in_release is the
// pop) or, with INPUT_QUEUE, the egress register of a slice caught by a small
// queue with bypass (in_release is that queue's credit back to the slice).
module spm_crossbar #(
  parameter int WIDTH = 44,
  parameter bit INPUT_QUEUE = 1'b0,
  parameter int CREDIT_DEPTH = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            in_valid,
  input  logic [3:0][1:0]       in_dest,
  input  logic [3:0][WIDTH-1:0] in_token,
  output logic [3:0]            in_release,
  output logic [3:0]            out_valid,
  output logic [3:0][WIDTH-1:0] out_token,
  input  logic [3:0]            out_credit,
  output logic                  occupied
);

  import spm_pkg::SPINE_FIFO_DEPTH;

  localparam int CREDIT_W = $clog2(CREDIT_DEPTH + 1);

  logic [3:0]            head_valid;
  logic [3:0][1:0]       head_dest;
  logic [3:0][WIDTH-1:0] head_token;
  logic [3:0]            take;
  logic [3:0][3:0]       want;
  logic [3:0][3:0]       grant;
  logic [3:0][1:0]       winner;
  logic [3:0]            send;
  logic [3:0][1:0]       pointer;
  logic [3:0][CREDIT_W-1:0] credit_count;
  logic [3:0][WIDTH-1:0] selected;

  // Input heads
  for (genvar input_index = 0; input_index < 4; input_index++) begin : g_input
    if (INPUT_QUEUE) begin : g_queue
      spm_bypass_queue #(
        .WIDTH(WIDTH + 2),
        .DEPTH(SPINE_FIFO_DEPTH)
      ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in_valid[input_index]),
        .in_token({in_dest[input_index], in_token[input_index]}),
        .credit(in_release[input_index]),
        .head_valid(head_valid[input_index]),
        .head_token({head_dest[input_index], head_token[input_index]}),
        .take(take[input_index])
      );
    end else begin : g_direct
      assign head_valid[input_index] = in_valid[input_index];
      assign head_dest[input_index] = in_dest[input_index];
      assign head_token[input_index] = in_token[input_index];
      assign in_release[input_index] = take[input_index];
    end
  end

  // Requests and round-robin grant
  always_comb begin
    for (int out_index = 0; out_index < 4; out_index++) begin
      for (int in_index = 0; in_index < 4; in_index++) begin
        want[out_index][in_index] = head_valid[in_index] && (head_dest[in_index] == 2'(out_index));
      end
    end
  end

  always_comb begin
    for (int out_index = 0; out_index < 4; out_index++) begin
      grant[out_index] = '0;
      winner[out_index] = '0;
      for (int step = 3; step >= 0; step--) begin
        if (want[out_index][2'(pointer[out_index] + 2'(step))]) begin
          grant[out_index] = 4'b0001 << (pointer[out_index] + 2'(step));
          winner[out_index] = pointer[out_index] + 2'(step);
        end
      end
    end
  end

  // Credit check and pops
  always_comb begin
    take = '0;
    for (int out_index = 0; out_index < 4; out_index++) begin
      send[out_index] = (want[out_index] != '0) && ((credit_count[out_index] != '0) || out_credit[out_index]);
      if (send[out_index]) begin
        take = take | grant[out_index];
      end
    end
  end

  // Output mux
  always_comb begin
    for (int out_index = 0; out_index < 4; out_index++) begin
      selected[out_index] = '0;
      for (int in_index = 0; in_index < 4; in_index++) begin
        if (grant[out_index][in_index]) begin
          selected[out_index] = selected[out_index] | head_token[in_index];
        end
      end
    end
  end

  // Output registers and credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      pointer <= '0;
      credit_count <= '0;
    end else begin
      out_valid <= send;
      for (int out_index = 0; out_index < 4; out_index++) begin
        if (send[out_index]) begin
          pointer[out_index] <= winner[out_index] + 2'd1;
        end
        if (out_credit[out_index] && !send[out_index]) begin
          credit_count[out_index] <= credit_count[out_index] + 1'b1;
        end else if (send[out_index] && !out_credit[out_index]) begin
          credit_count[out_index] <= credit_count[out_index] - 1'b1;
        end
      end
    end
  end

  for (genvar out_index = 0; out_index < 4; out_index++) begin : g_output
    logic token_clk;
    logic [WIDTH-1:0] token;

    spm_clock_gate u_gate (
      .clk(clk),
      .enable(send[out_index]),
      .scan_en(scan_en),
      .gated_clk(token_clk)
    );

    always_ff @(posedge token_clk) begin
      token <= selected[out_index];
    end

    assign out_token[out_index] = token;
  end

  // Tokens at an input head or in an output register
  assign occupied = (out_valid != '0) || (head_valid != '0);

endmodule
