// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shifts a pattern through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS   = 8;
  localparam int PATTERN_BITS = 512;
  localparam int MAX_LENGTH   = 4096;

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  int  chains;
  int  length [MAX_CHAINS];
  int  invert [MAX_CHAINS];
  int  longest;
  real period_ns;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "no chain count given (+chains=N)");
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]))
        $fatal(1, "chain %0d has no length or polarity", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 5.0;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Shift mode, with every other input held low
  yushan_est dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axi_aresetn (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sample_valid  (1'b0),
    .sample_first  (1'b0),
    .sample_data   (128'd0),
    .frame_valid   (1'b0),
    .frame_users   (3'd0),
    .frame_abort   (1'b0),
    .est_ready     (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rready  (1'b0)
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Bit k enters a chain at rising edge k. A chain of n flip-flops shows it
  // at scan_out after edge k + n - 1, so it is sampled in the low phase that
  // ends at edge k + n.
  bit pattern [MAX_CHAINS][PATTERN_BITS];
  int errors  [MAX_CHAINS];
  int checked [MAX_CHAINS];
  int failed;

  initial begin
    #1;
    for (int chain = 0; chain < chains; chain++)
      for (int k = 0; k < PATTERN_BITS; k++)
        pattern[chain][k] = 1'($urandom);

    for (int cycle = 0; cycle <= longest + PATTERN_BITS; cycle++) begin
      #(period_ns / 4.0);
      for (int chain = 0; chain < chains; chain++) begin
        int  k;
        bit  expected;
        k = cycle - length[chain];
        if (k >= 0 && k < PATTERN_BITS) begin
          expected = pattern[chain][k] ^ 1'(invert[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d: bit %0d read %b, expected %b", chain, k, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      end
      #(period_ns / 4.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      $display("chain %0d: %0d flip-flops, %s output, %0d bits checked, %0d mismatches",
               chain, length[chain], invert[chain] ? "inverted" : "true", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        $error("chain %0d fails", chain);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
