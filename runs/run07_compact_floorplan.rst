Run 07: floorplan of the compact outline
========================================

The compact outline (254.88 um die, 246.24 um core) was judged at global
route on the netlist of the updated kit, 62,650 cells, each trial in a
side folder from the same synthesis. The hash table and the source
buffer no longer fit one above the other, so every trial has the hash
table alone in the west column and the source buffer leading the north
row (Plan of ibc_search, section Compact outline). Overflow is the count
of gcell edges over the global router's capacity after the last
incremental route, setup the worst slack at the slow corner at global
route, and hold the worst slack after the clock tree.

===== ============================================ ======== ========= =========
Trial Change                                       Overflow Setup     Hold
===== ============================================ ======== ========= =========
T1    gap 7.82, channels 25.92, corridor 12 um     16       +62.2 ps  +5.2 ps
T2    T1, placement density 0.45                   16       +62.2 ps  +5.2 ps
T3    gap 4.32, channels 27.67, corridor 8 um      6        +59.8 ps  +6.2 ps
T4    T3, M6 straps over the macros every 21.6 um  6        +99.6 ps  +8.1 ps
T5    T3, M6 straps over the macros every 16.2 um  8        +75.5 ps  +6.1 ps
T6    T3, M6 reserve over the macros set at the    6        +59.8 ps  +6.2 ps
      floorplan
T7    T3, corridor 12 um                           10       +82.8 ps  +4.8 ps
T8    T3, corridor 4 um                            15       +64.2 ps  +6.0 ps
T9    T3, no corridor                              6        +81.1 ps  +5.2 ps
T10   T3, 300 congestion iterations                6        +59.8 ps  +6.2 ps
T11   T7, 300 congestion iterations                10       +82.8 ps  +4.8 ps
T12   T3, read registers held in their channels    83       +70.0 ps  +3.0 ps
T13   T3, M6 reserve cut by 5% over the macros     1,058    +78.4 ps  +6.2 ps
T14   T3, 10% of M6 in reserve, not 15%            0        +72.2 ps  +5.9 ps
T15   gap 7.82, channels 25.92, corridor 8 um      18       +68.2 ps  +5.9 ps
===== ============================================ ======== ========= =========

In T1 the overflow sat at the top of the band under banks 1 and 2, where
the read buses of both channels run to the alignment unit, and over
bank 0 beside its pin edge. T2 changed nothing, since the placer raised
any density under 0.52 to that (GPL-0302). Wider channels and a
narrower corridor (T3) cleared the band. The six edges left lay in the
last gcell inside the source buffer, bank 0 and bank 2 beside their pin
edges, one track over a capacity of 6 or 7, and all of them on M6, the
only horizontal layer across a macro:

::

    capacity:7 usage:8  bbox = (94.6200, 180.1200) - (95.1900, 180.6900)    bank 0
    capacity:6 usage:7  bbox = (188.1000, 186.3900) - (188.6700, 186.9600)  bank 2
    capacity:7 usage:8  bbox = (31.3500, 192.0900) - (31.9200, 192.6600)    source buffer

Their nets were read bits of the bank itself and write bits on their
way east from the writer at the west end of the band. Fewer M6 straps
over the macros (T4, T5) left the capacity of those edges as it was
(the higher setup of T4 is a placement draw, as Run 08 shows), and
the corridor's width (T7 to T9) and more iterations (T10, which settled
at 9 before repair) moved the count without clearing it. Holding the
read registers in the channels (T12) sent all the read buses through
the band and overflowed its middle. A region adjustment over the macros
(T13) cut the capacity far more than asked, and the same set in the
floorplan's routing script (T6) had no effect, since it ran before the
macros were placed. Keeping 10% of M6 in reserve rather than
15% (T14) cleared all edges, with every other layer at 15%. M6 carries
no cell pin, so its reserve serves only the vias from M5 and M7.

The layout was then built with the T14 settings through detailed
routing, which the route gate started at overflow 0, setup +72.3 ps and
hold +6.1 ps.
