// ----------------------------------------------------------------------------
// yushan_est.sv
// Yushan-EST estimator top level
// ----------------------------------------------------------------------------

module yushan_est
  import yushan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Samples from the FFT
  input  logic         sample_valid,
  output logic         sample_ready,
  input  logic         sample_first,
  input  logic [127:0] sample_data,

  // Frame control
  input  logic         frame_valid,
  output logic         frame_ready,
  input  logic [2:0]   frame_users,
  input  logic         frame_abort,
  output logic         frame_done,

  // Estimates to the detector
  output logic         est_valid,
  input  logic         est_ready,
  output logic [255:0] est_data,
  output logic [1:0]   est_user,
  output logic         est_resid,
  output logic         est_last,

  // AXI4-Lite on clk_axi
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Phase of clk_axi
  output logic         axi_phase
);

  localparam int L = NUM_LANES;

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic rst;
  logic rst_axi;
  logic clk_axi;
  logic axi_reset_n;

  reset_sync u_rst_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (rst)
  );

  clock_divider u_clock_divider (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .clk_axi   (clk_axi),
    .axi_phase (axi_phase)
  );

  // The clk_axi domain also resets with rst, which comes from a clk register
  // and so is synchronous to clk_axi already.
  assign axi_reset_n = s_axi_aresetn & ~rst;

  reset_sync u_rst_axi_sync (
    .clk     (clk_axi),
    .reset_n (axi_reset_n),
    .reset   (rst_axi)
  );

  // --------------------------------------------------------------------------
  // Unit interconnect
  // --------------------------------------------------------------------------

  // Sequencer
  logic                    busy;
  logic                    aborted;
  logic                    load_enable;
  logic                    reader_prime;
  logic                    reader_go;
  logic                    reader_stop;
  logic [L-1:0]            pass_users;
  logic [L-1:0]            lane_active;
  logic [L-1:0][1:0]       lane_user;
  logic                    first_pass;
  logic                    resid_active;
  logic                    pass_start;
  logic                    frame_start;
  logic                    update_start;
  logic [1:0]              pass_base_user;
  logic                    load_pass;
  logic [1:0]              load_base_user;
  logic                    readout_start;
  logic [2:0]              readout_users;

  // Register file settings
  logic [1:0]              iterations;
  logic [3:0][31:0]        image_init;

  // Sample ingest
  logic                    load_done;
  logic                    load_restart;
  logic                    ingest_we;
  logic [7:0]              ingest_addr;
  logic [3:0][255:0]       ingest_wdata;

  // Sample reader
  logic                    reader_primed;
  logic                    issue_last;
  logic [3:0]              reader_ce;
  logic [3:0][7:0]         reader_addr;
  logic [3:0][255:0]       sample_rdata;
  logic                    s1_valid;
  logic [31:0]             s1_y;
  logic [31:0]             s1_ym;
  logic [1:0]              s1_antenna;
  logic                    s1_tone;
  logic [1:0]              s1_symbol;
  logic [7:0]              s1_pair;
  logic                    s1_last;

  // Image compensation
  logic [L-1:0]            z_valid;
  logic [L-1:0][31:0]      z;
  logic [L-1:0][1:0]       z_antenna;
  logic [L-1:0]            z_tone;
  logic [L-1:0][1:0]       z_symbol;
  logic [L-1:0][7:0]       z_pair;
  logic [L-1:0]            z_last;
  logic                    res_valid;
  logic [31:0]             res_z;
  logic [31:0]             res_ym;
  logic [1:0]              res_antenna;
  logic                    res_tone;
  logic [1:0]              res_symbol;
  logic [7:0]              res_pair;
  logic                    res_last;

  // User lanes
  logic [L-1:0]            h_valid;
  logic [L-1:0][31:0]      h;
  logic [L-1:0][1:0]       h_antenna;
  logic [L-1:0]            h_tone;
  logic [L-1:0][7:0]       h_pair;
  logic [L-1:0]            h_last;
  logic [L-1:0][3:0][33:0] pr;

  // Tone estimators
  logic [L-1:0]            lane_we;
  logic [L-1:0][7:0]       lane_addr;
  logic [L-1:0][255:0]     lane_wdata;
  logic [L-1:0]            lane_acc_valid;
  logic [L-1:0][3:0][59:0] corr_c;
  logic [L-1:0][59:0]      corr_g;
  logic                    resid_we;
  logic [7:0]              resid_addr;
  logic [255:0]            resid_wdata;
  logic                    resid_acc_valid;
  logic [3:0][59:0]        corr_img;
  logic [3:0][29:0]        corr_pow;

  // Update unit
  logic                    update_done;
  logic [L-1:0]            phase_load;
  logic [L-1:0][3:0][23:0] cpe_value;
  logic [L-1:0][23:0]      slope_value;
  logic                    beta_load;
  logic [3:0][31:0]        beta_value;
  logic [3:0][3:0][23:0]   cpe_state;
  logic [3:0][23:0]        slope_state;
  logic [3:0][31:0]        beta_state;

  // Estimate stream
  logic                    readout_done;
  logic [4:0]              stream_ce;
  logic [7:0]              stream_addr;
  logic [4:0][255:0]       stream_rdata;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .frame_valid     (frame_valid),
    .frame_ready     (frame_ready),
    .frame_users     (frame_users),
    .frame_abort     (frame_abort),
    .frame_done      (frame_done),
    .iterations      (iterations),
    .busy            (busy),
    .aborted         (aborted),
    .load_enable     (load_enable),
    .load_done       (load_done),
    .reader_prime    (reader_prime),
    .reader_go       (reader_go),
    .reader_stop     (reader_stop),
    .reader_primed   (reader_primed),
    .issue_last      (issue_last),
    .pass_users      (pass_users),
    .lane_active     (lane_active),
    .lane_user       (lane_user),
    .first_pass      (first_pass),
    .resid_active    (resid_active),
    .pass_start      (pass_start),
    .lane_acc_valid  (lane_acc_valid),
    .resid_acc_valid (resid_acc_valid),
    .frame_start     (frame_start),
    .update_start    (update_start),
    .pass_base_user  (pass_base_user),
    .load_pass       (load_pass),
    .load_base_user  (load_base_user),
    .update_done     (update_done),
    .readout_start   (readout_start),
    .readout_users   (readout_users),
    .readout_done    (readout_done)
  );

  // --------------------------------------------------------------------------
  // Sample path
  // --------------------------------------------------------------------------

  sample_ingest u_sample_ingest (
    .clk          (clk),
    .rst          (rst),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_first (sample_first),
    .sample_data  (sample_data),
    .load_enable  (load_enable),
    .load_done    (load_done),
    .load_restart (load_restart),
    .ram_we       (ingest_we),
    .ram_addr     (ingest_addr),
    .ram_wdata    (ingest_wdata)
  );

  sample_reader u_sample_reader (
    .clk        (clk),
    .rst        (rst),
    .prime      (reader_prime),
    .go         (reader_go),
    .stop       (reader_stop),
    .primed     (reader_primed),
    .issue_last (issue_last),
    .ram_ce     (reader_ce),
    .ram_addr   (reader_addr),
    .ram_rdata  (sample_rdata),
    .s1_valid   (s1_valid),
    .s1_y       (s1_y),
    .s1_ym      (s1_ym),
    .s1_antenna (s1_antenna),
    .s1_tone    (s1_tone),
    .s1_symbol  (s1_symbol),
    .s1_pair    (s1_pair),
    .s1_last    (s1_last)
  );

  // Sample RAMs: the ingest writes while loading, the reader reads in passes.
  // The two never overlap, so the write enable alone selects the port.
  logic [3:0]      sample_ce;
  logic [3:0][7:0] sample_addr;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_sample_port
    assign sample_ce[antenna]   = ingest_we | reader_ce[antenna];
    assign sample_addr[antenna] = ingest_we ? ingest_addr : reader_addr[antenna];
  end

  sram_256x256 u_sample_ram_0 (
    .clk   (clk),
    .ce    (sample_ce[0]),
    .we    (ingest_we),
    .addr  (sample_addr[0]),
    .wdata (ingest_wdata[0]),
    .rdata (sample_rdata[0])
  );

  sram_256x256 u_sample_ram_1 (
    .clk   (clk),
    .ce    (sample_ce[1]),
    .we    (ingest_we),
    .addr  (sample_addr[1]),
    .wdata (ingest_wdata[1]),
    .rdata (sample_rdata[1])
  );

  sram_256x256 u_sample_ram_2 (
    .clk   (clk),
    .ce    (sample_ce[2]),
    .we    (ingest_we),
    .addr  (sample_addr[2]),
    .wdata (ingest_wdata[2]),
    .rdata (sample_rdata[2])
  );

  sram_256x256 u_sample_ram_3 (
    .clk   (clk),
    .ce    (sample_ce[3]),
    .we    (ingest_we),
    .addr  (sample_addr[3]),
    .wdata (ingest_wdata[3]),
    .rdata (sample_rdata[3])
  );

  image_comp u_image_comp (
    .clk          (clk),
    .rst          (rst),
    .s1_valid     (s1_valid),
    .s1_y         (s1_y),
    .s1_ym        (s1_ym),
    .s1_antenna   (s1_antenna),
    .s1_tone      (s1_tone),
    .s1_symbol    (s1_symbol),
    .s1_pair      (s1_pair),
    .s1_last      (s1_last),
    .beta_load    (beta_load),
    .beta_value   (beta_value),
    .lane_valid   (z_valid),
    .lane_z       (z),
    .lane_antenna (z_antenna),
    .lane_tone    (z_tone),
    .lane_symbol  (z_symbol),
    .lane_pair    (z_pair),
    .lane_last    (z_last),
    .res_valid    (res_valid),
    .res_z        (res_z),
    .res_ym       (res_ym),
    .res_antenna  (res_antenna),
    .res_tone     (res_tone),
    .res_symbol   (res_symbol),
    .res_pair     (res_pair),
    .res_last     (res_last)
  );

  // --------------------------------------------------------------------------
  // Lanes and estimators
  // --------------------------------------------------------------------------

  // A lane copies its user with its phases at phase_load, which comes before
  // the pass's go and so before lane_user moves on. It takes the user whose
  // phases the update unit copies to it (load_base_user + lane).
  logic [L-1:0][1:0] copy_user;

  for (genvar lane = 0; lane < L; lane++) begin : g_lane
    assign copy_user[lane] = load_base_user + 2'(lane);

    user_lane u_user_lane (
      .clk         (clk),
      .rst         (rst),
      .test_mode   (test_mode),
      .active      (lane_active[lane]),
      .user        (copy_user[lane]),
      .phase_load  (phase_load[lane]),
      .cpe_value   (cpe_value[lane]),
      .slope_value (slope_value[lane]),
      .s1_valid    (s1_valid),
      .s1_tone     (s1_tone),
      .s1_symbol   (s1_symbol),
      .s1_pair     (s1_pair),
      .s1_last     (s1_last),
      .z_valid     (z_valid[lane]),
      .z           (z[lane]),
      .z_antenna   (z_antenna[lane]),
      .z_tone      (z_tone[lane]),
      .z_symbol    (z_symbol[lane]),
      .z_pair      (z_pair[lane]),
      .z_last      (z_last[lane]),
      .h_valid     (h_valid[lane]),
      .h           (h[lane]),
      .h_antenna   (h_antenna[lane]),
      .h_tone      (h_tone[lane]),
      .h_pair      (h_pair[lane]),
      .h_last      (h_last[lane]),
      .pr          (pr[lane])
    );

    tone_estimator #(
      .RESIDUAL (1'b0)
    ) u_tone_estimator (
      .clk         (clk),
      .rst         (rst),
      .test_mode   (test_mode),
      .clear       (pass_start),
      .enable      (lane_active[lane]),
      .user        (lane_user[lane]),
      .users       (readout_users),
      .h_valid     (h_valid[lane]),
      .h           (h[lane]),
      .h_antenna   (h_antenna[lane]),
      .h_tone      (h_tone[lane]),
      .h_pair      (h_pair[lane]),
      .h_last      (h_last[lane]),
      .pr          (pr[lane]),
      .res_valid   (1'b0),
      .res_z       ('0),
      .res_ym      ('0),
      .res_antenna ('0),
      .res_tone    (1'b0),
      .res_symbol  ('0),
      .res_pair    ('0),
      .res_last    (1'b0),
      .ram_we      (lane_we[lane]),
      .ram_addr    (lane_addr[lane]),
      .ram_wdata   (lane_wdata[lane]),
      .acc_valid   (lane_acc_valid[lane]),
      .corr_c      (corr_c[lane]),
      .corr_g      (corr_g[lane]),
      .corr_img    (),
      .corr_pow    ()
    );
  end

  tone_estimator #(
    .RESIDUAL (1'b1)
  ) u_resid_estimator (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .clear       (pass_start),
    .enable      (resid_active),
    .user        ('0),
    .users       ('0),
    .h_valid     (1'b0),
    .h           ('0),
    .h_antenna   ('0),
    .h_tone      (1'b0),
    .h_pair      ('0),
    .h_last      (1'b0),
    .pr          ('0),
    .res_valid   (res_valid),
    .res_z       (res_z),
    .res_ym      (res_ym),
    .res_antenna (res_antenna),
    .res_tone    (res_tone),
    .res_symbol  (res_symbol),
    .res_pair    (res_pair),
    .res_last    (res_last),
    .ram_we      (resid_we),
    .ram_addr    (resid_addr),
    .ram_wdata   (resid_wdata),
    .acc_valid   (resid_acc_valid),
    .corr_c      (),
    .corr_g      (),
    .corr_img    (corr_img),
    .corr_pow    (corr_pow)
  );

  // --------------------------------------------------------------------------
  // Channel and residual RAMs
  // --------------------------------------------------------------------------

  // Channel RAM u is written by lane u mod L while that lane serves user u,
  // and read by the estimate stream in read-out. Writes and reads never
  // overlap, so the write enable alone selects the port.
  logic [3:0]        chan_we;
  logic [3:0]        chan_ce;
  logic [3:0][7:0]   chan_addr;
  logic [3:0][255:0] chan_wdata;

  for (genvar user = 0; user < 4; user++) begin : g_chan_port
    assign chan_we[user]    = lane_we[user % L] & (lane_user[user % L] == 2'(user));
    assign chan_ce[user]    = chan_we[user] | stream_ce[user];
    assign chan_addr[user]  = chan_we[user] ? lane_addr[user % L] : stream_addr;
    assign chan_wdata[user] = lane_wdata[user % L];
  end

  sram_256x256 u_chan_ram_0 (
    .clk   (clk),
    .ce    (chan_ce[0]),
    .we    (chan_we[0]),
    .addr  (chan_addr[0]),
    .wdata (chan_wdata[0]),
    .rdata (stream_rdata[0])
  );

  sram_256x256 u_chan_ram_1 (
    .clk   (clk),
    .ce    (chan_ce[1]),
    .we    (chan_we[1]),
    .addr  (chan_addr[1]),
    .wdata (chan_wdata[1]),
    .rdata (stream_rdata[1])
  );

  sram_256x256 u_chan_ram_2 (
    .clk   (clk),
    .ce    (chan_ce[2]),
    .we    (chan_we[2]),
    .addr  (chan_addr[2]),
    .wdata (chan_wdata[2]),
    .rdata (stream_rdata[2])
  );

  sram_256x256 u_chan_ram_3 (
    .clk   (clk),
    .ce    (chan_ce[3]),
    .we    (chan_we[3]),
    .addr  (chan_addr[3]),
    .wdata (chan_wdata[3]),
    .rdata (stream_rdata[3])
  );

  // Residual RAM: the residual estimator writes, the estimate stream reads
  logic       resid_ce;
  logic [7:0] resid_ram_addr;

  assign resid_ce       = resid_we | stream_ce[4];
  assign resid_ram_addr = resid_we ? resid_addr : stream_addr;

  sram_256x256 u_resid_ram (
    .clk   (clk),
    .ce    (resid_ce),
    .we    (resid_we),
    .addr  (resid_ram_addr),
    .wdata (resid_wdata),
    .rdata (stream_rdata[4])
  );

  // --------------------------------------------------------------------------
  // Update unit
  // --------------------------------------------------------------------------

  update_unit u_update_unit (
    .clk            (clk),
    .rst            (rst),
    .frame_start    (frame_start),
    .image_init     (image_init),
    .start          (update_start),
    .pass_users     (pass_users),
    .pass_base_user (pass_base_user),
    .first_pass     (first_pass),
    .corr_c         (corr_c),
    .corr_g         (corr_g),
    .corr_img       (corr_img),
    .corr_pow       (corr_pow),
    .done           (update_done),
    .load_pass      (load_pass),
    .load_base_user (load_base_user),
    .phase_load     (phase_load),
    .cpe_value      (cpe_value),
    .slope_value    (slope_value),
    .beta_load      (beta_load),
    .beta_value     (beta_value),
    .cpe_state      (cpe_state),
    .slope_state    (slope_state),
    .beta_state     (beta_state)
  );

  // --------------------------------------------------------------------------
  // Estimate stream
  // --------------------------------------------------------------------------

  est_stream u_est_stream (
    .clk       (clk),
    .rst       (rst),
    .start     (readout_start),
    .users     (readout_users),
    .done      (readout_done),
    .ram_ce    (stream_ce),
    .ram_addr  (stream_addr),
    .ram_rdata (stream_rdata),
    .est_valid (est_valid),
    .est_ready (est_ready),
    .est_data  (est_data),
    .est_user  (est_user),
    .est_resid (est_resid),
    .est_last  (est_last)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  axi_regs u_axi_regs (
    .clk             (clk),
    .rst             (rst),
    .clk_axi         (clk_axi),
    .rst_axi         (rst_axi),
    .axi_phase       (axi_phase),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .busy            (busy),
    .frame_finished  (frame_done),
    .frame_aborted   (aborted),
    .frame_restarted (load_restart),
    .cpe_state       (cpe_state),
    .slope_state     (slope_state),
    .beta_state      (beta_state),
    .iterations      (iterations),
    .image_init      (image_init)
  );

  // --------------------------------------------------------------------------
  // Fixed latency check
  // --------------------------------------------------------------------------

  // The last sample of a pair (antenna 3, tone 1, symbol 3) is issued at edge
  // 0 and is on the stage-1 bus from edge 1. The word it completes must be on
  // the RAM pins from edge 17 and be captured at edge 18, 16 cycles after the
  // stage-1 bus shows the sample, and every write must have such an issue.
  // A reset in between cancels the word. rst is high for at least eight
  // cycles, so it is seen at one of the edges 1, 8 and 16 back if it came.
  // The five RAMs are checked as one vector, because Verilator mixes up $past
  // of signals in different iterations of a generate loop.
  logic            word_issue;
  logic [4:0]      word_due;
  logic [4:0]      word_we;
  logic [4:0][7:0] word_addr;

  assign word_issue = s1_valid & (s1_antenna == 2'd3) & s1_tone & (s1_symbol == 2'd3);

  for (genvar user = 0; user < 4; user++) begin : g_word_due
    assign word_due[user] = word_issue & pass_users[user % L] & (lane_user[user % L] == 2'(user));
  end

  assign word_due[4]  = word_issue & first_pass;
  assign word_we      = {resid_we, chan_we};
  assign word_addr    = {resid_addr, chan_addr};

  // Every RAM that writes takes the pair's address
  function automatic logic addresses_match(input logic [4:0] we, input logic [4:0][7:0] addr, input logic [7:0] pair);
    addresses_match = 1'b1;
    for (int ram = 0; ram < 5; ram++)
      if (we[ram] && addr[ram] != pair)
        addresses_match = 1'b0;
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

  a_word_written : assert property (@(posedge clk) disable iff (rst || !checks_on)
    (!$past(rst, 1) && !$past(rst, 8) && !$past(rst, 16)) |-> (($past(word_due, 16) & ~word_we) == '0));

  a_write_issued : assert property (@(posedge clk) disable iff (rst || !checks_on)
    (word_we & ~$past(word_due, 16)) == '0);

  a_write_address : assert property (@(posedge clk) disable iff (rst || !checks_on)
    addresses_match(word_we, word_addr, $past(s1_pair, 16)));

  // --------------------------------------------------------------------------
  // Lane clock gates while idle
  // --------------------------------------------------------------------------

  // The block is idle while the sequencer's state is IDLE, which busy shows in
  // the same cycle. A pass cut short by an abort still drains for 16 cycles
  // after that state is entered (the lane's activity register and its 15 cycles
  // of drain), so every lane's gate enable must be low from the 17th idle
  // cycle on. Nothing but the check reads the count.
  localparam int LANE_DRAIN_IDLE = 16;

  logic [4:0] idle_cycles;

  always_ff @(posedge clk) begin
    if (rst || busy)
      idle_cycles <= '0;
    else if (idle_cycles != '1)
      idle_cycles <= idle_cycles + 5'd1;
  end

  for (genvar lane = 0; lane < L; lane++) begin : g_idle_check
    a_lane_gate_idle : assert property (@(posedge clk) disable iff (rst || !checks_on)
      !busy && idle_cycles >= 5'(LANE_DRAIN_IDLE) |-> !g_lane[lane].u_user_lane.gate_enable);
  end

endmodule
