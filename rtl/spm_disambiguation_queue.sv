// Store buffer and request stage of the slice
//
// We take at most one request a cycle from the request queue. Stores wait here
// in acceptance order and drain lazily, one a cycle, when a store meets a full
// queue or when no request is taken, so every bank sees one operation a cycle.
// A load compares its address with the stored entries and the youngest match
// forwards its data, otherwise the load reads its bank. Each entry keeps a
// newest bit that a later store to the same address clears, so at most one
// entry can match and no search by age is needed.
module spm_disambiguation_queue (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             request_valid,
  input  logic [spm_pkg::SLICE_REQ_W-1:0]  request_token,
  output logic                             request_pop,
  input  logic                             result_slot_free,
  output logic                             result_reserve,
  output logic                             bank_valid,
  output logic                             bank_write,
  output logic [1:0]                       bank_index,
  output logic [spm_pkg::ROW_W-1:0]        bank_row,
  output logic [spm_pkg::DATA_W-1:0]       bank_data,
  output logic                             load_valid,
  output logic [spm_pkg::TAG_W-1:0]        load_tag,
  output logic                             load_forward,
  output logic [spm_pkg::DATA_W-1:0]       load_forward_data,
  output logic                             stores_waiting
);

  import spm_pkg::*;

  localparam int PTR_W = $clog2(DQ_DEPTH);
  localparam int COUNT_W = $clog2(DQ_DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(DQ_DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(DQ_DEPTH);

  logic request_store;
  logic [TAG_W-1:0] request_tag;
  logic [LOCAL_ADDR_W-1:0] request_address;
  logic [DATA_W-1:0] request_data;

  logic [PTR_W-1:0] oldest_ptr;
  logic [PTR_W-1:0] next_ptr;
  logic [COUNT_W-1:0] count;
  logic [DQ_DEPTH-1:0] valid;
  logic [DQ_DEPTH-1:0] newest;
  logic full;
  logic load_take;
  logic store_take;
  logic drain;

  logic [LOCAL_ADDR_W-1:0] entry_address [DQ_DEPTH];
  logic [DATA_W-1:0] entry_data [DQ_DEPTH];
  logic [DQ_DEPTH-1:0] entry_write;
  logic [DQ_DEPTH-1:0] entry_clk;

  logic [DQ_DEPTH-1:0] match;
  logic hit;
  logic [DATA_W-1:0] forward_data;

  logic [DQ_DEPTH-1:0] oldest_select;
  logic [LOCAL_ADDR_W-1:0] oldest_address;
  logic [DATA_W-1:0] oldest_data;

  // Request fields
  assign request_store = request_token[SREQ_KIND];
  assign request_tag = request_token[SREQ_TAG_LSB +: TAG_W];
  assign request_address = request_token[SREQ_ADDR_LSB +: LOCAL_ADDR_W];
  assign request_data = request_token[DATA_W-1:0];

  // Request decision
  assign full = (count == FULL_COUNT);
  assign load_take = request_valid && !request_store && result_slot_free;
  assign store_take = request_valid && request_store;
  assign drain = (count != '0) && (!(load_take || store_take) || (store_take && full));
  assign request_pop = load_take || store_take;
  assign result_reserve = load_take;
  assign stores_waiting = (count != '0);

  // Queue pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_ptr <= '0;
      next_ptr <= '0;
      count <= '0;
      valid <= '0;
      newest <= '0;
    end else begin
      if (drain) begin
        oldest_ptr <= (oldest_ptr == LAST_SLOT) ? '0 : oldest_ptr + 1'b1;
        valid[oldest_ptr] <= 1'b0;
      end
      if (store_take) begin
        newest <= newest & ~match;
        next_ptr <= (next_ptr == LAST_SLOT) ? '0 : next_ptr + 1'b1;
        valid[next_ptr] <= 1'b1;
        newest[next_ptr] <= 1'b1;
      end
      if (store_take && !drain) begin
        count <= count + 1'b1;
      end else if (drain && !store_take) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entries through clock gates
  for (genvar slot = 0; slot < DQ_DEPTH; slot++) begin : g_entry
    logic [LOCAL_ADDR_W-1:0] address;
    logic [DATA_W-1:0] data;

    assign entry_write[slot] = store_take && (next_ptr == PTR_W'(slot));

    spm_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[slot]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      address <= request_address;
      data <= request_data;
    end

    assign entry_address[slot] = address;
    assign entry_data[slot] = data;
  end

  // Address compare against the newest store of each address
  for (genvar slot = 0; slot < DQ_DEPTH; slot++) begin : g_match
    assign match[slot] = valid[slot] && newest[slot] && (entry_address[slot] == request_address);
  end

  assign hit = (match != '0);

  always_comb begin
    forward_data = '0;
    for (int slot = 0; slot < DQ_DEPTH; slot++) begin
      forward_data = forward_data | ({DATA_W{match[slot]}} & entry_data[slot]);
    end
  end

  // Oldest entry
  for (genvar slot = 0; slot < DQ_DEPTH; slot++) begin : g_oldest
    assign oldest_select[slot] = (oldest_ptr == PTR_W'(slot));
  end

  always_comb begin
    oldest_address = '0;
    oldest_data = '0;
    for (int slot = 0; slot < DQ_DEPTH; slot++) begin
      oldest_address = oldest_address | ({LOCAL_ADDR_W{oldest_select[slot]}} & entry_address[slot]);
      oldest_data = oldest_data | ({DATA_W{oldest_select[slot]}} & entry_data[slot]);
    end
  end

  // Bank operation, latched by the macro at the end of the cycle
  assign bank_valid = (load_take && !hit) || drain;
  assign bank_write = drain;
  assign bank_index = drain ? oldest_address[ROW_W +: 2] : request_address[ROW_W +: 2];
  assign bank_row = drain ? oldest_address[ROW_W-1:0] : request_address[ROW_W-1:0];
  assign bank_data = oldest_data;

  // Load stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_forward <= 1'b0;
    end else begin
      load_valid <= load_take;
      load_forward <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (load_take) begin
      load_tag <= request_tag;
      load_forward_data <= forward_data;
    end
  end

endmodule
