// Four scratchpad banks, one operation a cycle
module spm_bank_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic        op_write,
  input  logic [1:0]  op_bank,
  input  logic [7:0]  op_row,
  input  logic [31:0] op_data,
  output logic [31:0] read_data
);

  import spm_pkg::NUM_BANKS;

  logic [1:0] read_bank;
  logic [31:0] bank_data [NUM_BANKS];

  // Bank of the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= '0;
    end else if (op_valid && !op_write) begin
      read_bank <= op_bank;
    end
  end

  // Banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    spm_sram_256x32 u_sram (
      .clk(clk),
      .enable(op_valid && (op_bank == 2'(bank))),
      .write(op_write),
      .row(op_row),
      .write_data(op_data),
      .read_data(bank_data[bank])
    );
  end

  assign read_data = bank_data[read_bank];

endmodule
