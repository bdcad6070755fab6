// ----------------------------------------------------------------------------
// est_stream.sv
// Reads channel and residual words onto the estimate port
// ----------------------------------------------------------------------------

module est_stream
  import yushan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Sequencer
  input  logic                  start,
  input  logic [2:0]            users,
  output logic                  done,

  // RAM read ports: channel RAMs 0 to 3, then the residual RAM
  output logic [4:0]            ram_ce,
  output logic [7:0]            ram_addr,
  input  logic [4:0][255:0]     ram_rdata,

  // Estimate stream
  output logic                  est_valid,
  input  logic                  est_ready,
  output logic [255:0]          est_data,
  output logic [1:0]            est_user,
  output logic                  est_resid,
  output logic                  est_last
);

  localparam logic [7:0] LAST_WORD = 8'(NUM_PAIRS - 1);

  // Words issued and not yet accepted, at most one in the output register and
  // two in the skid registers, so two reads can be in flight at full rate.
  localparam logic [1:0] CAPACITY = 2'd3;

  typedef struct packed {
    logic [255:0] data;
    logic [1:0]   user;
    logic         resid;
    logic         last;
  } beat_t;

  logic accept;

  assign accept = est_valid & est_ready;
  assign done   = accept & est_last;

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // source 0 to 3 are the users' channel RAMs, 4 the residual RAM
  logic       active;
  logic [2:0] source;
  logic [2:0] last_user;
  logic [7:0] word;
  logic [1:0] pending;
  logic       read;
  logic       read_final;
  logic       source_end;

  assign source_end = word == LAST_WORD;
  assign read_final = source_end & (source == 3'(NUM_USERS));
  assign read       = active & ((pending != CAPACITY) | accept);

  always_ff @(posedge clk) begin
    if (rst)
      last_user <= '0;
    else if (start)
      last_user <= (users == '0) ? 3'd0 : (users > 3'(NUM_USERS)) ? 3'(NUM_USERS - 1) : users - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else
      active <= start | (active & ~(read & read_final));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source <= '0;
      word   <= '0;
    end
    else if (start | read) begin
      source <= start ? '0 : (source_end & (source == last_user)) ? 3'(NUM_USERS) : source + 3'(source_end);
      word   <= (start | source_end) ? '0 : word + 8'd1;
    end
  end

  // In flight or held, counted from the read to the acceptance
  always_ff @(posedge clk) begin
    if (rst)
      pending <= '0;
    else
      pending <= pending + 2'(read) - 2'(accept);
  end

  // --------------------------------------------------------------------------
  // RAM control and tags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      ram_ce <= '0;
    else
      ram_ce <= {5{read}} & (5'd1 << source);
  end

  always_ff @(posedge clk) begin
    if (rst)
      ram_addr <= '0;
    else if (read)
      ram_addr <= word;
  end

  logic       tag_valid_1;
  logic [2:0] tag_source_1;
  logic       tag_last_1;
  logic       tag_valid_2;
  logic [2:0] tag_source_2;
  logic       tag_last_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_1 <= 1'b0;
      tag_valid_2 <= 1'b0;
    end
    else begin
      tag_valid_1 <= read;
      tag_valid_2 <= tag_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_source_1 <= '0;
      tag_last_1   <= 1'b0;
    end
    else if (read) begin
      tag_source_1 <= source;
      tag_last_1   <= read_final;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_source_2 <= '0;
      tag_last_2   <= 1'b0;
    end
    else if (tag_valid_1) begin
      tag_source_2 <= tag_source_1;
      tag_last_2   <= tag_last_1;
    end
  end

  // Returned word
  beat_t returned;

  always_comb begin
    returned.data  = ram_rdata[tag_source_2];
    returned.user  = (tag_source_2 == 3'(NUM_USERS)) ? 2'd0 : tag_source_2[1:0];
    returned.resid = tag_source_2 == 3'(NUM_USERS);
    returned.last  = tag_last_2;
  end

  // --------------------------------------------------------------------------
  // Skid registers and output register
  // --------------------------------------------------------------------------

  // Two skid entries, written and read in turn
  beat_t      skid [2];
  logic [1:0] skid_valid;
  logic       skid_write;
  logic       skid_read;
  logic       skid_empty;
  logic       output_load;
  logic       take_skid;
  logic       push;

  assign skid_empty  = skid_valid == '0;
  assign output_load = ~est_valid | est_ready;
  assign take_skid   = output_load & ~skid_empty;
  assign push        = tag_valid_2 & ~(output_load & skid_empty);

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    always_ff @(posedge clk) begin
      if (rst)
        skid[entry] <= '0;
      else if (push & (skid_write == 1'(entry)))
        skid[entry] <= returned;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
    end
    else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (push & (skid_write == 1'(entry)))
          skid_valid[entry] <= 1'b1;
        else if (take_skid & (skid_read == 1'(entry)))
          skid_valid[entry] <= 1'b0;
      end
      skid_write <= skid_write ^ push;
      skid_read  <= skid_read ^ take_skid;
    end
  end

  // Output register, held until accepted
  beat_t output_beat;

  always_ff @(posedge clk) begin
    if (rst)
      est_valid <= 1'b0;
    else if (output_load)
      est_valid <= tag_valid_2 | ~skid_empty;
  end

  always_ff @(posedge clk) begin
    if (rst)
      output_beat <= '0;
    else if (output_load & (tag_valid_2 | ~skid_empty))
      output_beat <= skid_empty ? returned : skid[skid_read];
  end

  assign est_data  = output_beat.data;
  assign est_user  = output_beat.user;
  assign est_resid = output_beat.resid;
  assign est_last  = output_beat.last;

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

  a_skid_room : assert property (@(posedge clk) disable iff (rst || !checks_on) push |-> ~skid_valid[skid_write]);

endmodule
