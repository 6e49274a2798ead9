// Core side of the configuration handshake
//
// The ring side raises req with a stable shadow of {mode, mode_valid, clear}.
// We copy the shadow into the pending register in the first cycle that the
// synchronized req is seen with ack low, and ack follows req. While a commit is
// pending the port queues are held, and it is applied once nothing has been in
// flight for IDLE_CYCLES cycles in a row.
module spm_config
  import spm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  req,
  input  logic [1:0]            shadow_mode,
  input  logic                  shadow_mode_valid,
  input  logic                  shadow_clear,
  output logic                  ack,
  input  logic                  in_flight,
  output logic                  pending,
  output logic [1:0]            mode,
  output logic                  configured,
  output logic [NUM_SLICES-1:0] slice_clear
);

  // Idle cycles needed before a commit. A slice's busy flag may lag the arrival
  // of a token at the slice by up to three cycles without a commit slipping in.
  localparam int IDLE_CYCLES = 4;
  localparam int IDLE_W = $clog2(IDLE_CYCLES);
  localparam logic [IDLE_W-1:0] IDLE_LAST = IDLE_W'(IDLE_CYCLES - 1);

  logic                req_seen;
  logic                capture;
  logic                apply;
  logic [IDLE_W-1:0]   idle_count;
  logic [1:0]          pending_mode;
  logic                pending_mode_valid;
  logic                pending_clear;

  // Handshake
  spm_sync u_req_sync (
    .clk(clk),
    .data_in(req),
    .data_out(req_seen)
  );

  assign capture = req_seen && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen;
    end
  end

  // Idle window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (in_flight) begin
      idle_count <= '0;
    end else if (idle_count != IDLE_LAST) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign apply = pending && !capture && !in_flight && (idle_count == IDLE_LAST);

  // Pending commit
  // A commit captured while an earlier one still waits is merged into it: a
  // valid mode replaces the pending mode and a clear is kept until applied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_mode <= '0;
      pending_mode_valid <= 1'b0;
      pending_clear <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
      pending_clear <= pending_clear || shadow_clear;
      if (shadow_mode_valid) begin
        pending_mode <= shadow_mode;
        pending_mode_valid <= 1'b1;
      end
    end else if (apply) begin
      pending <= 1'b0;
      pending_mode_valid <= 1'b0;
      pending_clear <= 1'b0;
    end
  end

  // Applied configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= '0;
      configured <= 1'b0;
      slice_clear <= '0;
    end else begin
      if (apply) begin
        configured <= 1'b1;
      end
      if (apply && pending_mode_valid) begin
        mode <= pending_mode;
      end
      slice_clear <= {NUM_SLICES{apply && pending_clear}};
    end
  end

endmodule
