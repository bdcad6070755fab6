// ----------------------------------------------------------------------------
// image_comp.sv
// Subtracts the scaled conjugate mirror from each sample
// ----------------------------------------------------------------------------

module image_comp
  import yushan_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // Stage-1 bus from the sample reader
  input  logic                           s1_valid,
  input  logic [31:0]                    s1_y,
  input  logic [31:0]                    s1_ym,
  input  logic [1:0]                     s1_antenna,
  input  logic                           s1_tone,
  input  logic [1:0]                     s1_symbol,
  input  logic [7:0]                     s1_pair,
  input  logic                           s1_last,

  // Image coefficients from the update unit
  input  logic                           beta_load,
  input  logic [3:0][31:0]               beta_value,

  // Lane copies at edge 6
  output logic [NUM_LANES-1:0]           lane_valid,
  output logic [NUM_LANES-1:0][31:0]     lane_z,
  output logic [NUM_LANES-1:0][1:0]      lane_antenna,
  output logic [NUM_LANES-1:0]           lane_tone,
  output logic [NUM_LANES-1:0][1:0]      lane_symbol,
  output logic [NUM_LANES-1:0][7:0]      lane_pair,
  output logic [NUM_LANES-1:0]           lane_last,

  // Residual copy at edge 6
  output logic                           res_valid,
  output logic [31:0]                    res_z,
  output logic [31:0]                    res_ym,
  output logic [1:0]                     res_antenna,
  output logic                           res_tone,
  output logic [1:0]                     res_symbol,
  output logic [7:0]                     res_pair,
  output logic                           res_last
);

  // Tags that travel with a sample
  typedef struct packed {
    logic [1:0] antenna;
    logic       tone;
    logic [1:0] symbol;
    logic [7:0] pair;
  } tag_t;

  // --------------------------------------------------------------------------
  // Coefficient copy
  // --------------------------------------------------------------------------

  logic [3:0][31:0] beta;

  always_ff @(posedge clk) begin
    if (rst)
      beta <= '0;
    else if (beta_load)
      beta <= beta_value;
  end

  // --------------------------------------------------------------------------
  // Edge 2: operands
  // --------------------------------------------------------------------------

  // The coefficient is selected a stage ahead of the multiply to keep the
  // antenna select and its fan-out off the partial-product path.
  logic [31:0] beta_2;
  logic [31:0] y_2;
  logic [31:0] ym_2;
  tag_t        tag_2;

  always_ff @(posedge clk) begin
    beta_2 <= beta[s1_antenna];
    y_2    <= s1_y;
    ym_2   <= s1_ym;
    tag_2  <= {s1_antenna, s1_tone, s1_symbol, s1_pair};
  end

  // --------------------------------------------------------------------------
  // Edges 3 to 5: beta x conj(ym), rounded to 16 bits
  // --------------------------------------------------------------------------

  logic [15:0] image_i;
  logic [15:0] image_q;

  complex_multiply #(
    .WIDTH     (16),
    .OUT_WIDTH (16),
    .CONJUGATE (1'b1)
  ) u_image_multiply (
    .clk       (clk),
    .a         (beta_2),
    .b         (ym_2),
    .product_i (image_i),
    .product_q (image_q)
  );

  // Sample and tags beside the multiply
  logic [31:0] y_3;
  logic [31:0] ym_3;
  tag_t        tag_3;
  logic [31:0] y_4;
  logic [31:0] ym_4;
  tag_t        tag_4;
  logic [31:0] y_5;
  logic [31:0] ym_5;
  tag_t        tag_5;

  always_ff @(posedge clk) begin
    y_3   <= y_2;
    ym_3  <= ym_2;
    tag_3 <= tag_2;
    y_4   <= y_3;
    ym_4  <= ym_3;
    tag_4 <= tag_3;
    y_5   <= y_4;
    ym_5  <= ym_4;
    tag_5 <= tag_4;
  end

  // Valid and last
  logic [5:2] valid_pipe;
  logic [5:2] last_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:2], s1_valid};
      last_pipe  <= {last_pipe[4:2], s1_valid & s1_last};
    end
  end

  // --------------------------------------------------------------------------
  // Edge 6: subtract, one register copy per lane and one for the residual
  // --------------------------------------------------------------------------

  function automatic logic [15:0] subtract_sat(input logic signed [15:0] minuend,
                                               input logic signed [15:0] subtrahend);
    logic signed [16:0] difference;
    difference = 17'(minuend) - 17'(subtrahend);
    if (difference[16] != difference[15])
      return {difference[16], {15{~difference[16]}}};
    else
      return difference[15:0];
  endfunction

  logic [31:0] z;

  assign z = {subtract_sat(y_5[31:16], image_i), subtract_sat(y_5[15:0], image_q)};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_z[lane]       <= z;
      lane_antenna[lane] <= tag_5.antenna;
      lane_tone[lane]    <= tag_5.tone;
      lane_symbol[lane]  <= tag_5.symbol;
      lane_pair[lane]    <= tag_5.pair;
    end
    res_z       <= z;
    res_ym      <= ym_5;
    res_antenna <= tag_5.antenna;
    res_tone    <= tag_5.tone;
    res_symbol  <= tag_5.symbol;
    res_pair    <= tag_5.pair;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_last  <= '0;
      res_valid  <= 1'b0;
      res_last   <= 1'b0;
    end else begin
      lane_valid <= {NUM_LANES{valid_pipe[5]}};
      lane_last  <= {NUM_LANES{last_pipe[5]}};
      res_valid  <= valid_pipe[5];
      res_last   <= last_pipe[5];
    end
  end

  // --------------------------------------------------------------------------
  // Latency checks
  // --------------------------------------------------------------------------

  // The checks rest until the reset has acted once, because the start state
  // is arbitrary. They start at the edge after the first one that rst resets,
  // since a check at that edge still reads the start state. Nothing but the
  // checks reads these flags.
  logic reset_seen = 1'b0;
  logic checks_on  = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    checks_on <= reset_seen;
  end

  // A stage-1 sample leaves every copy exactly five edges later
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (rst || !checks_on)
      $past(s1_valid, 5) |-> lane_valid[lane]
                             && lane_pair[lane] == $past(s1_pair, 5)
                             && lane_antenna[lane] == $past(s1_antenna, 5)
                             && lane_symbol[lane] == $past(s1_symbol, 5));
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    $past(s1_valid, 5) |-> res_valid
                           && res_ym == $past(s1_ym, 5)
                           && res_tone == $past(s1_tone, 5));

endmodule
