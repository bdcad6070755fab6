// ----------------------------------------------------------------------------
// complex_multiply.sv
// Pipelined complex multiply with half-even rounding
// ----------------------------------------------------------------------------

module complex_multiply #(
  parameter int WIDTH     = 16,
  parameter int OUT_WIDTH = 16,
  parameter bit CONJUGATE = 1'b1
) (
  input  logic                 clk,

  // Registered operands, I in the upper half
  input  logic [2*WIDTH-1:0]   a,
  input  logic [2*WIDTH-1:0]   b,

  // Product, three edges after the operands
  output logic [OUT_WIDTH-1:0] product_i,
  output logic [OUT_WIDTH-1:0] product_q
);

  // b is split into a signed upper byte and an unsigned lower byte, which
  // keeps each partial product within one stage. Both sums of a stage fit
  // WIDTH + 9 bits, and the whole product 2 WIDTH + 1.
  localparam int PART_WIDTH    = WIDTH + 9;
  localparam int PRODUCT_WIDTH = 2 * WIDTH + 1;
  localparam int SHIFT         = WIDTH - 1;
  localparam int KEPT_WIDTH    = PRODUCT_WIDTH - SHIFT;

  // --------------------------------------------------------------------------
  // First edge: partial products
  // --------------------------------------------------------------------------

  logic signed [WIDTH-1:0] a_i;
  logic signed [WIDTH-1:0] a_q;
  logic signed [WIDTH-9:0] b_i_high;
  logic signed [8:0]       b_i_low;
  logic signed [WIDTH-9:0] b_q_high;
  logic signed [8:0]       b_q_low;

  assign a_i      = a[2*WIDTH-1:WIDTH];
  assign a_q      = a[WIDTH-1:0];
  assign b_i_high = b[2*WIDTH-1:WIDTH+8];
  assign b_i_low  = {1'b0, b[WIDTH+7:WIDTH]};
  assign b_q_high = b[WIDTH-1:8];
  assign b_q_low  = {1'b0, b[7:0]};

  logic signed [PART_WIDTH-1:0] part_i_high;
  logic signed [PART_WIDTH-1:0] part_i_low;
  logic signed [PART_WIDTH-1:0] part_q_high;
  logic signed [PART_WIDTH-1:0] part_q_low;

  if (CONJUGATE) begin : g_conjugate

    // I = aI bI + aQ bQ and Q = aQ bI - aI bQ
    always_ff @(posedge clk) begin
      part_i_high <= PART_WIDTH'(a_i) * PART_WIDTH'(b_i_high) + PART_WIDTH'(a_q) * PART_WIDTH'(b_q_high);
      part_i_low  <= PART_WIDTH'(a_i) * PART_WIDTH'(b_i_low) + PART_WIDTH'(a_q) * PART_WIDTH'(b_q_low);
      part_q_high <= PART_WIDTH'(a_q) * PART_WIDTH'(b_i_high) - PART_WIDTH'(a_i) * PART_WIDTH'(b_q_high);
      part_q_low  <= PART_WIDTH'(a_q) * PART_WIDTH'(b_i_low) - PART_WIDTH'(a_i) * PART_WIDTH'(b_q_low);
    end

  end else begin : g_direct

    // I = aI bI - aQ bQ and Q = aI bQ + aQ bI
    always_ff @(posedge clk) begin
      part_i_high <= PART_WIDTH'(a_i) * PART_WIDTH'(b_i_high) - PART_WIDTH'(a_q) * PART_WIDTH'(b_q_high);
      part_i_low  <= PART_WIDTH'(a_i) * PART_WIDTH'(b_i_low) - PART_WIDTH'(a_q) * PART_WIDTH'(b_q_low);
      part_q_high <= PART_WIDTH'(a_i) * PART_WIDTH'(b_q_high) + PART_WIDTH'(a_q) * PART_WIDTH'(b_i_high);
      part_q_low  <= PART_WIDTH'(a_i) * PART_WIDTH'(b_q_low) + PART_WIDTH'(a_q) * PART_WIDTH'(b_i_low);
    end

  end

  // --------------------------------------------------------------------------
  // Second edge: product sums
  // --------------------------------------------------------------------------

  logic signed [PRODUCT_WIDTH-1:0] sum_i;
  logic signed [PRODUCT_WIDTH-1:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= (PRODUCT_WIDTH'(part_i_high) <<< 8) + PRODUCT_WIDTH'(part_i_low);
    sum_q <= (PRODUCT_WIDTH'(part_q_high) <<< 8) + PRODUCT_WIDTH'(part_q_low);
  end

  // --------------------------------------------------------------------------
  // Third edge: round half to even by WIDTH - 1 bits, saturate to OUT_WIDTH
  // --------------------------------------------------------------------------

  localparam logic signed [KEPT_WIDTH:0] UPPER = (KEPT_WIDTH + 1)'((1 << (OUT_WIDTH - 1)) - 1);
  localparam logic signed [KEPT_WIDTH:0] LOWER = ~UPPER;

  function automatic logic [OUT_WIDTH-1:0] round_half_even(input logic signed [PRODUCT_WIDTH-1:0] value);
    logic signed [KEPT_WIDTH-1:0] kept;
    logic                         round_up;
    logic signed [KEPT_WIDTH:0]   rounded;
    kept     = value[PRODUCT_WIDTH-1:SHIFT];
    round_up = value[SHIFT-1] & ((|value[SHIFT-2:0]) | value[SHIFT]);
    rounded  = (KEPT_WIDTH + 1)'(kept) + (KEPT_WIDTH + 1)'(round_up);
    if (rounded > UPPER)
      return UPPER[OUT_WIDTH-1:0];
    else if (rounded < LOWER)
      return LOWER[OUT_WIDTH-1:0];
    else
      return rounded[OUT_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    product_i <= round_half_even(sum_i);
    product_q <= round_half_even(sum_q);
  end

endmodule
