Base 01: spare cells and held port registers in the compact and the grade
=========================================================================

Both product bases were laid out again with the port registers of the
data buses placed beside their pins before global placement, and with
spare clusters inserted after it (Plan of ibc_search, sections I/O
budgets and Spare cells). The netlists are the same as in release 1.2
(62,640 cells in the compact, 62,203 in the grade). Three trials set
the flow. The figures of B01 and B02 are the router's, at global route
and in its final report; those of the signed-off layouts are the
sign-off command's (``runs/signoff_excerpt_compact.txt``,
``runs/signoff_excerpt_fast.txt``).

===== ============================== ============================ ============================
Trial Change                         Compact                      Grade
===== ============================== ============================ ============================
B01   port registers held, spares    global route: overflow 1     routed, then the final
      at a 25% control share to      (M4, at 171.6, 157.3 um),    report stopped on
      split a square: 179 and 176    +63.2 ps, not routed         PSM-0069: a VDD pin shape
      clusters, 1.95% of logic area                               at 129.4, 254.8 um alone
B02   supply pins left out of the    global route: overflow 0,    global route: overflow 0,
      hold, split at 40% (169 and    +84.5 ps; sign-off FAIL on   +59.3 ps; sign-off PASS,
      167 clusters, 1.90%)           hold only, -6.1 ps at FF     +66.5 ps SS, +4.1 ps FF
B03   delay cells after detailed     5 delay cells; sign-off      no end under 3 ps, the same
      routing on ends under 3 ps     PASS, +111.6 ps SS,          layout byte for byte
      of hold                        +1.9 ps FF
===== ============================== ============================ ============================

In B01 the port register script set the placement status of every
block pin, the supply pins too, and the pin placer then put a stray VDD
pin shape on the north edge, which the grid check of the final report
found cut off from the grid. B02 leaves supply pins alone. The single
M4 track over at B01 in the compact lay 9 um below bank 2, with a spare
cluster 4 um away; B02 raised the share of control cells at which a
square is split from 25% to 40%, which took the spares from 1.95% to
1.90% of the logic area, and the compact then routed with no overflow.
The split share is a planning choice (Plan of ibc_search, section Spare
cells) and the overflow was a single track, so the link between the two
rests on this one pair of runs.

B02's compact failed sign-off on hold alone:

    fail hold/func/FF: -0.006088 ns (at least 0), g_lane[0].u_lane.sub6_q[0]$_DFF_P_/QN
      to g_lane[2].u_lane.rate16_q[3]$_DFF_P_/SI; 2 of 39545 endpoints miss

The path is a scan hop between two lanes with no gate on it: the
capture clock runs through the lane's clock gate and arrives 33 ps
later. The router saw +4.4 ps at global route and -4.6 ps in its final
report on extracted wires, so the repair before routing could not see
it. B03 adds a step after detailed routing (``flow/hold_fix.tcl``) that
extracts the wires, puts a delay cell (``HB1xp67``) before every end
under 3 ps of hold slack that has at least 100 ps of setup slack, and
routes the touched nets again:

    hold_fix: g_lane[2].u_lane.rate16_q[3]$_DFF_P_/SI, hold -4.6 ps, setup 840.6 ps
    hold_fix: u_candgen.record_hit_vector_q[174]$_DFFE_PP_/SI, hold -1.7 ps, setup 412.0 ps
    hold_fix: 5 delay cells on 10 nets, worst hold slack 3.3 ps, worst setup slack 101.3 ps

All five ends were scan inputs. In the grade the step found no end under
3 ps (+3.9 ps), and the layout stayed as in B02.

Worst setup path of each class in the signed-off layouts, by the router
with each final SPEF (``make compact-path-classes PATHS_STAGE=6_final``
and the same for ``fast``), which reads a few ps below sign-off:

================== ================ ================
Class              Compact (SS)     Grade (SS)
================== ================ ================
adder tree         +101.3 ps        +60.5 ps
rate               +102.6 ps        +98.5 ps
ports              +109.1 ps        +83.2 ps
hash sums          +131.4 ps        +97.4 ps
alignment          +160.0 ps        +114.3 ps
SRAM access        +167.2 ps        +105.4 ps
compare            +201.9 ps        +131.5 ps
================== ================ ================

Both bases keep more than the 30 ps of setup slack at SS that the
metal-only change may spend (+111.6 ps and +66.5 ps in sign-off). The
own checks passed on both (``make own-checks-compact``, ``make
own-checks-fast``), with these spare and port register figures:

============================== ==================== ====================
Figure                         Compact              Grade
============================== ==================== ====================
clusters, spare cells          169, 2,366           167, 2,338
spare area, share of logic     241.5 um2, 1.90%     238.6 um2, 1.90%
largest distance to a spare    14.0 um              14.6 um
(plan 25 um)
control units (plan 15 um)     11.9 um (u_candgen)  11.7 um (u_candgen)
port registers, largest        src 7.3, rec 31.6,   src 7.3, rec 31.9,
distance to the pin (35 um)    pv 31.5, res 6.4 um  pv 31.0, res 7.1 um
============================== ==================== ====================

Not checked here: the delay cells of the hold step are timed by the
router's extraction, not by sign-off's, and a margin of 3 ps covered
the 1.5 ps by which the two differed on the failing path.
