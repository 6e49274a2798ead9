// Scratchpad column widths, depths and token fields
package spm_pkg;

  // Sizes
  localparam int NUM_PORTS = 4;
  localparam int NUM_SLICES = 4;
  localparam int NUM_BANKS = 4;
  localparam int TAG_ENTRIES = 128;

  // Disambiguation queue depth; 16 to 32 are accepted
  localparam int DQ_DEPTH = 32;

  // Queue depths, derived from their credit loops
  localparam int PORT_QUEUE_DEPTH = 4;
  localparam int INGRESS_DEPTH = 3;
  localparam int SPINE_FIFO_DEPTH = 2;
  localparam int EGRESS_DEPTH = 4;
  localparam int PORT_OUT_DEPTH = 4;

  // Receivers start granting credit this many cycles after their reset ends
  localparam int GRANT_DELAY = 8;

  // Token widths
  localparam int DATA_W = 32;
  localparam int TAG_W = 12;
  localparam int ADDR_W = 12;
  localparam int SEQ_W = 9;
  localparam int LOCAL_ADDR_W = 10;
  localparam int ROW_W = 8;
  localparam int ENTRY_W = 7;
  localparam int PORT_REQ_W = 1 + SEQ_W + TAG_W + ADDR_W + DATA_W;
  localparam int SLICE_REQ_W = 1 + TAG_W + LOCAL_ADDR_W + DATA_W;
  localparam int OPERAND_W = TAG_W + DATA_W;
  localparam int RESULT_W = TAG_W + DATA_W;
  localparam int PAIR_W = TAG_W + 2 * DATA_W;

  // Request at a port
  localparam int PREQ_KIND = 65;
  localparam int PREQ_SEQ_LSB = 56;
  localparam int PREQ_TAG_LSB = 44;
  localparam int PREQ_ADDR_LSB = 32;

  // Request into a slice
  localparam int SREQ_KIND = 54;
  localparam int SREQ_TAG_LSB = 42;
  localparam int SREQ_ADDR_LSB = 32;

  // Operand, result and pair
  localparam int TOKEN_TAG_LSB = 32;
  localparam int PAIR_TAG_LSB = 64;
  localparam int PAIR_LOAD_LSB = 32;

  // Tag fields
  localparam int TAG_PORT_LSB = 10;
  localparam int TAG_SLICE_LSB = 8;
  localparam int TAG_ENTRY_LSB = 1;
  localparam int TAG_COLOUR = 0;

  typedef logic [TAG_W-1:0] tag_t;

  // Each helper reads only some bits of its argument
  /* verilator lint_off UNUSEDSIGNAL */

  function automatic logic [1:0] tag_port(input tag_t tag);
    return tag[TAG_PORT_LSB +: 2];
  endfunction

  function automatic logic [1:0] tag_slice(input tag_t tag);
    return tag[TAG_SLICE_LSB +: 2];
  endfunction

  function automatic logic [ENTRY_W-1:0] tag_entry(input tag_t tag);
    return tag[TAG_ENTRY_LSB +: ENTRY_W];
  endfunction

  // Interleave: owning slice of a word address
  function automatic logic [1:0] addr_slice(input logic [1:0] mode, input logic [ADDR_W-1:0] addr);
    case (mode)
      2'd1: return addr[3:2];
      2'd2: return addr[11:10];
      default: return addr[1:0];
    endcase
  endfunction

  // Interleave: address within the owning slice
  function automatic logic [LOCAL_ADDR_W-1:0] addr_local(input logic [1:0] mode, input logic [ADDR_W-1:0] addr);
    case (mode)
      2'd1: return {addr[11:4], addr[1:0]};
      2'd2: return addr[9:0];
      default: return addr[11:2];
    endcase
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
