// Macro access probe of the low-power base

`timescale 1ns / 1ps

module power_access_probe;

  localparam int MACROS = 10;
  localparam int MAX_MESSAGES = 20;

  string names [MACROS] = '{"window_bank0", "window_bank1", "window_bank2", "window_bank3",
                            "window_bank4", "window_bank5", "window_bank6", "window_bank7",
                            "source_buffer", "hash_table"};

  // Clock pin and enables at each macro's own pins
  wire [MACROS-1:0] macro_clk;
  wire [MACROS-1:0] macro_ce;
  wire [MACROS-1:0] macro_we;

  for (genvar b = 0; b < 8; b++) begin : g_window
    assign macro_clk[b] = ibc_search_tb.dut.u_window.g_bank[b].u_bank.u_macro.clk;
    assign macro_ce[b] = ibc_search_tb.dut.u_window.g_bank[b].u_bank.u_macro.ce_in;
    assign macro_we[b] = ibc_search_tb.dut.u_window.g_bank[b].u_bank.u_macro.we_in;
  end
  assign macro_clk[8] = ibc_search_tb.dut.u_source.u_sram.u_macro.clk;
  assign macro_ce[8] = ibc_search_tb.dut.u_source.u_sram.u_macro.ce_in;
  assign macro_we[8] = ibc_search_tb.dut.u_source.u_sram.u_macro.we_in;
  assign macro_clk[9] = ibc_search_tb.dut.u_hash.u_table.u_macro.clk;
  assign macro_ce[9] = ibc_search_tb.dut.u_hash.u_table.u_macro.ce_in;
  assign macro_we[9] = ibc_search_tb.dut.u_hash.u_table.u_macro.we_in;

  longint edges [MACROS];
  longint reads [MACROS];
  longint writes [MACROS];
  longint idles [MACROS];
  longint core_cycles = 0;
  longint checked_cycles = 0;
  int errors = 0;
  bit started = 1'b0;
  logic [MACROS-1:0] access;
  logic [MACROS-1:0] write;

  // Count rising edges at each macro clock pin
  for (genvar m = 0; m < MACROS; m++) begin : g_count
    initial edges[m] = 0;

    always @(posedge macro_clk[m]) begin
      if (macro_clk[m] === 1'b1) edges[m]++;
    end
  end

  // Check each core cycle against the enables that its edge takes
  // The enables are sampled in the low half of the clock, where the gates'
  // latches take them, and the edges are counted up to the next falling edge.
  longint previous [MACROS];

  always @(negedge ibc_search_tb.clk) begin
    core_cycles++;
    if (started) begin
      checked_cycles++;
      for (int m = 0; m < MACROS; m++) begin
        longint taken;
        taken = edges[m] - previous[m];
        if (access[m]) begin
          if (write[m]) writes[m]++;
          else reads[m]++;
        end else begin
          idles[m]++;
        end
        if (taken != (access[m] ? 1 : 0)) begin
          errors++;
          if (errors <= MAX_MESSAGES)
            $display("power_access: %0.1f ns, %s took %0d clock edges at a core edge %s", $realtime, names[m], taken,
                     access[m] ? (write[m] ? "with a write" : "with a read") : "without an access");
        end
      end
    end

    // Start at the first cycle whose enables are all known, once the
    // synchronized reset has cleared them.
    if (!started && ibc_search_tb.dut.core_rst_n === 1'b0 && !$isunknown({macro_ce, macro_we})) started = 1'b1;
    if (started && $isunknown({macro_ce, macro_we})) begin
      errors++;
      if (errors <= MAX_MESSAGES)
        $display("power_access: %0.1f ns, unknown macro enable (ce %b, we %b)", $realtime, macro_ce, macro_we);
    end
    if (started && ibc_search_tb.dut.scan_en !== 1'b0) begin
      errors++;
      if (errors <= MAX_MESSAGES)
        $display("power_access: %0.1f ns, scan_en is %b, so the gates are not under test", $realtime, ibc_search_tb.dut.scan_en);
    end
    access = macro_ce;
    write = macro_ce & macro_we;
    previous = edges;
  end

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  final begin
    $display("power_access: %0d of %0d core cycles checked", checked_cycles, core_cycles);
    $display("power_access: %s %10s %10s %10s %10s", padded("macro", 14), "reads", "writes", "idle", "edges");
    for (int m = 0; m < MACROS; m++) begin
      $display("power_access: %s %10d %10d %10d %10d", padded(names[m], 14), reads[m], writes[m], idles[m], edges[m]);
      if (reads[m] == 0 || idles[m] == 0) begin
        errors++;
        $display("power_access: %s had no %s", names[m], reads[m] == 0 ? "read" : "idle cycle");
      end
    end
    if (writes[8] == 0 || writes[9] == 0) begin
      errors++;
      $display("power_access: the source buffer or the hash table had no write");
    end
    $display("power_access: %0d source buffer and %0d hash table accesses checked edge by edge",
             reads[8] + writes[8], reads[9] + writes[9]);
    if (ibc_search_tb.errors != 0) begin
      errors++;
      $display("power_access: the bench counted %0d errors", ibc_search_tb.errors);
    end
    if (errors == 0) $display("POWER ACCESS PASS");
    else $display("POWER ACCESS FAIL: %0d errors", errors);
  end

endmodule
