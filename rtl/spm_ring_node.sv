// Configuration ring node and the ring side of the configuration handshake
//
// Every flit leaves one ring_clk cycle later, and a frame whose header arrives
// with hop count 0 is ours. A write lands in the staging registers and a read
// replaces the data flit. Staged writes move to the shadow and raise req when
// the handshake is idle, and we commit the shadow again whenever the core
// reports that it is not configured, so that the core follows the shadow after
// a reset of its own.
module spm_ring_node (
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  input  logic       ack,
  output logic       req,
  output logic [1:0] shadow_mode,
  output logic       shadow_mode_valid,
  output logic       shadow_clear,
  input  logic [3:0] seq_error,
  input  logic [3:0] dup_tag,
  input  logic [3:0] tag_mismatch,
  input  logic       busy,
  input  logic       configured
);

  localparam logic [2:0] ADDR_MODE = 3'd0;
  localparam logic [2:0] ADDR_CLEAR = 3'd1;
  localparam logic [2:0] ADDR_STATUS = 3'd2;
  localparam logic [2:0] ADDR_TAGS = 3'd3;

  logic        ack_seen;
  logic [13:0] status_raw;
  logic [13:0] status_seen;
  logic        in_reset;
  logic        node_rst_n;
  logic        after_header;
  logic        header;
  logic        data_flit;
  logic        target;
  logic        target_write;
  logic        target_read;
  logic [2:0]  target_addr;
  logic        write_strobe;
  logic [7:0]  read_value;
  logic [1:0]  staging_mode;
  logic        mode_written;
  logic        staging_clear;
  logic        dirty;
  logic        idle;
  logic        commit;
  logic        recommit;

  // Synchronizers
  spm_sync u_ack_sync (
    .clk(ring_clk),
    .data_in(ack),
    .data_out(ack_seen)
  );

  assign status_raw = {configured, busy, tag_mismatch, dup_tag, seq_error};

  for (genvar flag = 0; flag < 14; flag++) begin : g_status
    spm_sync u_sync (
      .clk(ring_clk),
      .data_in(status_raw[flag]),
      .data_out(status_seen[flag])
    );
  end

  // Reset hold
  // The node stays in reset after ring_rst_n until the core's ack is seen
  // low, so a new commit never starts on top of one the core still answers.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else if (!ack_seen) begin
      in_reset <= 1'b0;
    end
  end

  assign node_rst_n = rst_n && !in_reset;

  // Flit decode
  assign header = in_valid && !after_header;
  assign data_flit = in_valid && after_header;
  assign target = header && (in_data[6:3] == 4'd0);
  assign write_strobe = data_flit && target_write;

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      after_header <= 1'b0;
      target_write <= 1'b0;
      target_read <= 1'b0;
      target_addr <= '0;
    end else begin
      after_header <= header;
      target_write <= target && in_data[7];
      target_read <= target && !in_data[7];
      target_addr <= in_data[2:0];
    end
  end

  // Register read
  always_comb begin
    case (target_addr)
      ADDR_MODE: read_value = {mode_written, 5'd0, staging_mode};
      ADDR_CLEAR: read_value = {7'd0, staging_clear || shadow_clear};
      ADDR_STATUS: read_value = {2'd0, status_seen[13:12], status_seen[3:0]};
      ADDR_TAGS: read_value = {status_seen[11:8], status_seen[7:4]};
      default: read_value = '0;
    endcase
  end

  // Forwarding
  // A header leaves with its hop count decremented, so one taken here leaves with 15
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      if (!in_valid) begin
        out_data <= '0;
      end else if (header) begin
        out_data <= {in_data[7], in_data[6:3] - 4'd1, in_data[2:0]};
      end else if (target_read) begin
        out_data <= read_value;
      end else begin
        out_data <= in_data;
      end
    end
  end

  // Staging, shadow and handshake
  assign idle = !req && !ack_seen;
  assign commit = idle && dirty;
  assign recommit = idle && !dirty && !status_seen[13];

  // A reset drops req first and clears the shadow a ring_clk cycle later.
  // The core may still see the synchronized req high for a few clk cycles
  // and copy the shadow then, so the shadow must not change under it.
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      staging_mode <= '0;
      mode_written <= 1'b0;
      staging_clear <= 1'b0;
      dirty <= 1'b0;
      req <= 1'b0;
      if (!req) begin
        shadow_mode <= '0;
        shadow_mode_valid <= 1'b0;
        shadow_clear <= 1'b0;
      end
    end else begin
      if (req && ack_seen) begin
        req <= 1'b0;
        shadow_clear <= 1'b0;
      end else if (commit) begin
        shadow_mode <= staging_mode;
        shadow_mode_valid <= mode_written;
        shadow_clear <= staging_clear;
        req <= 1'b1;
      end else if (recommit) begin
        shadow_clear <= 1'b0;
        req <= 1'b1;
      end

      if (commit) begin
        staging_clear <= 1'b0;
        dirty <= 1'b0;
      end

      // A write in the cycle of a commit stays staged for the next one
      if (write_strobe && (target_addr == ADDR_MODE)) begin
        staging_mode <= in_data[1:0];
        mode_written <= 1'b1;
        dirty <= 1'b1;
      end
      if (write_strobe && (target_addr == ADDR_CLEAR) && in_data[0]) begin
        staging_clear <= 1'b1;
        dirty <= 1'b1;
      end
    end
  end

endmodule
