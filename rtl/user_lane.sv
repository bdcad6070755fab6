// ----------------------------------------------------------------------------
// user_lane.sv
// Per-tone rotation and P-matrix symbol combine of one user
// ----------------------------------------------------------------------------

module user_lane
  import yushan_pkg::*;
  import yushan_tables_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // Pass setup from the sequencer and the update unit
  input  logic              active,
  input  logic [1:0]        user,
  input  logic              phase_load,
  input  logic [3:0][23:0]  cpe_value,
  input  logic [23:0]       slope_value,

  // Stage-1 control from the sample reader
  input  logic              s1_valid,
  input  logic              s1_tone,
  input  logic [1:0]        s1_symbol,
  input  logic [7:0]        s1_pair,
  input  logic              s1_last,

  // Compensated sample at edge 6
  input  logic              z_valid,
  input  logic [31:0]       z,
  input  logic [1:0]        z_antenna,
  input  logic              z_tone,
  input  logic [1:0]        z_symbol,
  input  logic [7:0]        z_pair,
  input  logic              z_last,

  // Channel estimate at edge 12
  output logic              h_valid,
  output logic [31:0]       h,
  output logic [1:0]        h_antenna,
  output logic              h_tone,
  output logic [7:0]        h_pair,
  output logic              h_last,
  output logic [3:0][33:0]  pr
);

  // Cycles the datapath clock runs on after the lane goes idle
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  // --------------------------------------------------------------------------
  // Pass copies
  // --------------------------------------------------------------------------

  logic [3:0][23:0] cpe;
  logic [23:0]      slope;
  logic [1:0]       user_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpe       <= '0;
      slope     <= '0;
      user_copy <= '0;
    end else if (phase_load) begin
      cpe       <= cpe_value;
      slope     <= slope_value;
      user_copy <= user;
    end
  end

  // Pair-phase start and steps, formed in the cycle after the load
  logic        step_load;
  logic [23:0] slope_start;
  logic [23:0] slope_seven;
  logic [23:0] slope_two;

  always_ff @(posedge clk) begin
    if (rst)
      step_load <= 1'b0;
    else
      step_load <= phase_load;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slope_start <= '0;
      slope_seven <= '0;
    end else if (step_load) begin
      slope_start <= (slope << 3) + (slope << 2) - (slope << 8);
      slope_seven <= (slope << 3) - slope;
    end
  end

  assign slope_two = slope << 1;

  // --------------------------------------------------------------------------
  // Activity and clock gate
  // --------------------------------------------------------------------------

  logic       active_q;
  logic [3:0] drain;
  logic       gate_enable;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (rst)
      active_q <= 1'b0;
    else
      active_q <= active;
  end

  always_ff @(posedge clk) begin
    if (rst)
      drain <= '0;
    else if (active_q)
      drain <= DRAIN_CYCLES;
    else if (drain != '0)
      drain <= drain - 4'd1;
  end

  assign gate_enable = active_q | rst | (drain != '0);

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_mode),
    .gclk    (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Edge 2: pair phase
  // --------------------------------------------------------------------------

  // The pair phase is n x slope for the first tone of the current pair. The
  // next-pair value runs one pair ahead, by 2 x slope and by 7 x slope into
  // pair 121. Both selects decode the last pair seen, not the stage-1 bus, so
  // only the load enable waits for the incoming pair number.
  logic [7:0]  pair_seen;
  logic        new_pair;
  logic [23:0] pair_base;
  logic [23:0] pair_step;
  logic [23:0] pair_phase;
  logic [23:0] pair_next;

  assign new_pair  = s1_valid & (s1_pair != pair_seen);
  assign pair_base = (pair_seen == 8'hff) ? slope_start : pair_next;
  assign pair_step = (pair_seen == 8'd119) ? slope_seven : slope_two;

  // All ones between passes
  always_ff @(posedge clk) begin
    if (rst)
      pair_seen <= '1;
    else if (phase_load | (s1_valid & s1_last))
      pair_seen <= '1;
    else if (new_pair)
      pair_seen <= s1_pair;
  end

  always_ff @(posedge gated_clk) begin
    if (new_pair) begin
      pair_phase <= pair_base;
      pair_next  <= pair_base + pair_step;
    end
  end

  logic       tone_2;
  logic [1:0] symbol_2;

  always_ff @(posedge gated_clk) begin
    tone_2   <= s1_tone;
    symbol_2 <= s1_symbol;
  end

  // --------------------------------------------------------------------------
  // Edge 3: phase of the sample
  // --------------------------------------------------------------------------

  // Only bits 23 to 13 of the phase address the table
  logic [10:0] theta_3;
  logic [1:0]  symbol_3;
  logic        tone_3;

  always_ff @(posedge gated_clk) begin
    theta_3  <= 11'((pair_phase + (tone_2 ? slope : 24'd0) + cpe[symbol_2]) >> 13);
    symbol_3 <= symbol_2;
    tone_3   <= tone_2;
  end

  // --------------------------------------------------------------------------
  // Edge 4: table index and quadrant
  // --------------------------------------------------------------------------

  logic [9:0] index;
  logic [1:0] quadrant_4;
  logic [7:0] offset_4;
  logic [1:0] symbol_4;
  logic       tone_4;

  assign index = theta_3[10:1] + 10'(theta_3[0]);

  always_ff @(posedge gated_clk) begin
    quadrant_4 <= index[9:8];
    offset_4   <= index[7:0];
    symbol_4   <= symbol_3;
    tone_4     <= tone_3;
  end

  // --------------------------------------------------------------------------
  // Edge 5: quarter-wave table
  // --------------------------------------------------------------------------

  logic [15:0] sine_near;
  logic [15:0] sine_far;
  logic [1:0]  quadrant_5;
  logic [1:0]  symbol_5;
  logic        tone_5;

  always_ff @(posedge gated_clk) begin
    sine_near  <= SINE[{1'b0, offset_4}];
    sine_far   <= SINE[9'd256 - {1'b0, offset_4}];
    quadrant_5 <= quadrant_4;
    symbol_5   <= symbol_4;
    tone_5     <= tone_4;
  end

  // --------------------------------------------------------------------------
  // Edge 6: quadrant signs
  // --------------------------------------------------------------------------

  logic signed [15:0] sin_6;
  logic signed [15:0] cos_6;
  logic [1:0]         symbol_6;
  logic               tone_6;

  always_ff @(posedge gated_clk) begin
    case (quadrant_5)
      2'd0: begin
        sin_6 <= sine_near;
        cos_6 <= sine_far;
      end
      2'd1: begin
        sin_6 <= sine_far;
        cos_6 <= -sine_near;
      end
      2'd2: begin
        sin_6 <= -sine_near;
        cos_6 <= -sine_far;
      end
      default: begin
        sin_6 <= -sine_far;
        cos_6 <= sine_near;
      end
    endcase
    symbol_6 <= symbol_5;
    tone_6   <= tone_5;
  end

  // Valid of the phase path, taken only while the lane is active
  logic [6:2] phase_valid;

  always_ff @(posedge clk) begin
    if (rst)
      phase_valid <= '0;
    else
      phase_valid <= {phase_valid[5:2], s1_valid & active_q};
  end

  // --------------------------------------------------------------------------
  // Edges 7 to 9: z x (cos - j sin), rounded to 16 bits
  // --------------------------------------------------------------------------

  // Tags that travel with a sample
  typedef struct packed {
    logic [1:0] antenna;
    logic       tone;
    logic [1:0] symbol;
    logic [7:0] pair;
  } tag_t;

  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;

  complex_multiply #(
    .WIDTH     (16),
    .OUT_WIDTH (16),
    .CONJUGATE (1'b1)
  ) u_rotate_multiply (
    .clk       (gated_clk),
    .a         (z),
    .b         ({cos_6, sin_6}),
    .product_i (rotated_i),
    .product_q (rotated_q)
  );

  // Tags beside the multiply
  tag_t tag_7;
  tag_t tag_8;
  tag_t tag_9;

  always_ff @(posedge gated_clk) begin
    tag_7 <= {z_antenna, z_tone, z_symbol, z_pair};
    tag_8 <= tag_7;
    tag_9 <= tag_8;
  end

  // --------------------------------------------------------------------------
  // Edge 10: P-matrix sign
  // --------------------------------------------------------------------------

  logic               negate;
  logic signed [16:0] signed_i_10;
  logic signed [16:0] signed_q_10;
  tag_t               tag_10;

  assign negate = p_negative(user_copy, tag_9.symbol);

  always_ff @(posedge gated_clk) begin
    signed_i_10 <= negate ? -17'(rotated_i) : 17'(rotated_i);
    signed_q_10 <= negate ? -17'(rotated_q) : 17'(rotated_q);
    tag_10      <= tag_9;
  end

  // --------------------------------------------------------------------------
  // Edge 11: symbol combine
  // --------------------------------------------------------------------------

  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic [3:0][33:0]   pr_hold;
  tag_t               tag_11;

  always_ff @(posedge gated_clk) begin
    sum_i                   <= (tag_10.symbol == 2'd0 ? 19'sd0 : sum_i) + 19'(signed_i_10);
    sum_q                   <= (tag_10.symbol == 2'd0 ? 19'sd0 : sum_q) + 19'(signed_q_10);
    pr_hold[tag_10.symbol]  <= {signed_i_10, signed_q_10};
    tag_11                  <= tag_10;
  end

  // Valid and last of the rotation path
  logic [11:7] rotate_valid;
  logic [11:7] rotate_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_valid <= '0;
      rotate_last  <= '0;
    end else begin
      rotate_valid <= {rotate_valid[10:7], z_valid & phase_valid[6]};
      rotate_last  <= {rotate_last[10:7], z_valid & phase_valid[6] & z_last};
    end
  end

  // --------------------------------------------------------------------------
  // Edge 12: combine rounding and saturation
  // --------------------------------------------------------------------------

  function automatic logic [15:0] round_sum(input logic signed [18:0] value);
    logic signed [16:0] kept;
    logic               round_up;
    logic signed [17:0] rounded;
    kept     = value[18:2];
    round_up = value[1] & (value[0] | value[2]);
    rounded  = 18'(kept) + 18'(round_up);
    if (rounded > 18'sd32767)
      return 16'h7fff;
    else if (rounded < -18'sd32768)
      return 16'h8000;
    else
      return rounded[15:0];
  endfunction

  logic tone_done;

  assign tone_done = rotate_valid[11] & (tag_11.symbol == 2'd3);

  always_ff @(posedge gated_clk) begin
    if (tone_done) begin
      h         <= {round_sum(sum_i), round_sum(sum_q)};
      pr        <= pr_hold;
      h_antenna <= tag_11.antenna;
      h_tone    <= tag_11.tone;
      h_pair    <= tag_11.pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
      h_last  <= 1'b0;
    end else begin
      h_valid <= tone_done;
      h_last  <= tone_done & rotate_last[11];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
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

  // The phase path and the compensated sample meet at edge 6
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    phase_valid[6] |-> z_valid && z_symbol == symbol_6 && z_tone == tone_6);

  // A tone's symbol 3 at edge 6 gives its estimate at edge 12
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    $past(phase_valid[6] && z_symbol == 2'd3, 6) |-> h_valid
                                                    && h_pair == $past(z_pair, 6)
                                                    && h_antenna == $past(z_antenna, 6)
                                                    && h_tone == $past(z_tone, 6));

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    h_valid |-> $past(phase_valid[6] && z_symbol == 2'd3, 6));

  // Copies load between passes, and the steps are formed before the first sample
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    phase_load || $past(phase_load) |-> !s1_valid);

  // The gate is open while a sample of the pass is anywhere in the lane
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    (s1_valid && active_q) || (|phase_valid) || (|rotate_valid) |-> gate_enable);

endmodule
