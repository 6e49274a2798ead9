// Tag-match table, one 128x64 two-port macro with a bit mask
module spm_tag_table (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_entry,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_entry,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_entry),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_entry),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

  // One entry is never read and written in a cycle
  assert property (@(posedge clk) !(read_enable && write_enable && (read_entry == write_entry)))
    else $error("tag table entry %0d read and written in one cycle", read_entry);

endmodule
