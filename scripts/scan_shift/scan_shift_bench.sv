module scan_shift_bench;

  `include "scan_chains.svh"

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode: one tester clock on all three clock ports
  docdec dut (
    .core_clk   (clock),
    .fab_clk    (clock),
    .ring_clk   (clock),
    .core_rst_n (1'b1),
    .fab_rst_n  (1'b1),
    .ring_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clock = ~clock;

  logic [31:0] pattern [CHAINS];
  logic        sent [CHAINS][CYCLES];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          failed;

  // Inputs change and outputs are sampled at the falling edge, half a cycle
  // away from the flops. A bit driven at falling edge n leaves the chain at
  // falling edge n + LENGTH, inverted once for each flop.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'hACE1_2468 ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        sent[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("chain %2d: %5d flops, %5d bits compared, %5d mismatches",
                 chain, LENGTH[chain], compared[chain], mismatches[chain]);
      else
        $display("chain %2d: %5d flops, %5d bits compared, %5d mismatches, the first at cycle %0d",
                 chain, LENGTH[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] < LENGTH[chain])
        failed++;
    end
    if (failed != 0)
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $display("scan shift: PASS, %0d chains over %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
