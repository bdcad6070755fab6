// ----------------------------------------------------------------------------
// sample_reader.sv
// Pair buffers and the one-sample-per-cycle issue
// ----------------------------------------------------------------------------

module sample_reader
  import yushan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Sequencer
  input  logic                  prime,
  input  logic                  go,
  input  logic                  stop,
  output logic                  primed,
  output logic                  issue_last,

  // Sample RAM read ports
  output logic [3:0]            ram_ce,
  output logic [3:0][7:0]       ram_addr,
  input  logic [3:0][255:0]     ram_rdata,

  // Stage-1 bus
  output logic                  s1_valid,
  output logic [31:0]           s1_y,
  output logic [31:0]           s1_ym,
  output logic [1:0]            s1_antenna,
  output logic                  s1_tone,
  output logic [1:0]            s1_symbol,
  output logic [7:0]            s1_pair,
  output logic                  s1_last
);

  localparam logic [7:0] LAST_PAIR = 8'(NUM_PAIRS - 1);

  // --------------------------------------------------------------------------
  // Issue counter
  // --------------------------------------------------------------------------

  // step = {antenna, tone, symbol}, 32 issues a pair
  logic       running;
  logic [7:0] pair;
  logic [4:0] step;
  logic       issue;
  logic       pass_end;

  assign issue    = running | (go & primed);
  assign pass_end = (pair == LAST_PAIR) && (step == 5'd31);

  always_ff @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else
      running <= issue & ~pass_end & ~stop;
  end

  logic [4:0] step_next;

  assign step_next = stop ? '0 : step + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= '0;
      step <= '0;
    end
    else if (issue | stop) begin
      pair <= (pass_end | stop) ? '0 : pair + 8'(step == 5'd31);
      step <= step_next;
    end
  end

  // One-hot {antenna, symbol} of step, so that no decode sits in front of
  // the issue multiplexer's 128-bit selects
  logic [15:0] slot_select;

  always_ff @(posedge clk) begin
    if (rst)
      slot_select <= 16'd1;
    else if (issue | stop)
      slot_select <= 16'd1 << {step_next[4:3], step_next[1:0]};
  end

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  // While running, antenna a refills in the eight issues after its own: the
  // antenna before the one being issued reads word step[2:0] of its next pair.
  // Antenna 3 refills in the first eight issues of a pair, for that pair.
  logic [1:0] run_antenna;
  logic       run_same_pair;
  logic       run_request;
  logic [7:0] run_target;

  assign run_antenna   = step[4:3] - 2'd1;
  assign run_same_pair = step[4:3] == 2'd0;
  assign run_request   = issue & (run_same_pair ? (pair != '0) : (pair != LAST_PAIR));
  assign run_target    = run_same_pair ? pair + 8'd1 : pair + 8'd2;

  // Prime reads pair 0 on all four antennas at once
  logic       priming;
  logic [2:0] prime_read;
  logic       prime_final;

  assign prime_final = priming & (prime_read == 3'd7);

  always_ff @(posedge clk) begin
    if (rst)
      priming <= 1'b0;
    else
      priming <= ~stop & ~running & (prime | (priming & ~prime_final));
  end

  always_ff @(posedge clk) begin
    if (rst)
      prime_read <= '0;
    else if (prime | priming)
      prime_read <= prime ? '0 : prime_read + 3'd1;
  end

  // Read number: bit 2 picks the mirror word, bits 1:0 the symbol. The target
  // is the pair plus one, whose upper bits are the word in the symbol and
  // lower bits the pair's 64-bit column in that word.
  logic [3:0] request;
  logic [2:0] read;
  logic [7:0] target;
  logic [5:0] word;
  logic [7:0] symbol_base;
  logic [7:0] address;

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      request[antenna] = priming | (run_request & (run_antenna == 2'(antenna)));
    end
  end

  assign read   = priming ? prime_read : step[2:0];
  assign target = priming ? 8'd1 : run_target;
  assign word   = read[2] ? 6'(SYMBOL_WORDS - 1) - target[7:2] : target[7:2];

  always_comb begin
    case (read[1:0])
      2'd0:    symbol_base = 8'd0;
      2'd1:    symbol_base = 8'(SYMBOL_WORDS);
      2'd2:    symbol_base = 8'(2 * SYMBOL_WORDS);
      default: symbol_base = 8'(3 * SYMBOL_WORDS);
    endcase
  end

  assign address = symbol_base + 8'(word);

  // RAM control registers
  always_ff @(posedge clk) begin
    if (rst)
      ram_ce <= '0;
    else
      ram_ce <= request;
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_address
    always_ff @(posedge clk) begin
      if (rst)
        ram_addr[antenna] <= '0;
      else if (request[antenna])
        ram_addr[antenna] <= address;
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  // Tags follow the read through the RAM edge
  logic [2:0] tag_read_1;
  logic [1:0] tag_column_1;
  logic [3:0] tag_valid_2;
  logic [2:0] tag_read_2;
  logic [1:0] tag_column_2;
  logic       tag_final_1;
  logic       tag_final_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_read_1   <= '0;
      tag_column_1 <= '0;
    end
    else if (|request) begin
      tag_read_1   <= read;
      tag_column_1 <= target[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_read_2   <= '0;
      tag_column_2 <= '0;
    end
    else if (|ram_ce) begin
      tag_read_2   <= tag_read_1;
      tag_column_2 <= tag_column_1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_2 <= '0;
      tag_final_1 <= 1'b0;
      tag_final_2 <= 1'b0;
    end
    else begin
      tag_valid_2 <= ram_ce & {4{~stop}};
      tag_final_1 <= prime_final & ~stop & ~prime;
      tag_final_2 <= tag_final_1 & ~stop & ~prime;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      primed <= 1'b0;
    else
      primed <= (primed | tag_final_2) & ~stop & ~prime & ~go;
  end

  // A mirror pair sits in column 3 - c of the mirror word
  logic [1:0] column;

  assign column = tag_read_2[2] ? ~tag_column_2 : tag_column_2;

  // --------------------------------------------------------------------------
  // Pair buffers
  // --------------------------------------------------------------------------

  // Per antenna and symbol: the pair's two slots, tone 0 in the low half, and
  // the two mirror slots, the mirror of tone 0 in the high half.
  logic [3:0][3:0][63:0] pair_slots;
  logic [3:0][3:0][63:0] mirror_slots;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_buffer
    logic [63:0] picked;

    assign picked = ram_rdata[antenna][64 * column +: 64];

    for (genvar symbol = 0; symbol < 4; symbol++) begin : g_symbol
      logic load_pair;
      logic load_mirror;

      assign load_pair   = tag_valid_2[antenna] & (tag_read_2 == {1'b0, 2'(symbol)});
      assign load_mirror = tag_valid_2[antenna] & (tag_read_2 == {1'b1, 2'(symbol)});

      always_ff @(posedge clk) begin
        if (rst)
          pair_slots[antenna][symbol] <= '0;
        else if (load_pair)
          pair_slots[antenna][symbol] <= picked;
      end

      always_ff @(posedge clk) begin
        if (rst)
          mirror_slots[antenna][symbol] <= '0;
        else if (load_mirror)
          mirror_slots[antenna][symbol] <= picked;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge 0: issue register
  // --------------------------------------------------------------------------

  logic [1:0] step_antenna;
  logic       step_tone;
  logic [1:0] step_symbol;

  assign step_antenna = step[4:3];
  assign step_tone    = step[2];
  assign step_symbol  = step[1:0];

  // Pair and mirror slots of the antenna and symbol being issued
  logic [63:0] chosen_pair;
  logic [63:0] chosen_mirror;

  always_comb begin
    chosen_pair   = '0;
    chosen_mirror = '0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int symbol = 0; symbol < 4; symbol++) begin
        chosen_pair   = chosen_pair | ({64{slot_select[4 * antenna + symbol]}} & pair_slots[antenna][symbol]);
        chosen_mirror = chosen_mirror | ({64{slot_select[4 * antenna + symbol]}} & mirror_slots[antenna][symbol]);
      end
    end
  end

  logic        issue_valid;
  logic        issue_final;
  logic [31:0] issue_y;
  logic [31:0] issue_ym;
  logic [1:0]  issue_antenna;
  logic        issue_tone;
  logic [1:0]  issue_symbol;
  logic [7:0]  issue_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_last  <= 1'b0;
    end
    else begin
      issue_valid <= issue;
      issue_last  <= issue & pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_y       <= '0;
      issue_ym      <= '0;
      issue_antenna <= '0;
      issue_tone    <= 1'b0;
      issue_symbol  <= '0;
      issue_pair    <= '0;
      issue_final   <= 1'b0;
    end
    else if (issue) begin
      issue_y       <= step_tone ? chosen_pair[63:32] : chosen_pair[31:0];
      issue_ym      <= step_tone ? chosen_mirror[31:0] : chosen_mirror[63:32];
      issue_antenna <= step_antenna;
      issue_tone    <= step_tone;
      issue_symbol  <= step_symbol;
      issue_pair    <= pair;
      issue_final   <= pass_end;
    end
  end

  // --------------------------------------------------------------------------
  // Edge 1: stage-1 bus
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_last  <= 1'b0;
    end
    else begin
      s1_valid <= issue_valid;
      s1_last  <= issue_valid & issue_final;
    end
  end

  always_ff @(posedge clk) begin
    s1_y       <= issue_y;
    s1_ym      <= issue_ym;
    s1_antenna <= issue_antenna;
    s1_tone    <= issue_tone;
    s1_symbol  <= issue_symbol;
    s1_pair    <= issue_pair;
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

  // A pass starts only from primed buffers, and no prime overlaps a pass
  a_go_primed : assert property (@(posedge clk) disable iff (rst || !checks_on) go |-> primed);
  a_prime_idle : assert property (@(posedge clk) disable iff (rst || !checks_on) prime |-> ~running);

endmodule
