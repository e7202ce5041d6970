// Scan shift testbench

`timescale 1ns/1ps

`ifndef SCAN_SHIFT_DUT
`define SCAN_SHIFT_DUT era_slice
`endif

module scan_shift_tb;

  `include "chains.svh"

  parameter real PERIOD_NS = 10.0;
  parameter int MAX_LENGTH = 250;
  parameter int RESET_CYCLES = 8;
  parameter int EXTRA_PATTERN = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int longest;
  int pattern_cycles;
  int total_cycles;
  logic [CHAINS-1:0] history [];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int failed_chains = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Functional inputs are left open, since every flop takes SI while scan_en is high
  `SCAN_SHIFT_DUT u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  function automatic logic expected_bit(int chain, int cycle);
    return history[cycle - LENGTH[chain]][chain] ^ INVERT[chain];
  endfunction

  initial begin
    // Size the pattern from the longest chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end
    pattern_cycles = longest + EXTRA_PATTERN;
    total_cycles = pattern_cycles + longest;
    history = new[total_cycles];
    $display("scan_shift: %0d chains, longest %0d, %0d of %0d scan flops chained",
             CHAINS, longest, CHAINED_FLOPS, SCAN_FLOPS);
    $display("scan_shift: %0d pattern cycles and %0d flush cycles at %0.1f ns",
             pattern_cycles, longest, PERIOD_NS);

    // Reset in functional mode
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    $display("scan_shift: reset done, shifting");

    // Shift the pattern and the flush, comparing each output bit once its chain is full
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end else if (scan_out[chain] !== expected_bit(chain, cycle)) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < pattern_cycles) ? 1'($urandom()) : 1'b0;
      end
      history[cycle] = scan_in;
      if (cycle % 100 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, total_cycles);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = "pass";
      if (LENGTH[chain] == 0) begin
        verdict = "FAIL (no flops traced)";
      end else if (LENGTH[chain] > MAX_LENGTH) begin
        verdict = $sformatf("FAIL (over %0d flops)", MAX_LENGTH);
      end else if (mismatches[chain] > 0 || unknown[chain] > 0) begin
        verdict = $sformatf("FAIL (first at cycle %0d)", first_error[chain]);
      end
      if (verdict != "pass") failed_chains++;
      $display("scan_shift: chain %3d length %3d inverted %0d compared %3d mismatches %3d unknown %3d %s",
               chain, LENGTH[chain], INVERT[chain], compared[chain], mismatches[chain],
               unknown[chain], verdict);
    end

    if (CHAINED_FLOPS != SCAN_FLOPS) begin
      $display("scan_shift: %0d scan flops are on no chain", SCAN_FLOPS - CHAINED_FLOPS);
      failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d flops", CHAINS, CHAINED_FLOPS);
    end else begin
      $display("SCAN-SHIFT FAIL: %0d failures", failed_chains);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
