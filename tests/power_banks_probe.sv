// Bank enable probe of the low-power base
//
// Runs beside the bench. A search read takes eight rows of the 16-row tile,
// starting at the row offset that the alignment unit takes for it, and its
// read must enable exactly the banks of the row quads that hold those rows,
// in both column groups (Plan of ibc_search, section Power). The probe checks
// the enables that the window registers at every granted search read against
// that set, for main and PV reads alike.

`timescale 1ns / 1ps

module power_banks_probe;

  localparam int BANKS = 8;
  localparam int MAX_MESSAGES = 20;

  longint reads [2][2];   // [PV][third quad needed]
  longint checked = 0;
  int errors = 0;
  bit granted = 1'b0;
  bit pv = 1'b0;

  // Banks whose row quad holds one of the eight rows from row offset start
  function automatic logic [BANKS-1:0] needed(logic [3:0] start);
    logic [BANKS-1:0] banks;
    logic [3:0] row;

    banks = '0;
    for (int i = 0; i < 8; i++) begin
      row = start + 4'(i);
      banks[row[3:2]] = 1'b1;
      banks[row[3:2] + 4] = 1'b1;
    end
    return banks;
  endfunction

  // The grant and read kind are sampled before the edge that registers the
  // enables, and the enables and the row offset of stage 1 after it.
  always @(negedge ibc_search_tb.clk) begin
    logic [BANKS-1:0] expected;
    logic [BANKS-1:0] enabled;
    logic [3:0] start;

    if (granted) begin
      start = ibc_search_tb.dut.align_row_offset;
      enabled = ibc_search_tb.dut.u_window.bank_ce_q;
      if ($isunknown(start) || $isunknown(enabled)) begin
        errors++;
        if (errors <= MAX_MESSAGES)
          $display("power_banks: cycle %0t, a search read with an unknown row offset or bank enable", $time);
      end else begin
        expected = needed(start);
        checked++;
        reads[pv][start[1:0] != 2'd0]++;
        if (enabled !== expected) begin
          errors++;
          if (errors <= MAX_MESSAGES)
            $display("power_banks: %0t ns, %s read from row %0d enabled banks %b, its rows need %b",
                     $time, pv ? "PV" : "main", start, enabled, expected);
        end
      end
    end
    granted = (ibc_search_tb.dut.u_window.search_gnt === 1'b1) && (ibc_search_tb.dut.u_window.rst_n === 1'b1);
    pv = (ibc_search_tb.dut.u_window.search_pv === 1'b1);
  end

  final begin
    $display("power_banks: %0d search reads checked: main %0d from a quad start, %0d inside a quad; PV %0d and %0d",
             checked, reads[0][0], reads[0][1], reads[1][0], reads[1][1]);
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 2; t++)
        if (reads[p][t] == 0) begin
          errors++;
          $display("power_banks: no %s read %s a quad", p ? "PV" : "main", t ? "starting inside" : "starting at");
        end
    if (ibc_search_tb.errors != 0) begin
      errors++;
      $display("power_banks: the bench counted %0d errors", ibc_search_tb.errors);
    end
    if (errors == 0) $display("POWER BANKS PASS");
    else $display("POWER BANKS FAIL: %0d errors", errors);
  end

endmodule
