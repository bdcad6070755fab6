// ----------------------------------------------------------------------------
// update_unit.sv
// Phase and image coefficient update between passes
// ----------------------------------------------------------------------------

module update_unit #(
  parameter int LANES = yushan_pkg::NUM_LANES
) (
  input  logic                         clk,
  input  logic                         rst,

  // Frame start
  input  logic                         frame_start,
  input  logic [3:0][31:0]             image_init,

  // Pass update
  input  logic                         start,
  input  logic [LANES-1:0]             pass_users,
  input  logic [1:0]                   pass_base_user,
  input  logic                         first_pass,
  input  logic [LANES-1:0][3:0][59:0]  corr_c,
  input  logic [LANES-1:0][59:0]       corr_g,
  input  logic [3:0][59:0]             corr_img,
  input  logic [3:0][29:0]             corr_pow,
  output logic                         done,

  // Register copies
  input  logic                         load_pass,
  input  logic [1:0]                   load_base_user,
  output logic [LANES-1:0]             phase_load,
  output logic [LANES-1:0][3:0][23:0]  cpe_value,
  output logic [LANES-1:0][23:0]       slope_value,
  output logic                         beta_load,
  output logic [3:0][31:0]             beta_value,

  // State for the register file
  output logic [3:0][3:0][23:0]        cpe_state,
  output logic [3:0][23:0]             slope_state,
  output logic [3:0][31:0]             beta_state
);

  // Angle k of the update is lane k / 5, item k % 5 (items 0 to 3 are the
  // symbol phases, item 4 the slope).
  localparam int ITEMS = 5;

  // ==========================================================================
  // Update control
  // ==========================================================================

  logic             accept;
  logic             busy;
  logic             finish;
  logic [LANES-1:0] users_q;
  logic [1:0]       base_q;
  logic             first_q;

  // A start while busy is ignored, and a frame start abandons the update.
  assign accept = start & ~busy & ~frame_start;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (accept | finish | frame_start)
      busy <= accept;
  end

  // Pass captured at start
  always_ff @(posedge clk) begin
    if (rst) begin
      users_q <= '0;
      base_q  <= '0;
      first_q <= 1'b0;
    end else if (accept) begin
      users_q <= pass_users;
      base_q  <= pass_base_user;
      first_q <= first_pass;
    end
  end

  // ==========================================================================
  // Issue, one angle a cycle from the start cycle on
  // ==========================================================================

  logic        issue_active;
  logic        issue;
  logic        issue_last;
  logic        item_last;
  logic [1:0]  issue_lane;
  logic [2:0]  issue_item;
  logic [1:0]  lane_next;
  logic [2:0]  item_next;
  logic [1:0]  issue_base;
  logic [1:0]  issue_user;
  logic [59:0] issue_corr;
  logic [23:0] issue_phase;

  // The counters rest at zero, so the start cycle issues angle 0.
  assign issue      = accept | issue_active;
  assign item_last  = issue_item == 3'(ITEMS - 1);
  assign issue_last = item_last && (issue_lane == 2'(LANES - 1));

  always_comb begin
    lane_next = issue_lane;
    item_next = issue_item + 3'd1;
    if (item_last) begin
      item_next = '0;
      lane_next = issue_last ? 2'd0 : issue_lane + 2'd1;
    end
    if (frame_start) begin
      item_next = '0;
      lane_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      issue_active <= 1'b0;
    else if (issue | frame_start)
      issue_active <= issue & ~issue_last & ~frame_start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_lane <= '0;
      issue_item <= '0;
    end else if (issue | frame_start) begin
      issue_lane <= lane_next;
      issue_item <= item_next;
    end
  end

  // Sum and phase of the angle
  assign issue_base = accept ? pass_base_user : base_q;
  assign issue_user = issue_base + issue_lane;

  always_comb begin
    issue_corr = '0;
    for (int l = 0; l < LANES; l++) begin
      if (issue_lane == 2'(l))
        issue_corr = item_last ? corr_g[l] : corr_c[l][issue_item[1:0]];
    end
  end

  assign issue_phase = item_last ? slope_state[issue_user] : cpe_state[issue_user][issue_item[1:0]];

  // ==========================================================================
  // Angles
  // ==========================================================================

  logic        angle_valid;
  logic [5:0]  angle_tag;
  logic [23:0] angle_phase;
  logic        angle_last;
  logic [1:0]  angle_lane;
  logic [2:0]  angle_item;
  logic [1:0]  angle_user;
  logic        angle_write;

  cordic_vectoring #(
    .TAG_W (6)
  ) u_cordic (
    .clk       (clk),
    .rst       (rst),
    .flush     (frame_start),
    .in_valid  (issue),
    .in_tag    ({issue_last, issue_lane, issue_item}),
    .in_x      (issue_corr[59:30]),
    .in_y      (issue_corr[29:0]),
    .in_phase  (issue_phase),
    .out_valid (angle_valid),
    .out_tag   (angle_tag),
    .out_phase (angle_phase)
  );

  assign angle_last = angle_tag[5];
  assign angle_lane = angle_tag[4:3];
  assign angle_item = angle_tag[2:0];
  assign angle_user = base_q + angle_lane;

  always_comb begin
    angle_write = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (angle_lane == 2'(l))
        angle_write = angle_valid & users_q[l];
    end
  end

  // ==========================================================================
  // Image ratios
  // ==========================================================================

  // The I and Q parts of the four antennas go in one a cycle from the start
  // cycle on, and share one multiplier.
  logic        ratio_active;
  logic        ratio_issue;
  logic [2:0]  ratio_step;
  logic        ratio_valid;
  logic [1:0]  ratio_antenna;
  logic        ratio_part;
  logic [15:0] ratio;
  logic [15:0] ratio_real;

  assign ratio_issue = accept | ratio_active;

  always_ff @(posedge clk) begin
    if (rst)
      ratio_active <= 1'b0;
    else if (ratio_issue | frame_start)
      ratio_active <= ratio_issue & (ratio_step != '1) & ~frame_start;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ratio_step <= '0;
    else if (ratio_issue | frame_start)
      ratio_step <= frame_start ? 3'd0 : ratio_step + 3'd1;
  end

  image_ratio u_ratio (
    .clk         (clk),
    .rst         (rst),
    .flush       (frame_start),
    .in_valid    (ratio_issue),
    .in_antenna  (ratio_step[2:1]),
    .in_part     (ratio_step[0]),
    .corr_img    (corr_img),
    .corr_pow    (corr_pow),
    .out_valid   (ratio_valid),
    .out_antenna (ratio_antenna),
    .out_part    (ratio_part),
    .out_ratio   (ratio)
  );

  // The I part waits for the Q part, so a coefficient changes in one edge.
  always_ff @(posedge clk) begin
    if (rst)
      ratio_real <= '0;
    else if (ratio_valid & ~ratio_part)
      ratio_real <= ratio;
  end

  // beta / 2 + ratio, half to even and saturated
  function automatic logic [15:0] beta_step(input logic [15:0] beta, input logic [15:0] change);
    logic signed [16:0] half;
    logic signed [16:0] sum;
    half = 17'(signed'(beta[15:1])) + 17'(beta[1] & beta[0]);
    sum  = half + 17'(signed'(change));
    if (sum > 17'sd32767)
      return 16'h7fff;
    if (sum < -17'sd32768)
      return 16'h8000;
    return sum[15:0];
  endfunction

  logic [31:0] beta_old;
  logic [31:0] beta_next;

  assign beta_old  = beta_state[ratio_antenna];
  assign beta_next = {beta_step(beta_old[31:16], ratio_real), beta_step(beta_old[15:0], ratio)};

  // ==========================================================================
  // End of the update
  // ==========================================================================

  // Angle k is stored 8 edges after its issue, ratio part j 9 edges after.
  // The last angle ends the update, except with one lane, where the eighth
  // ratio part is stored later.
  localparam int  ANGLE_END  = 5 * LANES - 1 + 8;
  localparam int  RATIO_END  = 7 + 9;
  localparam bit  RATIO_LAST = RATIO_END > ANGLE_END;

  logic ratio_finish;

  assign ratio_finish = ratio_valid & (ratio_antenna == 2'd3) & ratio_part;
  assign finish       = RATIO_LAST ? ratio_finish : angle_valid & angle_last;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [3:0][3:0] cpe_load;
  logic [3:0]      slope_load;
  logic [3:0]      beta_write;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int s = 0; s < 4; s++)
        cpe_load[u][s] = frame_start | (angle_write && angle_user == 2'(u) && angle_item == 3'(s));
      slope_load[u] = frame_start | (angle_write && angle_user == 2'(u) && angle_item == 3'(ITEMS - 1));
    end
    for (int a = 0; a < 4; a++)
      beta_write[a] = frame_start | (ratio_valid && ratio_part && first_q && ratio_antenna == 2'(a));
  end

  // Phases start at zero, coefficients at their initial value
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      for (int s = 0; s < 4; s++) begin
        if (rst)
          cpe_state[u][s] <= '0;
        else if (cpe_load[u][s])
          cpe_state[u][s] <= frame_start ? '0 : angle_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (rst)
        slope_state[u] <= '0;
      else if (slope_load[u])
        slope_state[u] <= frame_start ? '0 : angle_phase;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (rst)
        beta_state[a] <= '0;
      else if (beta_write[a])
        beta_state[a] <= frame_start ? image_init[a] : beta_next;
    end
  end

  // ==========================================================================
  // Register copies and done
  // ==========================================================================

  // A load request waits while an update runs and is served in the cycle of
  // done, so the copies always carry the finished state.
  logic       load_pending;
  logic       copy_request;
  logic       copy_fire;
  logic [1:0] copy_base;
  logic [1:0] copy_user [LANES];

  assign copy_request = load_pass | load_pending;
  assign copy_fire    = copy_request & (frame_start | ~(accept | (busy & ~finish)));

  always_ff @(posedge clk) begin
    if (rst)
      load_pending <= 1'b0;
    else
      load_pending <= copy_request & ~copy_fire;
  end

  always_ff @(posedge clk) begin
    if (rst)
      copy_base <= '0;
    else if (load_pass)
      copy_base <= load_base_user;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_load <= '0;
      beta_load  <= 1'b0;
      done       <= 1'b0;
    end else begin
      phase_load <= {LANES{copy_fire}};
      beta_load  <= copy_fire;
      done       <= finish & ~frame_start;
    end
  end

  // Lane l takes user base + l (mod 4); a lane past the last user is idle.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      copy_user[l]   = copy_base + 2'(l);
      cpe_value[l]   = cpe_state[copy_user[l]];
      slope_value[l] = slope_state[copy_user[l]];
    end
  end

  assign beta_value = beta_state;

endmodule
