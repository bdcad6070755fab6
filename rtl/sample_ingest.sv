// ----------------------------------------------------------------------------
// sample_ingest.sv
// Packs sample beats into the four sample RAMs
// ----------------------------------------------------------------------------

module sample_ingest
  import yushan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Sample stream
  input  logic                  sample_valid,
  output logic                  sample_ready,
  input  logic                  sample_first,
  input  logic [127:0]          sample_data,

  // Sequencer
  input  logic                  load_enable,
  output logic                  load_done,
  output logic                  load_restart,

  // Sample RAM write port, one word per antenna
  output logic                  ram_we,
  output logic [7:0]            ram_addr,
  output logic [3:0][255:0]     ram_wdata
);

  localparam logic [5:0] LAST_WORD    = 6'(SYMBOL_WORDS - 1);
  localparam logic [7:0] LAST_ADDRESS = 8'(NUM_SYMBOLS * SYMBOL_WORDS - 1);

  // --------------------------------------------------------------------------
  // Handshake edge
  // --------------------------------------------------------------------------

  // Place of the next stored beat other than beat 0
  logic       storing;
  logic       complete;
  logic [2:0] next_position;
  logic [5:0] next_word;
  logic [7:0] next_address;

  logic accept;
  logic take_first;
  logic take_next;
  logic store;
  logic finishing;

  assign accept     = sample_valid & sample_ready;
  assign take_first = accept & sample_first;
  assign take_next  = accept & ~sample_first & storing;
  assign store      = take_first | take_next;

  // Where the next beat lands and what follows it
  logic       symbol_start;
  logic       symbol_end;
  logic       word_end;
  logic       final_beat;
  logic [2:0] step_position;
  logic [5:0] step_word;
  logic [7:0] step_address;

  assign symbol_start = (next_word == '0) && (next_position == 3'd2);
  assign symbol_end   = (next_word == LAST_WORD) && (next_position == 3'd5);
  assign word_end     = (next_position == 3'd7) || symbol_end;
  assign final_beat   = (next_address == LAST_ADDRESS) && (next_position == 3'd5);

  assign step_position = symbol_end ? 3'd2 : next_position + 3'd1;
  assign step_word     = symbol_end ? '0 : next_word + 6'(word_end);
  assign step_address  = next_address + 8'(word_end);

  assign finishing = take_next & final_beat;

  // Beat 0 always lands in slot 2 of word 0
  always_ff @(posedge clk) begin
    if (rst) begin
      next_position <= '0;
      next_word     <= '0;
      next_address  <= '0;
    end
    else if (store) begin
      next_position <= sample_first ? 3'd3 : step_position;
      next_word     <= sample_first ? '0 : step_word;
      next_address  <= sample_first ? '0 : step_address;
    end
  end

  // Load state, cleared whenever the sequencer is not loading
  always_ff @(posedge clk) begin
    if (rst) begin
      storing      <= 1'b0;
      complete     <= 1'b0;
      sample_ready <= 1'b0;
    end
    else begin
      storing      <= load_enable & (storing | take_first);
      complete     <= load_enable & (complete | finishing);
      sample_ready <= load_enable & ~complete & ~finishing;
    end
  end

  // Captured beat
  logic             beat_store;
  logic             beat_symbol_start;
  logic             beat_symbol_end;
  logic             beat_word_end;
  logic             beat_final;
  logic [2:0]       beat_position;
  logic [7:0]       beat_address;
  logic [3:0][31:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_store   <= 1'b0;
      load_restart <= 1'b0;
    end
    else begin
      beat_store   <= store;
      load_restart <= take_first & storing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_symbol_start <= 1'b0;
      beat_symbol_end   <= 1'b0;
      beat_word_end     <= 1'b0;
      beat_final        <= 1'b0;
      beat_position     <= '0;
      beat_address      <= '0;
      beat_data         <= '0;
    end
    else if (store) begin
      beat_symbol_start <= sample_first | symbol_start;
      beat_symbol_end   <= ~sample_first & symbol_end;
      beat_word_end     <= ~sample_first & word_end;
      beat_final        <= ~sample_first & final_beat;
      beat_position     <= sample_first ? 3'd2 : next_position;
      beat_address      <= sample_first ? '0 : next_address;
      beat_data         <= sample_data;
    end
  end

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------

  // A slot loads its beat, or zero for the two slots at each end of a symbol.
  // The RAM takes the pack registers one edge after the word's last slot.
  logic [7:0] slot_load;
  logic [7:0] slot_zero;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_zero[slot] = (slot < 2) ? beat_symbol_start : (slot > 5) ? beat_symbol_end : 1'b0;
      slot_load[slot] = beat_store & ((beat_position == 3'(slot)) | slot_zero[slot]);
    end
  end

  logic [3:0][7:0][31:0] pack;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (rst)
          pack[antenna][slot] <= '0;
        else if (slot_load[slot])
          pack[antenna][slot] <= slot_zero[slot] ? '0 : beat_data[antenna];
      end
    end
    assign ram_wdata[antenna] = pack[antenna];
  end

  // Write strobe and address
  logic final_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_we      <= 1'b0;
      final_write <= 1'b0;
      load_done   <= 1'b0;
    end
    else begin
      ram_we      <= beat_store & beat_word_end;
      final_write <= beat_store & beat_final;
      load_done   <= final_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ram_addr <= '0;
    else if (beat_store & beat_word_end)
      ram_addr <= beat_address;
  end

endmodule
