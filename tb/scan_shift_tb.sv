module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 10.0;
  localparam int TAIL = 32;
  localparam int SEARCH = 16;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // chain table and DUT, written per level by flow/checks/scan_bench.py
  `include "scan_shift_dut.svh"

  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  // mismatches of a chain taken as LENGTH long with inversion PARITY
  function automatic int mismatches(int chain, int length, bit parity);
    int count = 0;
    for (int cycle = length - 1; cycle < seen[chain].size(); cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ parity))
        count++;
    return count;
  endfunction

  // where a chain does not shift as listed, look for the length and
  // inversion that it does shift with
  function automatic string diagnose(int chain);
    int unknown = 0;
    for (int cycle = 0; cycle < seen[chain].size(); cycle++)
      if ($isunknown(seen[chain][cycle]))
        unknown++;
    for (int length = CHAIN_LENGTH[chain] - SEARCH; length <= CHAIN_LENGTH[chain] + SEARCH; length++) begin
      if (length < 1)
        continue;
      for (int parity = 0; parity < 2; parity++)
        if (mismatches(chain, length, parity) == 0)
          return $sformatf("shifts as %0d flops with parity %0d", length, parity);
    end
    return $sformatf("shifts no pattern within %0d flops of its length, %0d X samples", SEARCH, unknown);
  endfunction

  initial begin
    int cycles;
    int failed;
    int flops;
    int initial_unknown;

    cycles = 2 * longest_chain() + TAIL;
    scan_in = '0;

    // A bit driven before rising edge k leaves a chain of length L after
    // edge k + L - 1. The first L samples are the random start state.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0)
          seen[chain].push_back(scan_out[CHAIN_BIT[chain]]);
        sent[chain].push_back(1'($urandom));
        scan_in[CHAIN_BIT[chain]] = sent[chain][cycle];
      end
    end

    failed = 0;
    flops = 0;
    initial_unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int count;
      for (int cycle = 0; cycle < CHAIN_LENGTH[chain] - 1; cycle++)
        if ($isunknown(seen[chain][cycle]))
          initial_unknown++;
      count = mismatches(chain, CHAIN_LENGTH[chain], CHAIN_PARITY[chain]);
      flops += CHAIN_LENGTH[chain];
      if (count == 0) begin
        $display("SCAN chain scan_in[%0d] %0d flops parity %0d: %0d bits out on time", CHAIN_BIT[chain],
                 CHAIN_LENGTH[chain], CHAIN_PARITY[chain], seen[chain].size() - CHAIN_LENGTH[chain] + 1);
      end else begin
        failed++;
        $display("SCAN chain scan_in[%0d] %0d flops parity %0d: %0d bits wrong, %s", CHAIN_BIT[chain],
                 CHAIN_LENGTH[chain], CHAIN_PARITY[chain], count, diagnose(chain));
      end
    end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", flops);
    $display("FIGURE scan_cycles %0d", cycles);
    $display("FIGURE scan_unknown_start_bits %0d", initial_unknown);
    if (failed == 0) begin
      $display("SCAN PASS %s: %0d chains, %0d flops, %0d shift cycles at %.0f MHz", LEVEL, CHAINS, flops,
               cycles, 1000.0 / PERIOD);
    end else begin
      $display("SCAN FAIL %s: %0d of %0d chains do not shift", LEVEL, failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
