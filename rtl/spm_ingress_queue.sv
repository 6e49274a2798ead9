// Credit receiver FIFO
//
// A token is written at the end of its valid cycle and the oldest one is the
// head from the next cycle on. The head has its own register, so the logic
// behind the queue starts from a flip-flop. After reset the queue owes its
// whole depth as credit and every pop owes one more, and owed credits go out
// one a cycle from GRANT_DELAY cycles after reset, while grant_enable is high.
module spm_ingress_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             grant_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_token,
  output logic             credit,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_token,
  input  logic             pop,
  output logic             empty
);

  import spm_pkg::GRANT_DELAY;

  localparam int RING = DEPTH - 1;
  localparam int PTR_W = (RING > 1) ? $clog2(RING) : 1;
  localparam int RING_COUNT_W = $clog2(RING + 1);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int DELAY_W = (GRANT_DELAY > 1) ? $clog2(GRANT_DELAY) : 1;
  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(RING - 1);
  localparam logic [RING_COUNT_W-1:0] RING_FULL = RING_COUNT_W'(RING);
  localparam logic [COUNT_W-1:0] ALL_CREDITS = COUNT_W'(DEPTH);
  localparam logic [DELAY_W-1:0] DELAY_LAST = DELAY_W'(GRANT_DELAY - 1);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [RING_COUNT_W-1:0] ring_count;
  logic ring_empty;
  logic full;
  logic push;
  logic take;
  logic head_free;
  logic head_load;
  logic ring_to_head;
  logic ring_store;
  logic [RING-1:0] slot_write;
  logic [RING-1:0] slot_clk;
  logic [WIDTH-1:0] slots [RING];
  logic [WIDTH-1:0] ring_head;
  logic head_clk;

  logic [COUNT_W-1:0] owed;
  logic [DELAY_W-1:0] delay_count;
  logic grant_open;
  logic issue;

  // Occupancy
  assign ring_empty = (ring_count == '0);
  assign full = head_valid && (ring_count == RING_FULL);
  assign empty = !head_valid;
  assign push = in_valid && !full;
  assign take = pop && head_valid;

  // The head refills from the ring, or from the input when the ring is empty.
  assign head_free = !head_valid || take;
  assign ring_to_head = head_free && !ring_empty;
  assign head_load = head_free && (push || !ring_empty);
  assign ring_store = push && !(head_free && ring_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      ring_count <= '0;
    end else begin
      if (head_free) begin
        head_valid <= push || !ring_empty;
      end
      if (ring_store) begin
        write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
      end
      if (ring_to_head) begin
        read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
      end
      if (ring_store && !ring_to_head) begin
        ring_count <= ring_count + 1'b1;
      end else if (ring_to_head && !ring_store) begin
        ring_count <= ring_count - 1'b1;
      end
    end
  end

  // Ring slots through clock gates
  //
  // Every arriving token is written into the slot at the write pointer, and
  // the pointer only moves when the token stays in the ring. This keeps the
  // late pop out of the clock gate enables.
  for (genvar slot = 0; slot < RING; slot++) begin : g_slot
    logic [WIDTH-1:0] value;

    assign slot_write[slot] = push && (write_ptr == PTR_W'(slot));

    spm_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write[slot]),
      .scan_en(scan_en),
      .gated_clk(slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      value <= in_token;
    end

    assign slots[slot] = value;
  end

  always_comb begin
    ring_head = slots[0];
    for (int slot = 1; slot < RING; slot++) begin
      if (read_ptr == PTR_W'(slot)) begin
        ring_head = slots[slot];
      end
    end
  end

  // Head register
  spm_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_token <= ring_empty ? in_token : ring_head;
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

  // Credit return, a pop is returned at the end of its own cycle
  assign issue = grant_open && grant_enable && ((owed != '0) || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= ALL_CREDITS;
      credit <= 1'b0;
    end else begin
      credit <= issue;
      if (take && !issue) begin
        owed <= owed + 1'b1;
      end else if (issue && !take) begin
        owed <= owed - 1'b1;
      end
    end
  end

endmodule
