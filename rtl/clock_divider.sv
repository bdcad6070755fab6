// ----------------------------------------------------------------------------
// clock_divider.sv
// Divide-by-two clock gate for clk_axi
// ----------------------------------------------------------------------------

module clock_divider (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  output logic clk_axi,
  output logic axi_phase
);

  logic phase;
  logic gate_enable;

  // Phase register at the root
  always_ff @(posedge clk)
    if (rst) phase <= 1'b0;
    else     phase <= ~phase;

  // The gate passes every pulse during reset, so the clk_axi domain takes its
  // synchronous reset at the full rate. It divides from the first edge after.
  assign gate_enable = phase | rst;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_mode),
    .gclk    (clk_axi)
  );

  // Boundary copy of the phase, placed on the register tree. Synthesis must
  // keep it apart from the phase register although both hold the same value.
  always_ff @(posedge clk)
    if (rst) axi_phase <= 1'b0;
    else     axi_phase <= ~axi_phase;

endmodule
