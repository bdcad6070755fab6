// ----------------------------------------------------------------------------
// yushan_pkg.sv
// Shared sizes and constants of the estimator
// ----------------------------------------------------------------------------

package yushan_pkg;

  // Sizing
  localparam int NUM_LANES    = 1;
  localparam int NUM_ANTENNAS = 4;
  localparam int NUM_SYMBOLS  = 4;
  localparam int NUM_USERS    = 4;

  // Frame geometry
  localparam int NUM_TONES    = 484;
  localparam int NUM_PAIRS    = 242;
  localparam int FRAME_BEATS  = 1936;
  localparam int SYMBOL_WORDS = 61;

  // Formats
  localparam int SAMPLE_W = 16;
  localparam int PHASE_W  = 24;
  localparam int TRIG_W   = 16;
  localparam int RECIP_W  = 18;
  localparam int CORR_W   = 30;

  // Fixed latency from sample issue to RAM write
  localparam int LATENCY = 18;

  // P matrix sign of user u on symbol s: 1 means negate
  function automatic logic p_negative(input logic [1:0] user, input logic [1:0] symbol);
    logic [15:0] table_bits;
    table_bits = 16'b0001_1000_0100_0010;
    return table_bits[{user, symbol}];
  endfunction

endpackage
