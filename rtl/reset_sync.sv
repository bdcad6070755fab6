// ----------------------------------------------------------------------------
// reset_sync.sv
// Two-flop reset synchronizer, active-high output
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_meta;

  // Both edges of reset_n are taken through two plain flops, so the output
  // acts as a synchronous reset and never changes between clock edges.
  always_ff @(posedge clk)
    reset_meta <= ~reset_n;

  always_ff @(posedge clk)
    reset <= reset_meta;

endmodule
