// ----------------------------------------------------------------------------
// fakeram7_256x256_timed.sv
// SRAM model whose read data expires after one period
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] words [256];
  logic [7:0]   addr_known;
  logic [255:0] read_word;
  logic         read_now;

  always_comb
    for (int b = 0; b < 8; b++)
      addr_known[b] = !$isunknown(addr_in[b]);

  assign read_now = ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in);

  // Expiry delay, from the bench's period argument and default
  real period_ns;
  real expiry_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94117;
    expiry_ns = 1.25 * period_ns;
  end

  // Read data is valid only in the cycle after a read. It turns unknown after
  // a clock edge without a read and after a write, so that no reader can lean
  // on it. A gated macro gets no edge while ce is low and would hold its data,
  // so the data also turns unknown a quarter period after the next clock edge
  // unless another read has come by then. The capture at that next edge still
  // sees it.
  int unsigned reads         = 0;
  int unsigned reads_expired = 0;

  always @(posedge clk) begin
    if (read_now) begin
      read_word <= words[addr_in];
      reads     <= reads + 1;
      fork
        automatic int unsigned read = reads + 1;
        expire(read);
      join_none
    end
    else
      read_word <= 'x;
  end

  task automatic expire(input int unsigned read);
    #(expiry_ns);
    if (reads == read)
      reads_expired = read;
  endtask

  assign rd_out = (reads_expired == reads) ? 'x : read_word;

  // Whole-word write. A write with an unknown address, ce or we spoils every
  // word that the address can match.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
        words[addr_in] <= wd_in;
      else
        for (int w = 0; w < 256; w++)
          if (((8'(w) ^ addr_in) & addr_known) == 8'd0)
            words[w] <= 'x;
    end
  end

endmodule
