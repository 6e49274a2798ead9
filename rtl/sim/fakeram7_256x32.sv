// Simulation model of the 256x32 single-port SRAM macro
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // An unknown enable or address spoils the read data, and a possible write spoils every word.
  always_ff @(posedge clk) begin
    if ((^ce_in === 1'bx) || (ce_in && ((^addr_in === 1'bx) || (^we_in === 1'bx)))) begin
      rd_out <= 'x;
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (int row = 0; row < 256; row++) begin
          memory[row] <= 'x;
        end
      end
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
