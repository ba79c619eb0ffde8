// Context count, which the rate runs also build at 4, 8 and 16
`ifndef HRW_CONTEXTS
`define HRW_CONTEXTS 4
`endif

package hrw_pkg;

  // sizing
  localparam int CONTEXTS = `HRW_CONTEXTS;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);
  localparam int DESCRIPTOR_DEPTH = 6;
  localparam int SLICES = 8;

  // slice queues and buffer
  localparam int BODY_WORDS = 256;
  localparam int STREAM_DEPTH = 24;
  localparam int READ_AHEAD_DEPTH = 8;
  localparam int TEMPLATES = 64;

  // frame limits in bytes
  localparam int MIN_LENGTH = 60;
  localparam int MAX_LENGTH = 8192;

endpackage
