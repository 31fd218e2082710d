// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam real PERIOD_NS = 10.0;

  // ring_clk rises 2 ns after clk, and falls 2 ns after it too. The shift
  // loop waits for each falling edge in turn, so it sees both clocks at the
  // same count of edges.
  localparam real RING_DELAY_NS = 2.0;

  // The walking one enters at this edge, after a few zeros.
  localparam int ONE_EDGE = 8;

  // The order is checked after each of the last shifts. A swapped pair
  // escapes one check with a chance of one half.
  localparam int SNAPSHOTS = 8;

  // Ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [255:0] rec_data = '0;
  logic         rec_first = 1'b0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [255:0] src_data = '0;
  logic         src_first = 1'b0;
  logic         pv_valid = 1'b0;
  logic         pv_ready;
  logic [63:0]  pv_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [95:0]  res_data;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_load = 1'b0;
  logic         ring_out;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ibc_search dut (.*);

  // Chain lengths, parities and the order check, from the chain listing
  `include "scan_chains.svh"

  // Clocks
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_DELAY_NS);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Patterns and results
  bit pattern [CHAINS][$];
  int steps;
  int shifted;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int one_seen [CHAINS];
  int order_errors [CHAINS];
  int order_checked [CHAINS];

  // Make a walking one in zeros, then random bits
  function automatic void make_pattern(int chain);
    pattern[chain] = {};
    for (int j = 0; j < steps; j++) begin
      if (j < CHAIN_LENGTH[chain] + 2 * ONE_EDGE) pattern[chain].push_back(j == ONE_EDGE);
      else pattern[chain].push_back(1'($urandom));
    end
  endfunction

  // Compare a scan output with the bit shifted in a chain length before
  function automatic void check_output(int chain, logic value);
    int edge_number = shifted - 1;
    int length = CHAIN_LENGTH[chain];
    logic expected;
    if (edge_number >= ONE_EDGE && one_seen[chain] < 0 && value === ~CHAIN_INVERTS[chain])
      one_seen[chain] = edge_number - ONE_EDGE + 1;
    if (edge_number < length - 1) return;
    expected = pattern[chain][edge_number - length + 1] ^ CHAIN_INVERTS[chain];
    compared[chain]++;
    if (value !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3)
        $display("scan_shift: chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_number, value,
                 expected);
    end
  endfunction

  // Compare one flip-flop with the bit shifted in its position before
  function automatic void check_flop(int chain, int index, string name, logic value);
    logic expected = pattern[chain][shifted - 1 - index] ^ 1'(index + 1);
    order_checked[chain]++;
    if (value !== expected) begin
      order_errors[chain]++;
      if (order_errors[chain] <= 3)
        $display("scan_shift: chain %0d, position %0d (%s) holds %b after edge %0d, expected %b", chain, index,
                 name, value, shifted - 1, expected);
    end
  endfunction

  initial begin
    automatic int failed = 0;

    // Size every pattern to three times the longest chain and a margin, so
    // that a full chain of random bits also comes out
    steps = 0;
    for (int k = 0; k < CHAINS; k++) if (3 * CHAIN_LENGTH[k] > steps) steps = 3 * CHAIN_LENGTH[k];
    steps += 4 * ONE_EDGE + SNAPSHOTS;
    for (int k = 0; k < CHAINS; k++) begin
      one_seen[k] = -1;
      make_pattern(k);
      scan_in[k] = pattern[k][0];
      $display("scan_shift: chain %0d, length %0d, inverts %0d", k, CHAIN_LENGTH[k], CHAIN_INVERTS[k]);
    end
    $display("scan_shift: %0d shift edges on both clocks", steps);

    // Shift, check the outputs and feed the next bits
    for (shifted = 1; shifted <= steps; shifted++) begin
      @(negedge clk);
      for (int k = 0; k < RING_CHAIN; k++) begin
        check_output(k, scan_out[k]);
        if (shifted < steps) scan_in[k] = pattern[k][shifted];
      end
      @(negedge ring_clk);
      check_output(RING_CHAIN, scan_out[RING_CHAIN]);
      if (shifted < steps) scan_in[RING_CHAIN] = pattern[RING_CHAIN][shifted];

      // Check where each bit stands after the last shifts
      if (shifted > steps - SNAPSHOTS) check_order();
      if (shifted % 1000 == 0) $display("scan_shift: %0d edges at %0t ps", shifted, $time);
    end

    // Report each chain
    for (int k = 0; k < CHAINS; k++) begin
      automatic bit good = mismatches[k] == 0 && order_errors[k] == 0 && compared[k] > CHAIN_LENGTH[k]
                 && order_checked[k] == SNAPSHOTS * CHAIN_LENGTH[k] && one_seen[k] == CHAIN_LENGTH[k];
      $display("scan_shift: chain %0d %s, length %0d, one out after %0d, outputs wrong %0d of %0d, flip-flops wrong %0d of %0d",
               k, good ? "passed" : "FAILED", CHAIN_LENGTH[k], one_seen[k], mismatches[k], compared[k],
               order_errors[k], order_checked[k]);
      if (!good) failed++;
    end

    if (failed) begin
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
