// Credit sender with bypass into the output register
//
// Issue logic reserves a slot one cycle before its token arrives, so the queue
// never refuses a token. A token goes straight into the output register when
// the queue is empty and a credit is at hand (a credit pulse arriving in the
// same cycle counts), otherwise it waits in order. The output register carries
// each token for exactly one cycle.
module spm_egress_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int CREDIT_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reserve,
  output logic             slot_free,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_token,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_token,
  input  logic             out_credit,
  output logic             holding
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(DEPTH - 1);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic pending;
  logic [CREDIT_W-1:0] credits;
  logic empty;
  logic send;
  logic store;
  logic take;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [WIDTH-1:0] head_token;

  // Slot accounting
  assign empty = (count == '0);
  assign slot_free = ({1'b0, count} + (COUNT_W + 1)'(pending)) < (COUNT_W + 1)'(DEPTH);
  assign holding = !empty || pending;

  // Send when a credit is at hand
  assign send = ((credits != '0) || out_credit) && (!empty || in_valid);
  assign take = send && !empty;
  assign store = in_valid && !(send && empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      pending <= 1'b0;
      credits <= '0;
      out_valid <= 1'b0;
    end else begin
      pending <= reserve;
      out_valid <= send;
      if (store) begin
        write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
      end
      if (store && !take) begin
        count <= count + 1'b1;
      end else if (take && !store) begin
        count <= count - 1'b1;
      end
      if (out_credit && !send) begin
        credits <= credits + 1'b1;
      end else if (send && !out_credit) begin
        credits <= credits - 1'b1;
      end
    end
  end

  // Entries through clock gates
  //
  // Every arriving token is written into the slot at the write pointer, even
  // one that bypasses, because the pointer only moves when the token stays.
  // This keeps the credit input out of the clock gate enables.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [WIDTH-1:0] value;

    assign entry_write[slot] = in_valid && (write_ptr == PTR_W'(slot));

    spm_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[slot]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      value <= in_token;
    end

    assign entries[slot] = value;
  end

  // Head select
  always_comb begin
    head_token = entries[0];
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (read_ptr == PTR_W'(slot)) begin
        head_token = entries[slot];
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (send) begin
      out_token <= empty ? in_token : head_token;
    end
  end

endmodule
