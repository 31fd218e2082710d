LP 01: layout trials of the low-power base
==========================================

``ibc_search_lp`` takes the compact's layout settings (``flow/compact.mk``)
and adds its own (``flow/lp.mk``). Six layouts were built in
``build/ibc_search_lp`` from one netlist of 60,360 cells, each from the
stage that its change touched. Slack is the router's, at global route and
after detailed routing with the hold step. The trials that decided
something:

===== =============================================== ========== ========== ============ =========
Trial Change                                          Setup at   Setup,     Hold, after  Gate to
                                                      global     after      routing      pin
                                                      route      routing
===== =============================================== ========== ========== ============ =========
L01   the compact's settings; each macro's gate       +59.4 ps   +69.4 ps   +6.1 ps      4.7 to
      takes the place of the macro buffer                                                76.0 um
L02   the gate at the row end nearest its pin         +63.6 ps   +70.4 ps   +5.2 ps      4.7 to
                                                                                         10.3 um
L03   two-drive macro gates, no port register         +92.4 ps   +110.5 ps  +5.4 ps      as L02
      pulled onto a clock net slower than 50 ps
L04   L03 with the west and east pins at the          +72.7 ps   +98.7 ps   +6.8 ps      as L02
      compact's places
L06   L04 with the north and south pins there too,    +61.0 ps   +74.9 ps   +3.2 ps      as L02
      every pin's box as in the compact
===== =============================================== ========== ========== ============ =========

L01. The tree step hangs each macro's own gate where an ungated macro
gets a buffer, at the end of the row at the clock pin's height. The hash
table's pin is in line with the north row, where that row end lies past
bank 0, so the gate went 76 um east, and the table's input hold at the
tree step was -50.9 ps. The own clock report failed on the distance.

L02. The gate goes to the row end nearest the pin, past the 4 um halo
and 4.7 um below it. The hash table's input hold at the tree step rose
to +8.7 ps. Full sign-off of this layout drew 109.84 mW on the workload,
35.61 mW outside the macros, with +79.4 ps of setup at SS and +6.1 ps of
hold at FF, but failed two checks:

    fail slew/func/TT: 154.91 ps (at most 60), u_result.res_data[9]$_DFF_P_/CLK; 115 of 18707 pins over
    fail slew/func/SS: 1 pins over; worst u_hash.u_table_gate.u_cell/GCLK 0.333 ns (at most 0.32)

The tree step had pulled 127 port registers up the tree, and the nets
that took the result registers gave 115 clock pins edges over 60 ps at
TT. The hash table's ICGx1 drives its 25 fF clock pin through a net
that climbs to M7.

L03. The grade's bound on the pull (no net slower than 50 ps at SS)
and the two-drive gate for the macros. No register was pulled, and
setup rose to +110.5 ps.

L04 and L06. Placed on its own, the low-power netlist put the 98 result
pins 15 um north of the compact's. ``flow/compact_pins.tcl``, written
from the compact's final DEF by ``scripts/pin_places.py``, now sets every
pin's box and status: the west and east pins before the first placement,
the north and south pins again after the pin placer (L05, the same hook
after the pin placer's own save, changed nothing, since the pin
placement stage writes its database before that hook). All 707 pins
equal the compact's. The result stage now lies farther from its pins,
and setup after routing fell to +74.9 ps, still more than twice the
30 ps goal.

Worst path of each class of L06 at SS after routing (``make
lp-path-classes PATHS_STAGE=6_final``):

============== ======== ===================================================
Class          Slack    Path
============== ======== ===================================================
adder tree     +74.6 ps ``g_lane[1].u_lane.difference_q[385]`` to
                        ``row_sum_q[75]``
hash sums      +108.8   ``u_hash.feed_select_q[10]`` to ``partial_q[34]``
alignment      +141.5   ``u_align.rows8_select_q[17]`` to ``strip[345]``
rate           +141.9   ``g_lane[2].u_lane.first7_q[2]`` to ``cost16[15]``
ports          +153.3   ``u_source.lane_source[217]`` to ``scan_out[5]``
SRAM access    +180.4   ``u_candgen.group_taken_q[0]`` to
                        ``u_window.bank_addr_q[3]``
compare        +202.4   ``u_result.best_dx_q[70]`` to ``best_dx_q[73]``
============== ======== ===================================================

The worst hold paths at FF are an SRAM access (+3.3 ps, a bank address
register into bank 7), a scan input into the ring (+6.0 ps) and the
adder tree (+6.5 ps). Against the compact (adder tree +101.3, rate
+102.6, ports +109.1, hash sums +131.4 ps) the adder tree lost 26.7 ps
and the rate and ports classes gained 39.3 and 44.2 ps; the paths were
not traced further, since every class keeps more than twice the 30 ps
goal. The path classes above come from a rebuild of the level at commit
a7d4f69 from an empty build folder, whose clock report, spare count and
SLVT share equal those of the recorded layout.

Not tried: a clock tree with smaller buffers than BUFx12, since both
power goals were met without it.
