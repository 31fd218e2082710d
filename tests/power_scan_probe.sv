// Clock gate probe with scan_en high

`timescale 1ns / 1ps

package power_scan_tally;
  int gates = 0;
  int gates_checked = 0;
  int gates_opened = 0;
  longint edge_checks = 0;
  int errors = 0;
endpackage

// Checks one gate at every core edge with the design's scan_en high
// The design's port is taken instead of the gate's own test enable, so that
// a gate whose test enable is not scan_en fails too.
module power_gate_scan_check (
  input logic clk,
  input logic enable,
  input logic gclk
);

  bit armed = 1'b0;
  bit enabled = 1'b0;
  bit took = 1'b0;
  longint checked = 0;
  longint opened = 0;

  initial power_scan_tally::gates++;

  always @(posedge gclk) begin
    if (gclk === 1'b1) took = 1'b1;
  end

  // The latch takes its enables in the low half of the clock.
  always @(negedge clk) begin
    if (armed) begin
      checked++;
      power_scan_tally::edge_checks++;
      if (checked == 1) power_scan_tally::gates_checked++;
      if (!took) begin
        power_scan_tally::errors++;
        if (power_scan_tally::errors <= 20)
          $display("power_scan: %0.1f ns, %m took no edge at a core edge with scan_en high", $realtime);
      end
      if (!enabled) begin
        opened++;
        if (opened == 1) power_scan_tally::gates_opened++;
      end
    end
    took = 1'b0;
    armed = (ibc_search_tb.dut.scan_en === 1'b1);
    enabled = (enable === 1'b1);
  end

endmodule

bind ibc_clock_gate power_gate_scan_check u_scan_check (.*);

module power_scan_probe;

  localparam int MACROS = 10;

  // Gates of the level: eight banks and their eight read registers, the
  // source buffer's nineteen, the hash unit's three, the scheduler's
  // nineteen, the result unit's ten, the strip's and the writer's, and five
  // in each lane.
`ifdef IBC_LANES
  localparam int LANES = `IBC_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int GATES = 69 + 5 * LANES;

  string names [MACROS] = '{"window_bank0", "window_bank1", "window_bank2", "window_bank3",
                            "window_bank4", "window_bank5", "window_bank6", "window_bank7",
                            "source_buffer", "hash_table"};

  wire [MACROS-1:0] macro_clk;

  for (genvar b = 0; b < 8; b++) begin : g_window
    assign macro_clk[b] = ibc_search_tb.dut.u_window.g_bank[b].u_bank.u_macro.clk;
  end
  assign macro_clk[8] = ibc_search_tb.dut.u_source.u_sram.u_macro.clk;
  assign macro_clk[9] = ibc_search_tb.dut.u_hash.u_table.u_macro.clk;

  longint edges [MACROS];
  longint previous [MACROS];
  longint missed [MACROS];
  longint scan_cycles = 0;
  longint core_cycles = 0;
  longint min_cycles;
  bit armed = 1'b0;
  int errors = 0;

  for (genvar m = 0; m < MACROS; m++) begin : g_count
    initial begin
      edges[m] = 0;
      missed[m] = 0;
    end

    always @(posedge macro_clk[m]) begin
      if (macro_clk[m] === 1'b1) edges[m]++;
    end
  end

  // Raise scan_en after the core reset and hold it to the end of the run
  // It changes in the high half of the clock, so the first edge that it
  // opens is the next one.
  initial begin
    if (!$value$plusargs("scan_min_cycles=%d", min_cycles)) min_cycles = 5000;
    wait (ibc_search_tb.dut.core_rst_n === 1'b0);
    wait (ibc_search_tb.dut.core_rst_n === 1'b1);
    @(posedge ibc_search_tb.clk);
    #0.25;
    force ibc_search_tb.scan_en = 1'b1;
    $display("power_scan: scan_en high from %0.1f ns to the end of the run", $realtime);
  end

  // Check that each macro pin took the core edge since the last falling edge
  always @(negedge ibc_search_tb.clk) begin
    core_cycles++;
    if (armed) begin
      scan_cycles++;
      for (int m = 0; m < MACROS; m++)
        if (edges[m] - previous[m] != 1) begin
          missed[m]++;
          errors++;
          if (errors <= 20)
            $display("power_scan: %0.1f ns, %s took %0d edges at a core edge with scan_en high", $realtime, names[m], edges[m] - previous[m]);
        end
    end
    armed = (ibc_search_tb.dut.scan_en === 1'b1);
    previous = edges;
  end

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  final begin
    $display("power_scan: %0d of %0d core cycles with scan_en high", scan_cycles, core_cycles);
    if (scan_cycles < min_cycles) begin
      errors++;
      $display("power_scan: fewer than %0d core cycles with scan_en high", min_cycles);
    end
    for (int m = 0; m < MACROS; m++)
      $display("power_scan: %s missed %0d of %0d core edges", padded(names[m], 14), missed[m], scan_cycles);

    // Each gate takes every core edge, and was opened by scan_en alone
    // at one edge at least
    $display("power_scan: %0d clock gates (%0d expected at %0d lanes), %0d checked, %0d opened with their enable low, %0d edges checked, %0d missed",
             power_scan_tally::gates, GATES, LANES, power_scan_tally::gates_checked, power_scan_tally::gates_opened,
             power_scan_tally::edge_checks, power_scan_tally::errors);
    if (power_scan_tally::gates != GATES) begin
      errors++;
      $display("power_scan: %0d clock gates found, %0d expected", power_scan_tally::gates, GATES);
    end
    if (power_scan_tally::gates_checked != power_scan_tally::gates || power_scan_tally::gates_opened != power_scan_tally::gates) begin
      errors++;
      $display("power_scan: a clock gate was not checked, or never opened with its own enable low");
    end
    if (power_scan_tally::edge_checks != longint'(power_scan_tally::gates) * scan_cycles) begin
      errors++;
      $display("power_scan: %0d gate edges checked, expected %0d", power_scan_tally::edge_checks,
               longint'(power_scan_tally::gates) * scan_cycles);
    end
    errors += power_scan_tally::errors;

    if (ibc_search_tb.errors == 0)
      $display("power_scan: the bench counted no errors with scan_en high");
    else
      $display("power_scan: the bench counted %0d errors with scan_en high, which this run does not check", ibc_search_tb.errors);
    if (errors == 0) $display("POWER SCAN PASS");
    else $display("POWER SCAN FAIL: %0d errors", errors);
  end

endmodule
