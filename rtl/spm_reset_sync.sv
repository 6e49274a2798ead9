// Reset synchronizer, asynchronous active-low reset in, synchronous reset out
module spm_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic first_stage;

  // Both edges of the reset are synchronized. The reset is specified to last
  // several cycles with the clock running, so the late assertion is harmless
  // and the flops need no asynchronous clear.
  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    rst_n <= first_stage;
  end

endmodule
