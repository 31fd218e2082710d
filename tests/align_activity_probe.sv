// Alignment activity probe

`timescale 1ns / 1ps

module align_activity_count #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  longint toggles = 0;
  longint known_cycles = 0;
  logic [WIDTH-1:0] last;
  bit started = 1'b0;

  // Count the bits that changed since the last falling edge
  // A bit from or to an unknown value adds nothing, so the reset and the
  // read registers' first words don't count.
  always @(negedge clk) begin
    if (started) toggles += $countones(value ^ last);
    if (!$isunknown(value)) known_cycles++;
    last = value;
    started = 1'b1;
  end

endmodule

module align_activity_probe;

`ifdef IBC_LANES
  localparam int LANES = `IBC_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int STEP_BITS = (LANES == 3) ? 3 : 1;
  localparam int COLUMNS = LANES + 7;
  localparam int STEP_COPIES = (COLUMNS + 2) / 3;

  wire clk = ibc_search_tb.dut.u_align.clk;

  longint core_cycles = 0;
  longint enabled_cycles = 0;
  longint strip_edges = 0;
  longint used_row_toggles = 0;
  longint unused_row_toggles = 0;

  // Count the core clock at the unit, the strip enable and the strip clock
  always @(posedge clk) begin
    if (clk === 1'b1) core_cycles++;
  end

  always @(negedge clk) begin
    if (ibc_search_tb.dut.u_align.enable === 1'b1) enabled_cycles++;
  end

  always @(posedge ibc_search_tb.dut.u_align.strip_clk) begin
    if (ibc_search_tb.dut.u_align.strip_clk === 1'b1) strip_edges++;
  end

  // Inputs
  align_activity_count #(1) u_enable (clk, ibc_search_tb.dut.u_align.enable);
  align_activity_count #(4) u_row_offset (clk, ibc_search_tb.dut.u_align.row_offset);
  align_activity_count #(STEP_BITS + 1) u_column_offset (clk, ibc_search_tb.dut.u_align.column_offset);
  align_activity_count #(1) u_scan_en (clk, ibc_search_tb.dut.u_align.scan_en);
  align_activity_count #(2048) u_read_data (clk, ibc_search_tb.dut.u_align.read_data);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    align_activity_count #(256) u_count (clk, ibc_search_tb.dut.u_align.read_data[256 * b +: 256]);
  end

  // Offset copies of stages 2 and 3
  align_activity_count #(5) u_rows8_early (clk, ibc_search_tb.dut.u_align.rows8_early_q);
  align_activity_count #(4) u_rows4_early (clk, ibc_search_tb.dut.u_align.rows4_early_q);
  align_activity_count #(3) u_rows2_early (clk, ibc_search_tb.dut.u_align.rows2_early_q);
  align_activity_count #(3) u_rows1_early (clk, ibc_search_tb.dut.u_align.rows1_early_q);
  align_activity_count #(3) u_columns8_early (clk, ibc_search_tb.dut.u_align.columns8_early_q);
  align_activity_count #(2 * STEP_BITS) u_columns4_early (clk, ibc_search_tb.dut.u_align.columns4_early_q);
  align_activity_count #(80) u_rows8_select (clk, ibc_search_tb.dut.u_align.rows8_select_q);
  align_activity_count #(64) u_rows4_select (clk, ibc_search_tb.dut.u_align.rows4_select_q);
  align_activity_count #(48) u_rows2_select (clk, ibc_search_tb.dut.u_align.rows2_select_q);
  align_activity_count #(48) u_rows1_select (clk, ibc_search_tb.dut.u_align.rows1_select_q);
  align_activity_count #(40) u_columns8_select (clk, ibc_search_tb.dut.u_align.columns8_select_q);
  align_activity_count #(8 * STEP_BITS * STEP_COPIES) u_columns4_select (clk, ibc_search_tb.dut.u_align.columns4_select_q);

  // Shifter stages
  align_activity_count #(15 * 128) u_rows_by8 (clk, ibc_search_tb.dut.u_align.rows_by8);
  align_activity_count #(11 * 128) u_rows_by4 (clk, ibc_search_tb.dut.u_align.rows_by4);
  align_activity_count #(9 * 128) u_rows_by2 (clk, ibc_search_tb.dut.u_align.rows_by2);
  align_activity_count #(8 * 128) u_rows_by1 (clk, ibc_search_tb.dut.u_align.rows_by1);
  align_activity_count #(8 * 15 * 8) u_columns_by8 (clk, ibc_search_tb.dut.u_align.columns_by8);
  align_activity_count #(8 * COLUMNS * 8) u_columns_step (clk, ibc_search_tb.dut.u_align.columns_step);

  // Output
  align_activity_count #(8 * COLUMNS * 8) u_strip (clk, ibc_search_tb.dut.u_align.strip);

  // Split the read data toggles by the rows that the selects take
  // The row offset in force is the one of the stage 3 selects, so a change
  // of read data counts against the rows that the shifter passes on in the
  // same cycle.
  logic [2047:0] read_data_last;
  bit read_data_started = 1'b0;

  always @(negedge clk) begin
    logic [2047:0] read_data;
    logic [3:0] offset;

    read_data = ibc_search_tb.dut.u_align.read_data;
    offset = {ibc_search_tb.dut.u_align.rows8_select_q[0][0], ibc_search_tb.dut.u_align.rows4_select_q[0][0],
              ibc_search_tb.dut.u_align.rows2_select_q[0][0], ibc_search_tb.dut.u_align.rows1_select_q[0][0]};
    if (read_data_started && !$isunknown(offset)) begin
      for (int p = 0; p < 16; p++) begin
        logic [3:0] row;
        int changed;

        row = 4'(p) - offset;
        changed = 0;
        for (int x = 0; x < 16; x++) begin
          int base;
          base = 256 * (p / 4 + 4 * (x / 8)) + 64 * (p % 4) + 8 * (x % 8);
          changed += $countones(read_data[base +: 8] ^ read_data_last[base +: 8]);
        end
        if (row < 4'd8) used_row_toggles += changed;
        else unused_row_toggles += changed;
      end
    end
    read_data_last = read_data;
    read_data_started = 1'b1;
  end

  // Check the widths against the design's
  int errors = 0;

  initial begin
    if ($bits(ibc_search_tb.dut.u_align.column_offset) != STEP_BITS + 1
        || $bits(ibc_search_tb.dut.u_align.strip) != 8 * COLUMNS * 8
        || $bits(ibc_search_tb.dut.u_align.columns4_select_q) != 8 * STEP_BITS * STEP_COPIES) begin
      $display("align_activity: the alignment unit has a %0d-bit strip and a %0d-bit column offset, the probe is built for %0d lanes",
               $bits(ibc_search_tb.dut.u_align.strip), $bits(ibc_search_tb.dut.u_align.column_offset), LANES);
      errors++;
    end
  end

  // Print a line of the table
  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic void report(string group, string name, int bits, longint toggles, longint known_cycles);
    real per_cycles;
    real per_bit;

    per_cycles = (core_cycles > 0) ? 1000.0 * real'(toggles) / real'(core_cycles) : 0.0;
    per_bit = per_cycles / real'(bits);
    $display("align_activity: %s %s %6d %12d %12.1f %9.2f", padded(group, 8), padded(name, 18), bits, toggles, per_cycles, per_bit);
    if (known_cycles == 0) begin
      $display("align_activity: %s was never known in the run", name);
      errors++;
    end
  endfunction

  final begin
    $display("align_activity: %0d core cycles, strip enable high in %0d, %0d strip clock edges",
             core_cycles, enabled_cycles, strip_edges);
    if (core_cycles == 0) begin
      $display("align_activity: no core cycle was counted at the alignment unit's clock");
      errors++;
    end
    if (ibc_search_tb.errors != 0) begin
      $display("align_activity: the bench counted %0d errors", ibc_search_tb.errors);
      errors++;
    end

    $display("align_activity: %s %s %6s %12s %12s %9s", padded("group", 8), padded("bus", 18), "bits", "toggles",
             "per 1000", "per bit");
    report("input", "enable", 1, u_enable.toggles, u_enable.known_cycles);
    report("input", "row_offset", 4, u_row_offset.toggles, u_row_offset.known_cycles);
    report("input", "column_offset", STEP_BITS + 1, u_column_offset.toggles, u_column_offset.known_cycles);
    report("input", "scan_en", 1, u_scan_en.toggles, u_scan_en.known_cycles);
    report("input", "read_data", 2048, u_read_data.toggles, u_read_data.known_cycles);
    report("input", "read_data[bank0]", 256, g_bank[0].u_count.toggles, g_bank[0].u_count.known_cycles);
    report("input", "read_data[bank1]", 256, g_bank[1].u_count.toggles, g_bank[1].u_count.known_cycles);
    report("input", "read_data[bank2]", 256, g_bank[2].u_count.toggles, g_bank[2].u_count.known_cycles);
    report("input", "read_data[bank3]", 256, g_bank[3].u_count.toggles, g_bank[3].u_count.known_cycles);
    report("input", "read_data[bank4]", 256, g_bank[4].u_count.toggles, g_bank[4].u_count.known_cycles);
    report("input", "read_data[bank5]", 256, g_bank[5].u_count.toggles, g_bank[5].u_count.known_cycles);
    report("input", "read_data[bank6]", 256, g_bank[6].u_count.toggles, g_bank[6].u_count.known_cycles);
    report("input", "read_data[bank7]", 256, g_bank[7].u_count.toggles, g_bank[7].u_count.known_cycles);
    report("input", "read_data[used]", 1024, used_row_toggles, u_read_data.known_cycles);
    report("input", "read_data[unused]", 1024, unused_row_toggles, u_read_data.known_cycles);
    report("register", "rows8_early_q", 5, u_rows8_early.toggles, u_rows8_early.known_cycles);
    report("register", "rows4_early_q", 4, u_rows4_early.toggles, u_rows4_early.known_cycles);
    report("register", "rows2_early_q", 3, u_rows2_early.toggles, u_rows2_early.known_cycles);
    report("register", "rows1_early_q", 3, u_rows1_early.toggles, u_rows1_early.known_cycles);
    report("register", "columns8_early_q", 3, u_columns8_early.toggles, u_columns8_early.known_cycles);
    report("register", "columns4_early_q", 2 * STEP_BITS, u_columns4_early.toggles, u_columns4_early.known_cycles);
    report("register", "rows8_select_q", 80, u_rows8_select.toggles, u_rows8_select.known_cycles);
    report("register", "rows4_select_q", 64, u_rows4_select.toggles, u_rows4_select.known_cycles);
    report("register", "rows2_select_q", 48, u_rows2_select.toggles, u_rows2_select.known_cycles);
    report("register", "rows1_select_q", 48, u_rows1_select.toggles, u_rows1_select.known_cycles);
    report("register", "columns8_select_q", 40, u_columns8_select.toggles, u_columns8_select.known_cycles);
    report("register", "columns4_select_q", 8 * STEP_BITS * STEP_COPIES, u_columns4_select.toggles,
           u_columns4_select.known_cycles);
    report("shifter", "rows_by8", 15 * 128, u_rows_by8.toggles, u_rows_by8.known_cycles);
    report("shifter", "rows_by4", 11 * 128, u_rows_by4.toggles, u_rows_by4.known_cycles);
    report("shifter", "rows_by2", 9 * 128, u_rows_by2.toggles, u_rows_by2.known_cycles);
    report("shifter", "rows_by1", 8 * 128, u_rows_by1.toggles, u_rows_by1.known_cycles);
    report("shifter", "columns_by8", 8 * 15 * 8, u_columns_by8.toggles, u_columns_by8.known_cycles);
    report("shifter", "columns_step", 8 * COLUMNS * 8, u_columns_step.toggles, u_columns_step.known_cycles);
    report("output", "strip", 8 * COLUMNS * 8, u_strip.toggles, u_strip.known_cycles);

    if (errors == 0) $display("ALIGN ACTIVITY PASS");
    else $error("ALIGN ACTIVITY FAIL: %0d errors", errors);
  end

endmodule
