// ----------------------------------------------------------------------------
// sequencer.sv
// Frame control, passes, iterations and read-out
// ----------------------------------------------------------------------------

module sequencer #(
  parameter int LANES = yushan_pkg::NUM_LANES
) (
  input  logic                     clk,
  input  logic                     rst,

  // Frame port
  input  logic                     frame_valid,
  output logic                     frame_ready,
  input  logic [2:0]               frame_users,
  input  logic                     frame_abort,
  output logic                     frame_done,

  // Settings and status
  input  logic [1:0]               iterations,
  output logic                     busy,
  output logic                     aborted,

  // Sample ingest
  output logic                     load_enable,
  input  logic                     load_done,

  // Sample reader
  output logic                     reader_prime,
  output logic                     reader_go,
  output logic                     reader_stop,
  input  logic                     reader_primed,
  input  logic                     issue_last,

  // Lanes and estimators
  output logic [LANES-1:0]         pass_users,
  output logic [LANES-1:0]         lane_active,
  output logic [LANES-1:0][1:0]    lane_user,
  output logic                     first_pass,
  output logic                     resid_active,
  output logic                     pass_start,
  input  logic [LANES-1:0]         lane_acc_valid,
  input  logic                     resid_acc_valid,

  // Update unit
  output logic                     frame_start,
  output logic                     update_start,
  output logic [1:0]               pass_base_user,
  output logic                     load_pass,
  output logic [1:0]               load_base_user,
  input  logic                     update_done,

  // Estimate stream
  output logic                     readout_start,
  output logic [2:0]               readout_users,
  input  logic                     readout_done
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PRIME,
    PASS,
    DRAIN,
    UPDATE,
    READOUT
  } state_t;

  state_t state;
  state_t state_next;

  // --------------------------------------------------------------------------
  // Frame port
  // --------------------------------------------------------------------------

  logic take;
  logic abort_q;
  logic abortable;
  logic abort_now;

  assign take      = frame_valid & frame_ready;
  assign abortable = (state != IDLE) && (state != READOUT);
  assign abort_now = abort_q & abortable;

  always_ff @(posedge clk) begin
    if (rst)
      abort_q <= 1'b0;
    else
      abort_q <= frame_abort;
  end

  // Frame settings: users 1 to 4, passes per iteration and iterations
  logic [2:0] user_count;
  logic [1:0] last_group;
  logic [1:0] last_iteration;
  logic [2:0] take_users;
  logic [1:0] take_last_group;

  assign take_users      = (frame_users == '0) ? 3'd1 : (frame_users > 3'd4) ? 3'd4 : frame_users;
  assign take_last_group = 2'((take_users - 3'd1) / 3'(LANES));

  always_ff @(posedge clk) begin
    if (rst) begin
      user_count     <= 3'd1;
      last_group     <= '0;
      last_iteration <= '0;
    end
    else if (take) begin
      user_count     <= take_users;
      last_group     <= take_last_group;
      last_iteration <= (iterations == '0) ? 2'd0 : iterations - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pass bookkeeping
  // --------------------------------------------------------------------------

  // group and iteration name the pass that runs, or after the update starts,
  // the pass that follows it
  logic [1:0] group;
  logic [1:0] iteration;
  logic       final_pass;
  logic       final_update;
  logic [1:0] next_group;
  logic [1:0] next_iteration;

  assign final_pass     = (group == last_group) && (iteration == last_iteration);
  assign next_group     = (group == last_group) ? 2'd0 : group + 2'd1;
  assign next_iteration = (group == last_group) ? iteration + 2'd1 : iteration;

  // Users of a group: lane l serves user group * LANES + l
  function automatic logic [3:0] group_base(input logic [1:0] index);
    return 4'(index) * 4'(LANES);
  endfunction

  logic [LANES-1:0]      group_active;
  logic [LANES-1:0][1:0] group_users;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_active[lane] = (group_base(group) + 4'(lane)) < 4'(user_count);
      group_users[lane]  = 2'(group_base(group) + 4'(lane));
    end
  end

  // Accumulator sums of the pass: every active lane, and the residual on
  // the first pass of an iteration
  logic [LANES:0] sums_needed;
  logic [LANES:0] sums_seen;
  logic [LANES:0] sums_arriving;
  logic           sums_ready;

  assign sums_needed   = {first_pass, pass_users};
  assign sums_arriving = {resid_acc_valid, lane_acc_valid};
  assign sums_ready    = &(sums_seen | sums_arriving | ~sums_needed);

  always_ff @(posedge clk) begin
    if (rst)
      sums_seen <= '0;
    else
      sums_seen <= reader_go ? '0 : sums_seen | sums_arriving;
  end

  // The update's done may come before the buffers are primed
  logic update_finished;
  logic start_pass;

  assign start_pass = reader_primed & ~reader_prime & ~reader_go & ~abort_q;

  always_ff @(posedge clk) begin
    if (rst)
      update_finished <= 1'b0;
    else
      update_finished <= (state == UPDATE) & (update_finished | update_done);
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (take) state_next = LOAD;
      LOAD:    if (load_done) state_next = PRIME;
      PRIME:   if (start_pass) state_next = PASS;
      PASS:    if (issue_last) state_next = DRAIN;
      DRAIN:   if (sums_ready) state_next = UPDATE;
      UPDATE:
        if ((update_finished | update_done) & final_update)
          state_next = READOUT;
        else if ((update_finished | update_done) & start_pass)
          state_next = PASS;
      READOUT: if (readout_done) state_next = IDLE;
      default: state_next = IDLE;
    endcase
    if (abort_now)
      state_next = IDLE;
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= IDLE;
    else
      state <= state_next;
  end

  // Pass counters: reset at the handshake, moved on when the update starts
  logic update_begin;

  assign update_begin = (state == DRAIN) & sums_ready & ~abort_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      group        <= '0;
      iteration    <= '0;
      final_update <= 1'b0;
    end
    else if (take | update_begin) begin
      group        <= take ? 2'd0 : next_group;
      iteration    <= take ? 2'd0 : next_iteration;
      final_update <= ~take & final_pass;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // The ingest registers sample_ready from this, so it rises in the cycle
  // after the handshake and falls in the cycle after an abort is seen.
  assign load_enable = take | ((state == LOAD) & ~abort_now & ~load_done);

  logic go_next;
  logic loaded;
  logic pass_over;

  assign go_next   = (state_next == PASS) & (state != PASS);
  assign loaded    = (state == LOAD) & load_done & ~abort_now;
  assign pass_over = (state == PASS) & issue_last & ~abort_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_ready   <= 1'b0;
      frame_done    <= 1'b0;
      busy          <= 1'b0;
      aborted       <= 1'b0;
      frame_start   <= 1'b0;
      reader_prime  <= 1'b0;
      reader_go     <= 1'b0;
      reader_stop   <= 1'b0;
      pass_start    <= 1'b0;
      update_start  <= 1'b0;
      load_pass     <= 1'b0;
      readout_start <= 1'b0;
    end
    else begin
      frame_ready   <= state_next == IDLE;
      frame_done    <= (state == READOUT) & readout_done;
      busy          <= state_next != IDLE;
      aborted       <= abort_now;
      frame_start   <= take;
      reader_prime  <= loaded | (pass_over & ~final_pass);
      reader_go     <= go_next;
      reader_stop   <= abort_now;
      pass_start    <= go_next;
      update_start  <= update_begin;
      load_pass     <= loaded | (update_begin & ~final_pass);
      readout_start <= (state == UPDATE) & (state_next == READOUT);
    end
  end

  // Copies for the next pass: the first pass of a frame, or the pass after
  // the one being updated
  always_ff @(posedge clk) begin
    if (rst)
      load_base_user <= '0;
    else if (take | update_begin)
      load_base_user <= take ? 2'd0 : 2'(group_base(next_group));
  end

  // Users of the running pass, steady from its go until the next go
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_users     <= '0;
      lane_user      <= '0;
      pass_base_user <= '0;
      first_pass     <= 1'b0;
    end
    else if (go_next) begin
      pass_users     <= group_active;
      lane_user      <= group_users;
      pass_base_user <= 2'(group_base(group));
      first_pass     <= group == '0;
    end
  end

  // Activity of the lanes and the residual estimator, from the go of a pass
  // until its last issue or an abort. Each unit's own drain count then keeps
  // its clock for the samples still in its pipeline, and its clock gate stays
  // closed until the next go.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_active  <= '0;
      resid_active <= 1'b0;
    end
    else if (go_next) begin
      lane_active  <= group_active;
      resid_active <= group == '0;
    end
    else if (pass_over | abort_now) begin
      lane_active  <= '0;
      resid_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      readout_users <= 3'd1;
    else if (take)
      readout_users <= take_users;
  end

endmodule
