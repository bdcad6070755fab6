// ----------------------------------------------------------------------------
// tone_estimator.sv
// Tone-pair words and pass correlations of a lane or residual
// ----------------------------------------------------------------------------

module tone_estimator
  import yushan_pkg::*;
#(
  parameter bit RESIDUAL = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // Pass control
  input  logic              clear,
  input  logic              enable,

  // The inputs of the other configuration are left unread
  /* verilator lint_off UNUSEDSIGNAL */

  // Lane user and frame users, channel estimate at edge 12 (lane estimator)
  input  logic [1:0]        user,
  input  logic [2:0]        users,
  input  logic              h_valid,
  input  logic [31:0]       h,
  input  logic [1:0]        h_antenna,
  input  logic              h_tone,
  input  logic [7:0]        h_pair,
  input  logic              h_last,
  input  logic [3:0][33:0]  pr,

  // Compensated sample and raw mirror at edge 6 (residual estimator)
  input  logic              res_valid,
  input  logic [31:0]       res_z,
  input  logic [31:0]       res_ym,
  input  logic [1:0]        res_antenna,
  input  logic              res_tone,
  input  logic [1:0]        res_symbol,
  input  logic [7:0]        res_pair,
  input  logic              res_last,

  /* verilator lint_on UNUSEDSIGNAL */

  // Word write, captured by the RAM at edge 18
  output logic              ram_we,
  output logic [7:0]        ram_addr,
  output logic [255:0]      ram_wdata,

  // Pass sums, I in the upper half
  output logic              acc_valid,
  output logic [3:0][59:0]  corr_c,
  output logic [59:0]       corr_g,
  output logic [3:0][59:0]  corr_img,
  output logic [3:0][29:0]  corr_pow
);

  // Cycles the datapath clock runs on after the estimator goes idle
  localparam logic [4:0] DRAIN_CYCLES = 5'd31;

  // Round half to even by 15 bits and saturate to 18
  function automatic logic [17:0] round_product(input logic signed [35:0] value);
    logic signed [20:0] kept;
    logic               round_up;
    logic signed [21:0] rounded;
    kept     = value[35:15];
    round_up = value[14] & ((|value[13:0]) | value[15]);
    rounded  = 22'(kept) + 22'(round_up);
    if (rounded > 22'sd131071)
      return 18'h1ffff;
    else if (rounded < -22'sd131072)
      return 18'h20000;
    else
      return rounded[17:0];
  endfunction

  // Round half to even by 2 bits and saturate to 16
  function automatic logic [15:0] round_sum(input logic signed [19:0] value);
    logic signed [17:0] kept;
    logic               round_up;
    logic signed [18:0] rounded;
    kept     = value[19:2];
    round_up = value[1] & (value[0] | value[2]);
    rounded  = 19'(kept) + 19'(round_up);
    if (rounded > 19'sd32767)
      return 16'h7fff;
    else if (rounded < -19'sd32768)
      return 16'h8000;
    else
      return rounded[15:0];
  endfunction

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

  // --------------------------------------------------------------------------
  // Activity and clock gate
  // --------------------------------------------------------------------------

  logic       busy;
  logic [4:0] drain;
  logic       gate_enable;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (rst)
      drain <= '0;
    else if (busy)
      drain <= DRAIN_CYCLES;
    else if (drain != '0)
      drain <= drain - 5'd1;
  end

  assign gate_enable = busy | rst | clear | (drain != '0);

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_mode),
    .gclk    (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Word path
  // --------------------------------------------------------------------------

  // Tone estimate at edge 12, from the lane or the residual combine
  logic        entry_valid;
  logic [31:0] entry_value;
  logic [1:0]  entry_antenna;
  logic        entry_tone;
  logic [7:0]  entry_pair;
  logic [2:0]  entry_slot;
  logic        entry_complete;

  assign entry_slot     = {entry_tone, entry_antenna};
  assign entry_complete = entry_valid & (entry_slot == 3'd7);

  // Slots load at edge 13 straight into the write-data register. Slot 0 of the
  // next pair arrives four cycles after the last slot of a word, so it waits one
  // cycle more to avoid overwriting the word in the edge before the RAM takes it.
  logic        slot0_load;
  logic [31:0] slot0_value;

  always_ff @(posedge gated_clk) begin
    if (entry_valid && entry_slot == 3'd0)
      slot0_value <= entry_value;
    if (slot0_load)
      ram_wdata[31:0] <= slot0_value;
  end

  for (genvar slot = 1; slot < 8; slot++) begin : g_slot
    always_ff @(posedge gated_clk) begin
      if (entry_valid && entry_slot == 3'(slot))
        ram_wdata[32 * slot +: 32] <= entry_value;
    end
  end

  // Write enable at edge 17, address held from edge 13
  logic [16:13] complete_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot0_load    <= 1'b0;
      complete_pipe <= '0;
      ram_we        <= 1'b0;
    end else begin
      slot0_load    <= entry_valid & (entry_slot == 3'd0);
      complete_pipe <= {complete_pipe[15:13], entry_complete};
      ram_we        <= complete_pipe[16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ram_addr <= '0;
    else if (entry_complete)
      ram_addr <= entry_pair;
  end

  if (RESIDUAL == 1'b0) begin : g_channel

    // ------------------------------------------------------------------------
    // Lane estimator: entries straight from the lane
    // ------------------------------------------------------------------------

    assign busy          = enable;
    assign entry_valid   = h_valid;
    assign entry_value   = h;
    assign entry_antenna = h_antenna;
    assign entry_tone    = h_tone;
    assign entry_pair    = h_pair;

    assign corr_img = '0;
    assign corr_pow = '0;

    // ------------------------------------------------------------------------
    // Other users of the frame
    // ------------------------------------------------------------------------

    // The product of two P rows is, up to its sign, one of the Walsh patterns
    // a = (+ + - -), b = (+ - + -) and c = (+ - - +), and half-even rounding
    // commutes with negation. Each other user's removed combine is therefore the
    // rounded Walsh sum of its pattern, whose two signs cancel, and walsh_used
    // marks the patterns that belong to users of the frame.
    function automatic logic [2:0] walsh_of_users(input logic [1:0] lane_user,
                                                  input logic [2:0] count);
      logic [2:0] used;
      logic [3:0] negative;
      used = '0;
      for (int other = 0; other < 4; other++) begin
        for (int symbol = 0; symbol < 4; symbol++)
          negative[symbol] = p_negative(lane_user, 2'(symbol)) ^ p_negative(2'(other), 2'(symbol));
        negative = negative ^ {4{negative[0]}};
        if (2'(other) != lane_user && 3'(other) < count) begin
          used[0] = used[0] | (negative[3:1] == 3'b110);
          used[1] = used[1] | (negative[3:1] == 3'b101);
          used[2] = used[2] | (negative[3:1] == 3'b011);
        end
      end
      return used;
    endfunction

    logic [2:0] user_count;
    logic [2:0] walsh_used;

    always_comb begin
      if (users == 3'd0)
        user_count = 3'd1;
      else if (users > 3'd4)
        user_count = 3'd4;
      else
        user_count = users;
    end

    always_ff @(posedge clk) begin
      if (rst)
        walsh_used <= '0;
      else
        walsh_used <= walsh_of_users(user, user_count);
    end

    // ------------------------------------------------------------------------
    // Edge 13: rounded Walsh sums of the tone's four symbols
    // ------------------------------------------------------------------------

    function automatic logic [2:0][17:0] walsh_round(input logic [3:0][16:0] values);
      logic signed [17:0]    sum_01;
      logic signed [17:0]    difference_01;
      logic signed [17:0]    sum_23;
      logic signed [17:0]    difference_23;
      logic signed [2:0][18:0] walsh;
      logic [2:0]            round_up;
      logic [2:0][17:0]      rounded;
      sum_01        = 18'($signed(values[0])) + 18'($signed(values[1]));
      difference_01 = 18'($signed(values[0])) - 18'($signed(values[1]));
      sum_23        = 18'($signed(values[2])) + 18'($signed(values[3]));
      difference_23 = 18'($signed(values[2])) - 18'($signed(values[3]));
      walsh[0]      = 19'(sum_01) - 19'(sum_23);
      walsh[1]      = 19'(difference_01) + 19'(difference_23);
      walsh[2]      = 19'(difference_01) - 19'(difference_23);
      for (int pattern = 0; pattern < 3; pattern++) begin
        round_up[pattern] = walsh[pattern][1] & (walsh[pattern][0] | walsh[pattern][2]);
        rounded[pattern]  = 18'($signed(walsh[pattern][18:2])) + 18'(round_up[pattern]);
      end
      return rounded;
    endfunction

    // The lane holds h and pr for the four cycles up to its next estimate,
    // which covers symbols 0 to 2 of the shared multiplier. Symbol 3 comes a
    // cycle later and is taken from a copy.
    logic [3:0][16:0] pr_i;
    logic [3:0][16:0] pr_q;
    logic [2:0][17:0] walsh_i;
    logic [2:0][17:0] walsh_q;
    logic [33:0]      pr_last_symbol;
    logic             tone_last;

    for (genvar symbol = 0; symbol < 4; symbol++) begin : g_split
      assign pr_i[symbol] = pr[symbol][33:17];
      assign pr_q[symbol] = pr[symbol][16:0];
    end

    always_ff @(posedge gated_clk) begin
      if (h_valid) begin
        walsh_i        <= walsh_round(pr_i);
        walsh_q        <= walsh_round(pr_q);
        pr_last_symbol <= pr[3];
        tone_last      <= h_last;
      end
    end

    // Symbol count of the shared correlation multiplier
    logic       spread_run;
    logic [1:0] spread_symbol;

    always_ff @(posedge clk) begin
      if (rst) begin
        spread_run    <= 1'b0;
        spread_symbol <= '0;
      end else if (h_valid) begin
        spread_run    <= 1'b1;
        spread_symbol <= '0;
      end else if (spread_run) begin
        spread_run    <= spread_symbol != 2'd3;
        spread_symbol <= spread_symbol + 2'd1;
      end
    end

    // ------------------------------------------------------------------------
    // Edges 14 to 17: symbol terms with the other users removed, one a cycle
    // ------------------------------------------------------------------------

    // d = pr - sum of the used patterns' rounded sums, each with the sign of its
    // pattern on this symbol. A subtraction is an inversion plus a carry.
    function automatic logic signed [18:0] remove_others(input logic [16:0]      value,
                                                         input logic [2:0][17:0] walsh,
                                                         input logic [2:0]       used,
                                                         input logic [2:0]       subtract);
      logic signed [18:0] total;
      logic [2:0]         invert;
      invert = used & subtract;
      total  = 19'($signed(value));
      for (int pattern = 0; pattern < 3; pattern++)
        total = total + (19'($signed(walsh[pattern] & {18{used[pattern]}})) ^ {19{invert[pattern]}});
      return total + 19'(invert[0]) + 19'(invert[1]) + 19'(invert[2]);
    endfunction

    // Patterns that are positive on the symbol, so their sums are subtracted
    logic [2:0]  walsh_subtract;
    logic [33:0] pr_symbol;

    assign walsh_subtract = {spread_symbol == 2'd0 || spread_symbol == 2'd3,
                             spread_symbol == 2'd0 || spread_symbol == 2'd2,
                             spread_symbol == 2'd0 || spread_symbol == 2'd1};
    assign pr_symbol      = (spread_symbol == 2'd3) ? pr_last_symbol : pr[spread_symbol];

    logic signed [18:0] term_i_14;
    logic signed [18:0] term_q_14;
    logic [31:0]        h_14;

    always_ff @(posedge gated_clk) begin
      term_i_14 <= remove_others(pr_symbol[33:17], walsh_i, walsh_used, walsh_subtract);
      term_q_14 <= remove_others(pr_symbol[16:0], walsh_q, walsh_used, walsh_subtract);
      if (spread_run && spread_symbol == 2'd0)
        h_14 <= h;
    end

    // ------------------------------------------------------------------------
    // Edges 15 to 18: correlation partial products, d x conj(H)
    // ------------------------------------------------------------------------

    logic signed [15:0] h_i_14;
    logic signed [15:0] h_q_14;
    logic signed [7:0]  h_i_high;
    logic signed [8:0]  h_i_low;
    logic signed [7:0]  h_q_high;
    logic signed [8:0]  h_q_low;

    assign h_i_14   = h_14[31:16];
    assign h_q_14   = h_14[15:0];
    assign h_i_high = h_i_14[15:8];
    assign h_i_low  = {1'b0, h_i_14[7:0]};
    assign h_q_high = h_q_14[15:8];
    assign h_q_low  = {1'b0, h_q_14[7:0]};

    // I = dI HI + dQ HQ and Q = dQ HI - dI HQ, split on the estimate bytes
    logic signed [26:0] spread_i_high;
    logic signed [26:0] spread_i_low;
    logic signed [26:0] spread_q_high;
    logic signed [26:0] spread_q_low;

    always_ff @(posedge gated_clk) begin
      spread_i_high <= 27'(term_i_14) * 27'(h_i_high) + 27'(term_q_14) * 27'(h_q_high);
      spread_i_low  <= 27'(term_i_14) * 27'(h_i_low) + 27'(term_q_14) * 27'(h_q_low);
      spread_q_high <= 27'(term_q_14) * 27'(h_i_high) - 27'(term_i_14) * 27'(h_q_high);
      spread_q_low  <= 27'(term_q_14) * 27'(h_i_low) - 27'(term_i_14) * 27'(h_q_low);
    end

    // ------------------------------------------------------------------------
    // Edges 16 to 19: product sums, rounding and saturation
    // ------------------------------------------------------------------------

    logic [17:0] spread_round_i;
    logic [17:0] spread_round_q;

    always_ff @(posedge gated_clk) begin
      spread_round_i <= round_product((36'(spread_i_high) <<< 8) + 36'(spread_i_low));
      spread_round_q <= round_product((36'(spread_q_high) <<< 8) + 36'(spread_q_low));
    end

    // Valid, symbol and last of the correlation pipeline
    logic [16:14]      spread_valid;
    logic [16:14]      spread_last;
    logic [16:14][1:0] spread_tag;

    always_ff @(posedge clk) begin
      if (rst) begin
        spread_valid <= '0;
        spread_last  <= '0;
        spread_tag   <= '0;
      end else begin
        spread_valid <= {spread_valid[15:14], spread_run};
        spread_last  <= {spread_last[15:14], spread_run & (spread_symbol == 2'd3) & tone_last};
        spread_tag   <= {spread_tag[15:14], spread_symbol};
      end
    end

    // ------------------------------------------------------------------------
    // Edges 13 to 16: neighbour correlation H(n+1) x conj(H(n))
    // ------------------------------------------------------------------------

    // The product of a pair is needed once every eight cycles, so one pair of
    // multipliers forms I in the cycle of the second tone and Q in the next.
    logic [31:0] h_first;
    logic        neighbour_second;

    always_ff @(posedge gated_clk) begin
      if (h_valid && !h_tone)
        h_first <= h;
    end

    always_ff @(posedge clk) begin
      if (rst)
        neighbour_second <= 1'b0;
      else
        neighbour_second <= h_valid & h_tone;
    end

    // I = H1I H0I + H1Q H0Q, then Q = H1Q H0I + (-H1I) H0Q
    logic signed [16:0] near_a;
    logic signed [16:0] near_b;
    logic signed [15:0] first_i;
    logic signed [15:0] first_q;

    assign first_i = h_first[31:16];
    assign first_q = h_first[15:0];
    assign near_a  = neighbour_second ? 17'($signed(h[15:0])) : 17'($signed(h[31:16]));
    assign near_b  = neighbour_second ? -17'($signed(h[31:16])) : 17'($signed(h[15:0]));

    logic signed [26:0] neighbour_high;
    logic signed [26:0] neighbour_low;

    always_ff @(posedge gated_clk) begin
      neighbour_high <= 27'(near_a) * 27'($signed(first_i[15:8])) + 27'(near_b) * 27'($signed(first_q[15:8]));
      neighbour_low  <= 27'(near_a) * 27'($signed({1'b0, first_i[7:0]}))
                        + 27'(near_b) * 27'($signed({1'b0, first_q[7:0]}));
    end

    // |H1 x conj(H0)| stays below 2^31, so after rounding it never saturates
    logic [17:0] neighbour_round;

    always_ff @(posedge gated_clk) begin
      neighbour_round <= round_product((36'(neighbour_high) <<< 8) + 36'(neighbour_low));
    end

    // Valid and Q select of the product and rounding stages
    logic [1:0] neighbour_valid;
    logic [1:0] neighbour_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        neighbour_valid <= '0;
        neighbour_q     <= '0;
      end else begin
        neighbour_valid <= {neighbour_valid[0], (h_valid & h_tone) | neighbour_second};
        neighbour_q     <= {neighbour_q[0], neighbour_second};
      end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    logic [29:0] spread_sum_i;
    logic [29:0] spread_sum_q;

    assign spread_sum_i = corr_c[spread_tag[16]][59:30] + 30'($signed(spread_round_i));
    assign spread_sum_q = corr_c[spread_tag[16]][29:0] + 30'($signed(spread_round_q));

    always_ff @(posedge gated_clk) begin
      if (rst | clear)
        corr_c <= '0;
      else if (spread_valid[16])
        corr_c[spread_tag[16]] <= {spread_sum_i, spread_sum_q};
    end

    always_ff @(posedge gated_clk) begin
      if (rst | clear)
        corr_g <= '0;
      else if (neighbour_valid[1] && !neighbour_q[1])
        corr_g[59:30] <= corr_g[59:30] + 30'($signed(neighbour_round));
      else if (neighbour_valid[1] && neighbour_q[1])
        corr_g[29:0] <= corr_g[29:0] + 30'($signed(neighbour_round));
    end

    always_ff @(posedge clk) begin
      if (rst)
        acc_valid <= 1'b0;
      else
        acc_valid <= spread_valid[16] & spread_last[16];
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The shared multiplier needs the lane's estimates at least four cycles apart
    assert property (@(posedge clk) disable iff (rst || !checks_on)
      h_valid |-> !$past(h_valid, 1) && !$past(h_valid, 2) && !$past(h_valid, 3));

    // The gate is open while a tone is anywhere in the correlation paths
    assert property (@(posedge clk) disable iff (rst || !checks_on)
      h_valid || spread_run || (|spread_valid) || (|neighbour_valid) || neighbour_second |-> gate_enable);

  end else begin : g_residual

    // ------------------------------------------------------------------------
    // Residual estimator: pass enable taken with the pass's first sample
    // ------------------------------------------------------------------------

    logic pass_open;
    logic pass_enable;
    logic take;

    assign take = res_valid & (pass_open ? pass_enable : enable);
    assign busy = enable | (pass_open & pass_enable);

    always_ff @(posedge clk) begin
      if (rst) begin
        pass_open   <= 1'b0;
        pass_enable <= 1'b0;
      end else if (clear || (res_valid && res_last)) begin
        pass_open   <= 1'b0;
        pass_enable <= 1'b0;
      end else if (res_valid && !pass_open) begin
        pass_open   <= 1'b1;
        pass_enable <= enable;
      end
    end

    assign corr_c = '0;
    assign corr_g = '0;

    // Tags that travel with a sample
    typedef struct packed {
      logic [1:0] antenna;
      logic       tone;
      logic [1:0] symbol;
      logic [7:0] pair;
    } tag_t;

    // ------------------------------------------------------------------------
    // Edges 7 to 9: z x ym, rounded to 18 bits
    // ------------------------------------------------------------------------

    // Both factors are 16-bit, so every product stays below 2^31 and the
    // saturation to 18 bits after rounding never acts.
    logic [17:0] residual_i;
    logic [17:0] residual_q;

    complex_multiply #(
      .WIDTH     (16),
      .OUT_WIDTH (18),
      .CONJUGATE (1'b0)
    ) u_residual_multiply (
      .clk       (gated_clk),
      .a         (res_z),
      .b         (res_ym),
      .product_i (residual_i),
      .product_q (residual_q)
    );

    // ------------------------------------------------------------------------
    // Edges 7 and 8: mirror power mI mI + mQ mQ, formed whole and rounded
    // ------------------------------------------------------------------------

    logic signed [15:0] mirror_i;
    logic signed [15:0] mirror_q;
    logic signed [32:0] power_7;
    logic [17:0]        power;

    assign mirror_i = res_ym[31:16];
    assign mirror_q = res_ym[15:0];

    always_ff @(posedge gated_clk) begin
      power_7 <= 33'(mirror_i) * 33'(mirror_i) + 33'(mirror_q) * 33'(mirror_q);
      power   <= round_product(36'(power_7));
    end

    // Tags beside the multiply
    tag_t tag_7;
    tag_t tag_8;
    tag_t tag_9;

    always_ff @(posedge gated_clk) begin
      tag_7 <= {res_antenna, res_tone, res_symbol, res_pair};
      tag_8 <= tag_7;
      tag_9 <= tag_8;
    end

    // ------------------------------------------------------------------------
    // Edge 10: image and power sums
    // ------------------------------------------------------------------------

    logic [17:0] residual_i_10;
    logic [17:0] residual_q_10;
    tag_t        tag_10;

    always_ff @(posedge gated_clk) begin
      residual_i_10 <= residual_i;
      residual_q_10 <= residual_q;
      tag_10        <= tag_9;
    end

    logic [10:7] residual_valid;
    logic [9:7]  residual_last;

    always_ff @(posedge clk) begin
      if (rst) begin
        residual_valid <= '0;
        residual_last  <= '0;
      end else begin
        residual_valid <= {residual_valid[9:7], take};
        residual_last  <= {residual_last[8:7], take & res_last};
      end
    end

    logic [29:0] image_sum_i;
    logic [29:0] image_sum_q;
    logic [29:0] power_sum;

    assign image_sum_i = corr_img[tag_9.antenna][59:30] + 30'($signed(residual_i));
    assign image_sum_q = corr_img[tag_9.antenna][29:0] + 30'($signed(residual_q));
    assign power_sum   = corr_pow[tag_8.antenna] + 30'(power);

    // Power sums one edge ahead of the image sums
    always_ff @(posedge gated_clk) begin
      if (rst | clear)
        corr_pow <= '0;
      else if (residual_valid[8])
        corr_pow[tag_8.antenna] <= power_sum;
    end

    always_ff @(posedge gated_clk) begin
      if (rst | clear)
        corr_img <= '0;
      else if (residual_valid[9])
        corr_img[tag_9.antenna] <= {image_sum_i, image_sum_q};
    end

    always_ff @(posedge clk) begin
      if (rst)
        acc_valid <= 1'b0;
      else
        acc_valid <= residual_valid[9] & residual_last[9];
    end

    // ------------------------------------------------------------------------
    // Edge 11: symbol sum
    // ------------------------------------------------------------------------

    logic signed [19:0] symbol_sum_i;
    logic signed [19:0] symbol_sum_q;
    tag_t               tag_11;
    logic               valid_11;

    always_ff @(posedge gated_clk) begin
      symbol_sum_i <= (tag_10.symbol == 2'd0 ? 20'sd0 : symbol_sum_i) + 20'($signed(residual_i_10));
      symbol_sum_q <= (tag_10.symbol == 2'd0 ? 20'sd0 : symbol_sum_q) + 20'($signed(residual_q_10));
      tag_11       <= tag_10;
    end

    always_ff @(posedge clk) begin
      if (rst)
        valid_11 <= 1'b0;
      else
        valid_11 <= residual_valid[10];
    end

    // ------------------------------------------------------------------------
    // Edge 12: residual rounding and saturation
    // ------------------------------------------------------------------------

    logic [31:0] residual_word;
    logic [1:0]  residual_antenna;
    logic        residual_tone;
    logic [7:0]  residual_pair;
    logic        residual_ready;

    always_ff @(posedge gated_clk) begin
      if (valid_11 && tag_11.symbol == 2'd3) begin
        residual_word    <= {round_sum(symbol_sum_i), round_sum(symbol_sum_q)};
        residual_antenna <= tag_11.antenna;
        residual_tone    <= tag_11.tone;
        residual_pair    <= tag_11.pair;
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        residual_ready <= 1'b0;
      else
        residual_ready <= valid_11 & (tag_11.symbol == 2'd3);
    end

    assign entry_valid   = residual_ready;
    assign entry_value   = residual_word;
    assign entry_antenna = residual_antenna;
    assign entry_tone    = residual_tone;
    assign entry_pair    = residual_pair;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The gate is open while a sample is anywhere in the residual path
    assert property (@(posedge clk) disable iff (rst || !checks_on)
      take || (|residual_valid) || valid_11 |-> gate_enable);

    // A tone's symbol 3 at edge 6 gives its residual at edge 12
    assert property (@(posedge clk) disable iff (rst || !checks_on)
      $past(take && res_symbol == 2'd3, 6) |-> entry_valid
                                               && entry_pair == $past(res_pair, 6)
                                               && entry_slot == $past({res_tone, res_antenna}, 6));

  end

  // --------------------------------------------------------------------------
  // Latency checks
  // --------------------------------------------------------------------------

  // The entry that completes a word reaches the RAM's write registers five
  // edges later, so the RAM takes the word at edge 18
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    $past(entry_complete, 5) |-> ram_we && ram_addr == $past(entry_pair, 5));

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    ram_we |-> $past(entry_complete, 5));

  // The gate is open while a tone estimate waits for the word registers
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    entry_valid || slot0_load |-> gate_enable);

endmodule
