// ----------------------------------------------------------------------------
// axi_regs.sv
// AXI4-Lite slave and register file
// ----------------------------------------------------------------------------

// Requests that meet on one register, and their outcome:
//  - A read and a write taken at the same clk_axi edge: the write is applied
//    at the next edge, when the read data is loaded from the old contents, so
//    the read returns the value from before the write. A read taken at any
//    later edge returns the new value.
//  - A write of 1 to DONE, ABORTED or RESTART in the clk_axi cycle in which
//    the block raises the same bit: the bit stays set.
//  - A read of STATUS loaded at the clk_axi edge at which a frame event sets
//    DONE, ABORTED or RESTART: the read shows the bit clear and the FRAMES
//    count from before. BUSY reads 1 until DONE or ABORTED reads 1, so that
//    no read shows a frame as neither busy nor ended.
//  - A write to CONTROL or IMAGE_INIT while a frame runs: the frame keeps the
//    values taken at its start (ITERATIONS at the handshake edge, IMAGE_INIT
//    one clk edge later, when the update unit loads it), and the next frame
//    takes the new ones.
//  - A read of IMAGE, CPE or SLOPE at the edge at which the update unit stores
//    it: each register is stored whole at one clk edge, so the read returns
//    the old or the new value, never a mix. Two registers read one after the
//    other may straddle an update.
//  - Writes to ID, BUSY, FRAMES, IMAGE, CPE, SLOPE or an unmapped address are
//    answered OKAY and change nothing. Reads of an unmapped or unaligned
//    address return 0.
//  - An event of the clk domain while rst_axi is asserted is lost, as are the
//    transfers in flight, which get no response.

