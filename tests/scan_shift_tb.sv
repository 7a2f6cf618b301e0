// ============================================================================
// scan_shift_tb.sv    Pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

// SCAN_TOP names the level and SCAN_WIDTH its scan ports. TOP_PORTS adds the
// top's second clock and resets.
`ifndef SCAN_TOP
  `define SCAN_TOP scan_lane
`endif
`ifndef SCAN_WIDTH
  `define SCAN_WIDTH 4
`endif

module scan_shift_tb;

  localparam int      CHAINS = `SCAN_WIDTH;
  localparam realtime PERIOD = 10ns;

  // Bits compared on each chain after its first bit arrives
  int unsigned extra_bits = 256;
  int unsigned seed       = 1;

  logic              clock     = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are left open: with scan_en high every flop takes SI
`ifdef TOP_PORTS
  `SCAN_TOP dut (
    .clk       (clock),
    .hclk      (clock),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_TOP dut (
    .clk        (clock),
    .core_reset (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(PERIOD / 2) clock = !clock;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Every SDFH stage inverts (QN to SI), so after edge k a chain of length L
  // shows the bit driven before edge k - L + 1, inverted when L is odd
  int unsigned lengths    [CHAINS];
  int unsigned compared   [CHAINS];
  int unsigned mismatches [CHAINS];
  bit          pattern    [CHAINS][$];

  initial begin
    automatic int unsigned longest  = 0;
    automatic int unsigned failures = 0;
    string                 key;

    void'($value$plusargs("extra_bits=%d", extra_bits));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, lengths[chain]) || lengths[chain] == 0) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    for (int unsigned edge_count = 1; edge_count <= longest + extra_bits; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = $urandom_range(0, 1);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge clock);
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int unsigned length = lengths[chain];
        if (edge_count >= length && edge_count < length + extra_bits) begin
          automatic logic expected = pattern[chain][edge_count - length] ^ length[0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $error("chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain],
                     edge_count, expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN-SHIFT chain %2d  length %5d  compared %4d  mismatches %4d", chain,
               lengths[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != extra_bits) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS %0d chains", CHAINS);
    end else begin
      $error("SCAN-SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
