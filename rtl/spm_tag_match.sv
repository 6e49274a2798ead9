// Tag match between the result and operand queue heads
//
// Each cycle we judge both heads against the presence bits and stored port and
// colour of their entry, as they stand at the start of the cycle. A token whose
// partner is present pairs, either from the table or from the write buffer, and
// a token whose entry is empty parks its half. Duplicates and mismatches are
// dropped and raise their sticky flags. The pair token leaves the cycle after
// its issue, with the partner half taken from the table read data.
module spm_tag_match (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           cfg_clear,
  input  logic                           result_valid,
  input  logic [spm_pkg::RESULT_W-1:0]   result_token,
  output logic                           result_pop,
  input  logic                           operand_valid,
  input  logic [spm_pkg::OPERAND_W-1:0]  operand_token,
  output logic                           operand_pop,
  input  logic                           pair_slot_free,
  output logic                           pair_reserve,
  output logic                           table_read,
  output logic [spm_pkg::ENTRY_W-1:0]    table_read_entry,
  input  logic [2*spm_pkg::DATA_W-1:0]   table_read_data,
  output logic                           table_write,
  output logic [spm_pkg::ENTRY_W-1:0]    table_write_entry,
  output logic [2*spm_pkg::DATA_W-1:0]   table_write_data,
  output logic [2*spm_pkg::DATA_W-1:0]   table_write_mask,
  output logic                           pair_valid,
  output logic [spm_pkg::PAIR_W-1:0]     pair_token,
  output logic                           dup_tag,
  output logic                           tag_mismatch
);

  import spm_pkg::*;

  // Head fields
  logic [TAG_W-1:0] result_tag;
  logic [DATA_W-1:0] result_data;
  logic [ENTRY_W-1:0] result_entry;
  logic [2:0] result_meta;
  logic [TAG_W-1:0] operand_tag;
  logic [DATA_W-1:0] operand_value;
  logic [ENTRY_W-1:0] operand_entry;
  logic [2:0] operand_meta;

  assign result_tag = result_token[TOKEN_TAG_LSB +: TAG_W];
  assign result_data = result_token[DATA_W-1:0];
  assign result_entry = tag_entry(result_tag);
  assign result_meta = {tag_port(result_tag), result_tag[TAG_COLOUR]};
  assign operand_tag = operand_token[TOKEN_TAG_LSB +: TAG_W];
  assign operand_value = operand_token[DATA_W-1:0];
  assign operand_entry = tag_entry(operand_tag);
  assign operand_meta = {tag_port(operand_tag), operand_tag[TAG_COLOUR]};

  // Presence state
  logic [TAG_ENTRIES-1:0] has_result;
  logic [TAG_ENTRIES-1:0] has_operand;
  logic [2:0] meta [TAG_ENTRIES];

  // Write buffer of two operand halves, slot 0 is the oldest and fills first
  logic [1:0] buffer_valid;
  logic [ENTRY_W-1:0] buffer_entry [2];
  logic [DATA_W-1:0] buffer_data [2];

  // Presence lookup
  logic r_own;
  logic r_partner;
  logic r_same_meta;
  logic o_own;
  logic o_partner;
  logic o_same_meta;

  assign r_own = has_result[result_entry];
  assign r_partner = has_operand[result_entry];
  assign r_same_meta = (meta[result_entry] == result_meta);
  assign o_own = has_operand[operand_entry];
  assign o_partner = has_result[operand_entry];
  assign o_same_meta = (meta[operand_entry] == operand_meta);

  // Classification
  logic halt;
  logic r_dup;
  logic r_mismatch;
  logic r_pairable;
  logic r_empty;
  logic o_dup;
  logic o_mismatch;
  logic o_pairable;
  logic o_empty;
  logic same_empty;
  logic direct;
  logic o_hold;

  assign halt = cfg_clear;
  assign r_dup = result_valid && r_own;
  assign r_mismatch = result_valid && !r_own && r_partner && !r_same_meta;
  assign r_pairable = result_valid && !r_own && r_partner && r_same_meta;
  assign r_empty = result_valid && !r_own && !r_partner;
  assign o_dup = operand_valid && o_own;
  assign o_mismatch = operand_valid && !o_own && o_partner && !o_same_meta;
  assign o_pairable = operand_valid && !o_own && o_partner && o_same_meta;
  assign o_empty = operand_valid && !o_own && !o_partner;
  assign same_empty = r_empty && o_empty && (result_entry == operand_entry);
  assign direct = same_empty && (result_tag == operand_tag);
  assign o_hold = same_empty && (result_tag != operand_tag);

  // Pair issue, the result first
  logic r_pair;
  logic o_pair;
  logic direct_pair;

  assign r_pair = !halt && r_pairable && pair_slot_free;
  assign o_pair = !halt && o_pairable && !r_pairable && pair_slot_free;
  assign direct_pair = !halt && direct && pair_slot_free;
  assign pair_reserve = r_pair || o_pair || direct_pair;

  // Parking, the result first
  logic r_park;
  logic o_park;
  logic o_park_port;
  logic o_park_buffer;

  assign r_park = !halt && r_empty && !direct;
  assign o_park = !halt && o_empty && !direct && !o_hold;
  assign o_park_port = o_park && !r_park;
  assign o_park_buffer = o_park && r_park && !buffer_valid[1];

  // Pops and sticky flags
  assign result_pop = !halt && (r_dup || r_mismatch || r_pair || direct_pair || r_park);
  assign operand_pop = !halt && (o_dup || o_mismatch || o_pair || direct_pair || o_park_port || o_park_buffer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dup_tag <= 1'b0;
      tag_mismatch <= 1'b0;
    end else if (!halt) begin
      if (r_dup || o_dup) begin
        dup_tag <= 1'b1;
      end
      if (r_mismatch || o_mismatch) begin
        tag_mismatch <= 1'b1;
      end
    end
  end

  // Write buffer search
  //
  // Only an operand can lose the write port, so only a result finds its
  // partner in the buffer.
  logic [1:0] r_buffer_hit;
  logic [DATA_W-1:0] r_buffer_data;
  logic r_from_buffer;

  assign r_buffer_hit[0] = buffer_valid[0] && (buffer_entry[0] == result_entry);
  assign r_buffer_hit[1] = buffer_valid[1] && (buffer_entry[1] == result_entry);
  assign r_buffer_data = r_buffer_hit[1] ? buffer_data[1] : buffer_data[0];
  assign r_from_buffer = (r_buffer_hit != '0);

  // Table read
  assign table_read = (r_pair && !r_from_buffer) || o_pair;
  assign table_read_entry = r_pairable ? result_entry : operand_entry;

  // Read only on a lookup
  assert property (@(posedge clk) disable iff (!rst_n) table_read |-> (result_valid && r_partner) || (operand_valid && o_partner))
    else $error("tag table read without a lookup");

  // Table write: result parking, then operand parking, then the buffer drain
  logic [1:0] buffer_remove;
  logic drain;
  logic write_result_half;
  logic [DATA_W-1:0] write_word;

  assign buffer_remove = {2{r_pair}} & r_buffer_hit;
  assign drain = !halt && !r_park && !o_park_port && buffer_valid[0] && !buffer_remove[0];
  assign table_write = r_park || o_park_port || drain;

  always_comb begin
    if (r_park) begin
      table_write_entry = result_entry;
      write_result_half = 1'b1;
      write_word = result_data;
    end else if (o_park_port) begin
      table_write_entry = operand_entry;
      write_result_half = 1'b0;
      write_word = operand_value;
    end else begin
      table_write_entry = buffer_entry[0];
      write_result_half = 1'b0;
      write_word = buffer_data[0];
    end
  end

  assign table_write_data = {write_word, write_word};
  assign table_write_mask = {{DATA_W{write_result_half}}, {DATA_W{!write_result_half}}};

  // Write buffer update
  logic keep_first;
  logic keep_second;
  logic shift_second;
  logic load_first;
  logic load_second;

  assign keep_first = buffer_valid[0] && !buffer_remove[0] && !drain;
  assign keep_second = buffer_valid[1] && !buffer_remove[1];
  assign shift_second = !keep_first && keep_second;
  assign load_first = o_park_buffer && !buffer_valid[0];
  assign load_second = o_park_buffer && buffer_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid[0] <= keep_first || keep_second || load_first;
      buffer_valid[1] <= (keep_first && keep_second) || load_second;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      buffer_entry[0] <= operand_entry;
      buffer_data[0] <= operand_value;
    end else if (shift_second) begin
      buffer_entry[0] <= buffer_entry[1];
      buffer_data[0] <= buffer_data[1];
    end
    if (load_second) begin
      buffer_entry[1] <= operand_entry;
      buffer_data[1] <= operand_value;
    end
  end

  // Presence update
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      has_result <= '0;
      has_operand <= '0;
      for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
        meta[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
        if (r_park && (result_entry == ENTRY_W'(entry))) begin
          has_result[entry] <= 1'b1;
          meta[entry] <= result_meta;
        end
        if (o_pair && (operand_entry == ENTRY_W'(entry))) begin
          has_result[entry] <= 1'b0;
        end
        if ((o_park_port || o_park_buffer) && (operand_entry == ENTRY_W'(entry))) begin
          has_operand[entry] <= 1'b1;
          meta[entry] <= operand_meta;
        end
        if (r_pair && (result_entry == ENTRY_W'(entry))) begin
          has_operand[entry] <= 1'b0;
        end
      end
    end
  end

  // Pair stage
  logic stage_valid;
  logic stage_load_from_table;
  logic stage_operand_from_table;
  logic [TAG_W-1:0] stage_tag;
  logic [DATA_W-1:0] stage_load;
  logic [DATA_W-1:0] stage_operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_load_from_table <= 1'b0;
      stage_operand_from_table <= 1'b0;
    end else begin
      stage_valid <= pair_reserve;
      stage_load_from_table <= o_pair;
      stage_operand_from_table <= r_pair && !r_from_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_reserve) begin
      stage_tag <= o_pair ? operand_tag : result_tag;
      stage_load <= result_data;
      stage_operand <= r_pair ? r_buffer_data : operand_value;
    end
  end

  assign pair_valid = stage_valid;
  assign pair_token[PAIR_TAG_LSB +: TAG_W] = stage_tag;
  assign pair_token[PAIR_LOAD_LSB +: DATA_W] = stage_load_from_table ? table_read_data[DATA_W +: DATA_W] : stage_load;
  assign pair_token[DATA_W-1:0] = stage_operand_from_table ? table_read_data[DATA_W-1:0] : stage_operand;

endmodule
