Run 06: three lanes, new grid and tree step, full sign-off
==========================================================

The RTL frozen at 34e8ac5 (three lanes, run 04, and the status filter of
the ring) synthesizes to 61,027 cells. At the start of placement the
standard cells, the scan swap, the taps and the macros take 39,526 um2,
53.4% of the 272.16 um core, so the outline of the first freeze holds:
a 272.16 um core is the multiple of 2.16 um nearest 53%, and the die
stays 280.80 um square (78,849 um2). The floorplan scripts are
unchanged. The layout takes the M8 and M9 mesh of run 05 and the tree
step that pulls late port registers in after the scan reorder, from
20 ps late.

Global routing ended with no overflow (one gcell edge over its adjusted
capacity, with free tracks) and detailed routing with 0 violations. The
full sign-off of this layout passed every check but ``record``, whose
figures were those of the four-lane run:

::

  PASS  clocks       16 of 16 items passed
        port_skew/func/SS/clk  0.02412 ns (at most 0.05), u_writer.write_data[106]
  PASS  ir           2 of 2 items passed
        drop/VDD  1.276 % (at most 3), 8.93 mV at u_window.g_bank[4].u_bank.u_macro
        drop/VSS  1.3416 % (at most 3), 9.39 mV at clkbuf_macro_3
  FAIL  record       13 of 20 items passed
        fail bench_lanes: 3, recorded as 4 (within 0.08)
  SIGNOFF FAIL ibc_search (not signed off): 28 passed; failed: record

Both items that the sign-off of run 03 left open are closed: port
register skew fell from 53.0 to 24.1 ps at the slow corner, and the VDD
drop from 3.38% to 1.28%. The figures were then recorded with
``--record`` from the checks that give them.

=================== ============ ============ ===================
Figure              Run 03       Run 06       Limit
=================== ============ ============ ===================
lanes               4            3
cells (sign-off)    65,281       61,017       about 50,000 planned
setup slack, SS     +121 ps      +114.6 ps    0, and 30 ps for the ECO
hold slack          +5.8 ps      +1.4 ps      0
port register skew  53.0 ps      24.1 ps      50 ps
VDD drop            3.38%        1.28%        3%
power, workload     131.7 mW     126.9 mW     reported
cell area           13,460 um2   12,545 um2
wire length         1.221 m      1.196 m
=================== ============ ============ ===================

The worst hold path is a scan path at the fast corner
(``u_source.g_store[2].word_q[92]`` into the SI pin of
``u_source.g_store[0].word_q[147]``), 1.4 ps. The worst setup path is in
a SAD lane's adder tree. The own checks passed on this layout: scan
shift through all eight chains, the four-state reset check, the clock
report (port register 24.5 ps from the mean at the slow corner), the
floorplan check and the Vt mix (SLVT 4.88% of 73,409 instances). The
final netlist holds 3,892 instances of banned cells of the kit update,
which the baseline keeps usable and the ECO replaces (ECO 01).
