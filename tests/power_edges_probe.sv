// Macro clock edge probe

`timescale 1ns / 1ps

module power_edges_probe;

  localparam int MACROS = 10;

  string names [MACROS] = '{"window_bank0", "window_bank1", "window_bank2", "window_bank3",
                            "window_bank4", "window_bank5", "window_bank6", "window_bank7",
                            "source_buffer", "hash_table"};

  longint edges [MACROS];
  longint core_cycles = 0;

  // Count the core clock
  always @(posedge ibc_search_tb.clk) core_cycles++;

  // Count rising edges at each macro clock pin
  // An edge counts only when the pin reaches 1, so that the unknown enable
  // of a clock gate before reset adds no edge.
  wire [MACROS-1:0] macro_clk;

  for (genvar b = 0; b < 8; b++) begin : g_window
    assign macro_clk[b] = ibc_search_tb.dut.u_window.g_bank[b].u_bank.u_macro.clk;
  end
  assign macro_clk[8] = ibc_search_tb.dut.u_source.u_sram.u_macro.clk;
  assign macro_clk[9] = ibc_search_tb.dut.u_hash.u_table.u_macro.clk;

  for (genvar m = 0; m < MACROS; m++) begin : g_count
    initial edges[m] = 0;

    always @(posedge macro_clk[m]) begin
      if (macro_clk[m] === 1'b1) edges[m]++;
    end
  end

  // Read the estimates
  real estimate [MACROS];
  real tolerance [MACROS];
  bit listed [MACROS];
  int table_errors = 0;
  string table_file;

  initial begin
    int fd;
    int line_number;
    int count;
    string line;

    if (!$value$plusargs("edges_estimate=%s", table_file)) begin
      $display("power_edges: no +edges_estimate=FILE given");
      table_errors++;
    end else begin
      line_number = 0;
      fd = $fopen(table_file, "r");
      if (fd == 0) begin
        $display("power_edges: cannot open %s", table_file);
        table_errors++;
      end else begin
        while ($fgets(line, fd)) begin
          string name;
          string rest;
          real value;
          real percent;
          int fields;
          int found;

          line_number++;
          if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
          fields = $sscanf(line, "%s", name);
          if (fields < 1 || name.substr(0, 0) == "#") continue;

          fields = $sscanf(line, "%s %f %f %s", name, value, percent, rest);
          found = -1;
          for (int m = 0; m < MACROS; m++)
            if (names[m] == name) found = m;
          if (fields != 3 || found < 0 || value <= 0.0 || percent <= 0.0) begin
            $display("power_edges: %s line %0d not understood: %s", table_file, line_number, line);
            table_errors++;
          end else if (listed[found]) begin
            $display("power_edges: %s line %0d lists %s again", table_file, line_number, name);
            table_errors++;
          end else begin
            estimate[found] = value;
            tolerance[found] = percent;
            listed[found] = 1'b1;
          end
        end
        $fclose(fd);
        for (int m = 0; m < MACROS; m++)
          if (!listed[m]) begin
            $display("power_edges: %s has no estimate for %s", table_file, names[m]);
            table_errors++;
          end
      end
    end
    count = 0;
    foreach (listed[m]) count += listed[m];
    $display("power_edges: %0d estimates read from %s, %0d table errors", count, table_file, table_errors);
  end

  // Compare at the end of the run
  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  final begin
    int failures;

    failures = table_errors;
    $display("power_edges: %0d core cycles", core_cycles);
    if (core_cycles == 0) begin
      $display("power_edges: the core clock never ran");
      failures++;
    end
    if (ibc_search_tb.errors != 0) begin
      $display("power_edges: the bench counted %0d errors", ibc_search_tb.errors);
      failures++;
    end
    $display("power_edges: %s %10s %12s %12s %10s", padded("macro", 14), "edges", "per 1000", "estimate", "deviation");
    for (int m = 0; m < MACROS; m++) begin
      real measured;
      real deviation;
      bit pass;

      measured = (core_cycles > 0) ? 1000.0 * real'(edges[m]) / real'(core_cycles) : 0.0;
      if (listed[m]) begin
        deviation = 100.0 * (measured - estimate[m]) / estimate[m];
        pass = (deviation <= tolerance[m]) && (deviation >= -tolerance[m]) && core_cycles > 0;
        $display("power_edges: %s %10d %12.1f %12.1f %9s%% %s (tolerance %0.1f%%)", padded(names[m], 14), edges[m],
                 measured, estimate[m], $sformatf("%s%0.1f", deviation >= 0.0 ? "+" : "", deviation),
                 pass ? "PASS" : "FAIL", tolerance[m]);
      end else begin
        pass = 1'b0;
        $display("power_edges: %s %10d %12.1f %12s %10s FAIL (no estimate)", padded(names[m], 14), edges[m], measured, "-", "-");
      end
      if (!pass) failures++;
    end
    if (failures == 0) $display("POWER EDGES PASS");
    else $display("POWER EDGES FAIL: %0d errors", failures);
  end

endmodule
