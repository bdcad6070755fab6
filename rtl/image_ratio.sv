// ----------------------------------------------------------------------------
// image_ratio.sv
// Pipelined image ratio by table reciprocal
// ----------------------------------------------------------------------------

module image_ratio
  import yushan_tables_pkg::RECIP;
  import yushan_tables_pkg::RECIP_SLOPE;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             in_valid,
  input  logic [1:0]       in_antenna,
  input  logic             in_part,
  input  logic [3:0][59:0] corr_img,
  input  logic [3:0][29:0] corr_pow,

  output logic             out_valid,
  output logic [1:0]       out_antenna,
  output logic             out_part,
  output logic [15:0]      out_ratio
);

  // One part of one antenna's ratio per input, I (in_part = 0) or Q. The
  // ratio is registered 8 edges after the input is taken. The power is read
  // at the input edge and the correlation 4 edges later, so both sums must
  // hold still in between.
  localparam int STAGES = 9;

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  logic [STAGES-1:0] valid_q;
  logic [2:0]        select_q [STAGES];
  logic [4:0]        zeros_q  [7];

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else if (flush)
      valid_q <= '0;
    else
      valid_q <= {valid_q[STAGES-2:0], in_valid};
  end

  // Antenna and part
  always_ff @(posedge clk) begin
    select_q[0] <= {in_antenna, in_part};
    for (int k = 1; k < STAGES; k++)
      select_q[k] <= select_q[k-1];
  end

  // ==========================================================================
  // Normalize the power
  // ==========================================================================

  function automatic logic [4:0] lead_zeros(input logic [29:0] value);
    logic [4:0] count;
    count = 5'd30;
    for (int b = 0; b < 30; b++) begin
      if (value[b])
        count = 5'(29 - b);
    end
    return count;
  endfunction

  logic [29:0] power;
  logic [29:0] power_q;
  logic        nonzero_q [4];
  logic [15:0] mantissa;
  logic [15:0] mantissa_q;

  assign power = corr_pow[in_antenna];

  // Leading one
  always_ff @(posedge clk) begin
    power_q      <= power;
    zeros_q[0]   <= lead_zeros(power);
    nonzero_q[0] <= power != '0;
    for (int k = 1; k < 7; k++)
      zeros_q[k] <= zeros_q[k-1];
    for (int k = 1; k < 4; k++)
      nonzero_q[k] <= nonzero_q[k-1];
  end

  // Shift it to bit 29, keep the 16 bits below
  assign mantissa = 16'(30'(power_q << zeros_q[0]) >> 13);

  always_ff @(posedge clk) begin
    mantissa_q <= mantissa;
  end

  // ==========================================================================
  // Reciprocal by linear interpolation
  // ==========================================================================

  logic [17:0] base_q [2];
  logic [11:0] slope_q;
  logic [9:0]  fraction_q;
  logic [21:0] drop_q;
  logic        drop_up;
  logic [17:0] recip_q;
  logic [29:0] corr_part_q;

  // Table
  always_ff @(posedge clk) begin
    base_q[0]  <= RECIP[{1'b0, mantissa_q[15:10]}];
    slope_q    <= RECIP_SLOPE[mantissa_q[15:10]];
    fraction_q <= mantissa_q[9:0];
  end

  // Slope times fraction
  always_ff @(posedge clk) begin
    drop_q    <= slope_q * fraction_q;
    base_q[1] <= base_q[0];
  end

  // Round the drop by 10 bits, half to even
  assign drop_up = drop_q[9] & ((drop_q[8:0] != '0) | drop_q[10]);

  always_ff @(posedge clk) begin
    if (nonzero_q[3])
      recip_q <= base_q[1] - 18'(drop_q[21:10]) - 18'(drop_up);
    else
      recip_q <= '0;
    if (select_q[3][0])
      corr_part_q <= corr_img[select_q[3][2:1]][29:0];
    else
      corr_part_q <= corr_img[select_q[3][2:1]][59:30];
  end

  // ==========================================================================
  // Correlation times reciprocal, in two halves of the reciprocal
  // ==========================================================================

  logic signed [9:0]  recip_low;
  logic signed [9:0]  recip_high;
  logic signed [38:0] part_low_q;
  logic signed [38:0] part_high_q;
  logic signed [47:0] product_q;

  assign recip_low  = signed'({1'b0, recip_q[8:0]});
  assign recip_high = signed'({1'b0, recip_q[17:9]});

  // Partial products
  always_ff @(posedge clk) begin
    part_low_q  <= 39'(signed'(corr_part_q) * recip_low);
    part_high_q <= 39'(signed'(corr_part_q) * recip_high);
  end

  // Sum
  always_ff @(posedge clk) begin
    product_q <= (48'(part_high_q) <<< 9) + 48'(part_low_q);
  end

  // ==========================================================================
  // Round by e + 3 bits, half to even, and saturate to 16 bits
  // ==========================================================================

  // The power's leading one sits at e = 29 - zeros, so the product is shifted
  // by e + 2 = 31 - zeros first, which leaves the half bit at bit 0.
  logic [4:0]         shift;
  logic [47:0]        below_mask;
  logic signed [47:0] shifted;
  logic [16:0]        kept_q;
  logic               sticky_q;
  logic               fits_q;
  logic               negative_q;
  logic               round_up;
  logic [15:0]        rounded;

  assign shift      = ~zeros_q[6];
  assign below_mask = ~({48{1'b1}} << shift);
  assign shifted    = product_q >>> shift;

  always_ff @(posedge clk) begin
    kept_q     <= shifted[16:0];
    sticky_q   <= (product_q & below_mask) != '0;
    fits_q     <= (shifted[47:16] == '0) || (shifted[47:16] == '1);
    negative_q <= product_q[47];
  end

  assign round_up = kept_q[0] & (sticky_q | kept_q[1]);
  assign rounded  = kept_q[16:1] + 16'(round_up);

  always_ff @(posedge clk) begin
    if (!fits_q)
      out_ratio <= negative_q ? 16'h8000 : 16'h7fff;
    else if (round_up && kept_q[16:1] == 16'h7fff)
      out_ratio <= 16'h7fff;
    else
      out_ratio <= rounded;
  end

  // Outputs
  assign out_valid   = valid_q[STAGES-1];
  assign out_antenna = select_q[STAGES-1][2:1];
  assign out_part    = select_q[STAGES-1][0];

endmodule
