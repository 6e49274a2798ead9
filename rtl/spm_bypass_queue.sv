// Credit receiver queue whose head bypasses the entries when they are empty
module spm_bypass_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_token,
  output logic             credit,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_token,
  input  logic             take
);

  import spm_pkg::GRANT_DELAY;

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int DELAY_W = (GRANT_DELAY > 1) ? $clog2(GRANT_DELAY) : 1;
  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(DEPTH);
  localparam logic [DELAY_W-1:0] DELAY_LAST = DELAY_W'(GRANT_DELAY - 1);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] initial_left;
  logic [DELAY_W-1:0] delay_count;
  logic empty;
  logic grant_open;
  logic initial_issue;
  logic full;
  logic bypass;
  logic push;
  logic pop;
  logic [WIDTH-1:0] stored_head;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entries [DEPTH];

  // Head and bypass
  assign empty = (count == '0);
  assign full = (count == FULL_COUNT);
  assign head_valid = !empty || in_valid;
  assign head_token = empty ? in_token : stored_head;
  assign bypass = empty && take;
  assign push = in_valid && !bypass && !full;
  assign pop = take && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entries through clock gates
  // The free slot is written even when the token bypasses, so that the gate
  // enables wait for no arbitration. The write pointer still moves only on push.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    assign entry_write[slot] = in_valid && !full && (write_ptr == PTR_W'(slot));

    spm_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[slot]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[slot])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[slot]) begin
      value <= in_token;
    end

    assign entries[slot] = value;
  end

  always_comb begin
    stored_head = entries[0];
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (read_ptr == PTR_W'(slot)) begin
        stored_head = entries[slot];
      end
    end
  end

  // Grant delay
  assign grant_open = (delay_count == DELAY_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_count <= '0;
    end else if (!grant_open) begin
      delay_count <= delay_count + 1'b1;
    end
  end

  // Credit return
  // A token leaving returns its credit in the next cycle. The initial grant
  // of the whole depth yields to those returns, so no credit is lost when the
  // two meet.
  assign initial_issue = grant_open && (initial_left != '0) && !take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_left <= FULL_COUNT;
      credit <= 1'b0;
    end else begin
      credit <= take || initial_issue;
      if (initial_issue) begin
        initial_left <= initial_left - 1'b1;
      end
    end
  end

endmodule