module axi_regs
  import yushan_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clk_axi,
  input  logic                   rst_axi,
  input  logic                   axi_phase,

  // AXI4-Lite slave
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // Status from the clk domain
  input  logic                   busy,
  input  logic                   frame_finished,
  input  logic                   frame_aborted,
  input  logic                   frame_restarted,
  input  logic [3:0][3:0][23:0]  cpe_state,
  input  logic [3:0][23:0]       slope_state,
  input  logic [3:0][31:0]       beta_state,

  // Settings to the clk domain
  output logic [1:0]             iterations,
  output logic [3:0][31:0]       image_init
);

  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h01, 6'd0, 2'(NUM_LANES)};

  // --------------------------------------------------------------------------
  // Status pulses held on clk
  // --------------------------------------------------------------------------

  // A status pulse lasts one clk cycle and clk_axi sees only every second clk
  // edge. Each pulse is therefore held in a clk register until the clk edge
  // that is also a clk_axi edge (axi_phase is 1 in the cycle before it), and
  // cleared there, so every pulse is seen by exactly one clk_axi edge.
  logic done_held;
  logic aborted_held;
  logic restart_held;

  always_ff @(posedge clk)
    if (rst) done_held <= 1'b0;
    else     done_held <= frame_finished | (done_held & ~axi_phase);

  always_ff @(posedge clk)
    if (rst) aborted_held <= 1'b0;
    else     aborted_held <= frame_aborted | (aborted_held & ~axi_phase);

  always_ff @(posedge clk)
    if (rst) restart_held <= 1'b0;
    else     restart_held <= frame_restarted | (restart_held & ~axi_phase);

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        write_ready;
  logic        write_take;
  logic        write_pending;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  // Ready for one cycle once address and data are both present
  always_ff @(posedge clk_axi)
    if (rst_axi) write_ready <= 1'b0;
    else         write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_pending & ~s_axi_bvalid;

  assign write_take = write_ready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge clk_axi)
    if (rst_axi) write_addr <= '0;
    else if (write_take) write_addr <= s_axi_awaddr;

  always_ff @(posedge clk_axi)
    if (rst_axi) write_data <= '0;
    else if (write_take) write_data <= s_axi_wdata;

  always_ff @(posedge clk_axi)
    if (rst_axi) write_strobe <= '0;
    else if (write_take) write_strobe <= s_axi_wstrb;

  // Applied at the edge after the handshake
  always_ff @(posedge clk_axi)
    if (rst_axi) write_pending <= 1'b0;
    else         write_pending <= write_take;

  // Response
  always_ff @(posedge clk_axi)
    if (rst_axi)            s_axi_bvalid <= 1'b0;
    else if (write_pending) s_axi_bvalid <= 1'b1;
    else if (s_axi_bready)  s_axi_bvalid <= 1'b0;

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_bresp   = 2'b00;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic        control_load;
  logic        status_clear;
  logic [15:0] image_byte_load;

  assign control_load = write_pending & (write_addr == 12'h004) & write_strobe[0];
  assign status_clear = write_pending & (write_addr == 12'h008) & write_strobe[1];

  always_comb
    for (int b = 0; b < 16; b++)
      image_byte_load[b] = write_pending & (write_addr == 12'(16 + 4 * (b / 4))) & write_strobe[b % 4];

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_axi)
    if (rst_axi)           iterations <= 2'd3;
    else if (control_load) iterations <= write_data[1:0];

  always_ff @(posedge clk_axi)
    for (int b = 0; b < 16; b++)
      if (rst_axi)                 image_init[b / 4][8 * (b % 4) +: 8] <= '0;
      else if (image_byte_load[b]) image_init[b / 4][8 * (b % 4) +: 8] <= write_data[8 * (b % 4) +: 8];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic        done_bit;
  logic        aborted_bit;
  logic        restart_bit;
  logic [15:0] frames;
  logic        done_next;
  logic        aborted_next;
  logic        restart_next;
  logic [15:0] frames_next;

  // A held event sets its bit over a clear in the same cycle
  assign done_next    = done_held    | (done_bit    & ~(status_clear & write_data[8]));
  assign aborted_next = aborted_held | (aborted_bit & ~(status_clear & write_data[9]));
  assign restart_next = restart_held | (restart_bit & ~(status_clear & write_data[10]));
  assign frames_next  = frames + 16'(done_held);

  always_ff @(posedge clk_axi)
    if (rst_axi) done_bit <= 1'b0;
    else         done_bit <= done_next;

  always_ff @(posedge clk_axi)
    if (rst_axi) aborted_bit <= 1'b0;
    else         aborted_bit <= aborted_next;

  always_ff @(posedge clk_axi)
    if (rst_axi) restart_bit <= 1'b0;
    else         restart_bit <= restart_next;

  always_ff @(posedge clk_axi)
    if (rst_axi)        frames <= '0;
    else if (done_held) frames <= frames_next;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        read_ready;
  logic        read_take;
  logic        read_pending;
  logic [11:0] read_addr;
  logic [31:0] read_value;
  logic [31:0] status_value;

  always_ff @(posedge clk_axi)
    if (rst_axi) read_ready <= 1'b0;
    else         read_ready <= s_axi_arvalid & ~read_ready & ~read_pending & ~s_axi_rvalid;

  assign read_take = read_ready & s_axi_arvalid;

  always_ff @(posedge clk_axi)
    if (rst_axi) read_addr <= '0;
    else if (read_take) read_addr <= s_axi_araddr;

  always_ff @(posedge clk_axi)
    if (rst_axi) read_pending <= 1'b0;
    else         read_pending <= read_take;

  // BUSY falls in the clk cycle of the end or abort pulse, and the sticky bit
  // rises up to three clk cycles later. BUSY reads 1 while the event is on
  // its way, so that it falls together with the rise of DONE or ABORTED.
  logic busy_bit;

  assign busy_bit     = busy | frame_finished | done_held | frame_aborted | aborted_held;
  assign status_value = {frames, 5'd0, restart_bit, aborted_bit, done_bit, 7'd0, busy_bit};

  // Read multiplexer
  // The clk-domain state reaches the read data register in one clk period,
  // so the data is selected by an AND-OR tree rather than a priority chain.
  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{read_addr == 12'h000}} & ID_VALUE);
    read_value = read_value | ({32{read_addr == 12'h004}} & {30'd0, iterations});
    read_value = read_value | ({32{read_addr == 12'h008}} & status_value);
    for (int a = 0; a < 4; a++) begin
      read_value = read_value | ({32{read_addr == 12'(16 + 4 * a)}} & image_init[a]);
      read_value = read_value | ({32{read_addr == 12'(32 + 4 * a)}} & beta_state[a]);
    end
    for (int u = 0; u < 4; u++) begin
      for (int s = 0; s < 4; s++)
        read_value = read_value | ({32{read_addr == 12'(64 + 32 * u + 4 * s)}} & {8'd0, cpe_state[u][s]});
      read_value = read_value | ({32{read_addr == 12'(80 + 32 * u)}} & {8'd0, slope_state[u]});
    end
  end

  always_ff @(posedge clk_axi)
    if (rst_axi)           s_axi_rdata <= '0;
    else if (read_pending) s_axi_rdata <= read_value;

  always_ff @(posedge clk_axi)
    if (rst_axi)           s_axi_rvalid <= 1'b0;
    else if (read_pending) s_axi_rvalid <= 1'b1;
    else if (s_axi_rready) s_axi_rvalid <= 1'b0;

  assign s_axi_arready = read_ready;
  assign s_axi_rresp   = 2'b00;

endmodule
