// ----------------------------------------------------------------------------
// cordic_vectoring.sv
// Pipelined vectoring CORDIC that advances a phase
// ----------------------------------------------------------------------------

module cordic_vectoring
  import yushan_tables_pkg::ATAN;
#(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [29:0]      in_x,
  input  logic [29:0]      in_y,
  input  logic [23:0]      in_phase,

  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [23:0]      out_phase
);

  // The entry register is followed by seven stages of two iterations and a
  // last stage without a register, so the caller captures out_phase 8 edges
  // after the input is taken. Z starts at the phase to advance, so the angle
  // is added mod 2^24 on the way and needs no adder of its own.
  localparam int STAGES = 8;

  // ==========================================================================
  // Angle constants
  // ==========================================================================

  // Sum of +-ATAN[first + n] for n < count, bit n of code set meaning +
  function automatic logic [23:0] turn_sum(input int first, input int count, input int code);
    logic [23:0] sum;
    sum = '0;
    for (int n = 0; n < count; n++) begin
      if (code[n])
        sum = sum + ATAN[first + n];
      else
        sum = sum - ATAN[first + n];
    end
    return sum;
  endfunction

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  logic [STAGES-1:0]       valid_q;
  logic [TAG_W-1:0]        tag_q   [STAGES];
  logic signed [31:0]      x_q     [STAGES];
  logic signed [31:0]      y_q     [STAGES];
  logic [23:0]             z_q     [STAGES];
  logic [STAGES-1:0]       zero_q;
  logic [STAGES-1:1]       turn_q;

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else if (flush)
      valid_q <= '0;
    else
      valid_q <= {valid_q[STAGES-2:0], in_valid};
  end

  // Tags
  always_ff @(posedge clk) begin
    tag_q[0] <= in_tag;
    for (int k = 1; k < STAGES; k++)
      tag_q[k] <= tag_q[k-1];
  end

  // ==========================================================================
  // Entry turn into the right half plane
  // ==========================================================================

  logic               x_negative;
  logic signed [31:0] x_wide;
  logic signed [31:0] y_wide;

  assign x_negative = in_x[29];
  assign x_wide     = 32'(signed'(in_x));
  assign y_wide     = 32'(signed'(in_y));

  always_ff @(posedge clk) begin
    x_q[0]    <= x_negative ? -x_wide : x_wide;
    y_q[0]    <= x_negative ? -y_wide : y_wide;
    z_q[0]    <= {in_phase[23] ^ x_negative, in_phase[22:0]};
    zero_q[0] <= (in_x == '0) && (in_y == '0);
  end

  // ==========================================================================
  // Two iterations per stage
  // ==========================================================================

  // Stage k runs iterations 2k - 2 and 2k - 1. The first turn is known from the
  // register, the second only after the first add, so Z adds the first turn of
  // this stage and the second turn of the stage before.
  for (genvar k = 1; k < STAGES; k++) begin : g_stage
    localparam int I = 2 * k - 2;

    logic               turn_a;
    logic               turn_b;
    logic signed [31:0] x_a;
    logic signed [31:0] y_a;
    logic signed [31:0] x_b;
    logic signed [31:0] y_b;
    logic [23:0]        z_step;

    // First iteration
    assign turn_a = ~y_q[k-1][31];
    assign x_a    = turn_a ? x_q[k-1] + (y_q[k-1] >>> I) : x_q[k-1] - (y_q[k-1] >>> I);
    assign y_a    = turn_a ? y_q[k-1] - (x_q[k-1] >>> I) : y_q[k-1] + (x_q[k-1] >>> I);

    // Second iteration
    assign turn_b = ~y_a[31];
    assign x_b    = turn_b ? x_a + (y_a >>> (I + 1)) : x_a - (y_a >>> (I + 1));
    assign y_b    = turn_b ? y_a - (x_a >>> (I + 1)) : y_a + (x_a >>> (I + 1));

    // Angle
    if (k == 1) begin : g_first
      localparam logic [23:0] FIRST [2] = '{
        turn_sum(I, 1, 0),
        turn_sum(I, 1, 1)
      };
      assign z_step = zero_q[k-1] ? '0 : FIRST[turn_a];
    end else begin : g_next
      localparam logic [23:0] STEP [4] = '{
        turn_sum(I - 1, 2, 0),
        turn_sum(I - 1, 2, 1),
        turn_sum(I - 1, 2, 2),
        turn_sum(I - 1, 2, 3)
      };
      assign z_step = zero_q[k-1] ? '0 : STEP[{turn_a, turn_q[k-1]}];
    end

    always_ff @(posedge clk) begin
      x_q[k]    <= x_b;
      y_q[k]    <= y_b;
      z_q[k]    <= z_q[k-1] + z_step;
      zero_q[k] <= zero_q[k-1];
      turn_q[k] <= turn_b;
    end
  end

  // ==========================================================================
  // Last stage
  // ==========================================================================

  // Iteration 15 changes only Z, so iteration 14 is run for the sign of Y
  // alone, and X is not needed past iteration 13.
  localparam int LAST = 2 * STAGES - 2;
  localparam logic [23:0] FINAL [8] = '{
    turn_sum(LAST - 1, 3, 0),
    turn_sum(LAST - 1, 3, 1),
    turn_sum(LAST - 1, 3, 2),
    turn_sum(LAST - 1, 3, 3),
    turn_sum(LAST - 1, 3, 4),
    turn_sum(LAST - 1, 3, 5),
    turn_sum(LAST - 1, 3, 6),
    turn_sum(LAST - 1, 3, 7)
  };

  logic               turn_c;
  logic               turn_d;
  logic signed [31:0] x_c;
  logic [23:0]        z_last;

  assign turn_c = ~y_q[STAGES-1][31];
  assign x_c    = x_q[STAGES-1] >>> LAST;
  assign turn_d = turn_c ? (y_q[STAGES-1] - x_c) >= 0 : (y_q[STAGES-1] + x_c) >= 0;
  assign z_last = zero_q[STAGES-1] ? '0 : FINAL[{turn_d, turn_c, turn_q[STAGES-1]}];

  // Outputs
  assign out_valid = valid_q[STAGES-1];
  assign out_tag   = tag_q[STAGES-1];
  assign out_phase = z_q[STAGES-1] + z_last;

endmodule
