// ----------------------------------------------------------------------------
// sram_duty.sv
// Enabled-cycle count of every SRAM wrapper
// ----------------------------------------------------------------------------

module sram_duty (
  input logic clk,
  input logic rst_n,
  input logic ce
);

  bit              reset_seen = 1'b0;
  bit              counting   = 1'b0;
  longint unsigned cycles     = 0;
  longint unsigned enabled    = 0;

  // Counts run from the first edge after the block reset is released to
  // the end of the run, later resets included.
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
    else if (rst_n === 1'b1 && reset_seen)
      counting = 1'b1;

    if (counting) begin
      cycles++;
      if (ce === 1'b1)
        enabled++;
    end
  end

  // One line per wrapper, named by this counter's instance path
  final
    $display("SRAM_DUTY %m cycles %0d ce_high %0d", cycles, enabled);

endmodule

bind sram_256x256 sram_duty u_sram_duty (
  .clk   (clk),
  .rst_n (yushan_est.rst_n),
  .ce    (ce)
);
