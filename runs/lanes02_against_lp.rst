Lanes 02: the four-lane level against the low-power base
========================================================

The four-lane figures are those of the sign-off of ``ibc_search_lp4``
with ``--record`` on the layout of commit b822777 (trial T04 of Lanes
01, ``runs/signoff_excerpt_lp4.txt``), its power split by
``scripts/power_breakdown.py``, its own checks (``make own-checks-lp4``)
and ``make lp4-path-classes PATHS_STAGE=6_final`` on the same layout.
The low-power base's figures are those of Power 02 and LP 01 (layout of
commit cfd69d2, trial L06, with its sign-off skew from the release 1.4
run). Power is at TT on the bench's workload, in mW.

Candidates
----------

================================================ ============ ============
Figure                                           Low-power    Four lanes
                                                 base
================================================ ============ ============
lanes (sign-off bench)                           3            4
scored candidates a superblock, sign-off bench   22,656       30,208
(the model's count)
scored candidates a superblock, probed bench     22,656       30,208
(the design's lanes)
candidates a lane                                7,552        7,552
distinct vectors a superblock, each counted      19,305.6     27,964.8
once an 8x8 block (mean of superblocks 5 to 9)   (19,216 to   (27,856 to
                                                 19,360)      28,080)
distinct groups in a list of 118                 111.5        109.2
cycles a superblock                              7,818        7,818
PV latency                                       12 cycles    12 cycles
================================================ ============ ============

The sign-off bench cannot bind the lane probe, so its candidate count is
the model's. The probed bench (``make lp4-bench-figures``) counts the
candidates that the design's lanes score and that are valid at the
compare, asserts in every superblock that this count equals the model's,
and fails unless design and model are at four lanes with at least
30,000. The distinct counts come from ``make distinct-vectors``
(commit 140642b), which counts with the model on the workload and holds
its count to the design's lanes. Four lanes score 1.33 times as many
candidates and 1.45 times as many distinct vectors, since the three-lane
groups of a unit share their column 5 (14.8% repeats against 7.4%).
Superblocks 0 to 4 of the workload have no valid reference and score
nothing at either lane count.

Power by class
--------------

=========================== ========= ========== ========= ===========
Class                       Low-power Four lanes Change    Plan's
                            base                           estimate
=========================== ========= ========== ========= ===========
macro fixed estimate        58.000    58.000     0.000
macro clock pins (estimate) 14.039    14.039     0.000
macro, other pins           0.831     0.786      -0.045
macro leakage               1.289     1.289      0.000
**macros**                  74.159    74.114     -0.045      74.16
clock tree                  7.765     8.280      +0.515      8.07
registers                   15.927    17.476     +1.549      17.56
combinational               12.029    14.245     +2.216      13.20
standard cell leakage       0.104     0.111      +0.007      0.10
**standard cells**          35.825    40.111     +4.286      38.93
**total**                   109.984   114.225    +4.241      113.08
total without the macro     122.845   127.086    +4.241      125.95
clock pin saving
=========================== ========= ========== ========= ===========

The goals are 116.0 mW in total and 41.0 mW outside the macros. The
standard cells meet theirs with 0.89 mW to spare. The total meets its
goal only through the estimate on the macro clock pins: without the
12.86 mW that the macro gates save there on the SRAM views' flat clock
energy, the total would be 127.1 mW, 11.1 mW over it. The standard
cells came 1.18 mW over the Plan's estimate, in the combinational class.

Power by unit
-------------

=============================== ========= ========== ======== ==================================
Unit                            Low-power Four lanes Change   Where
                                base
=============================== ========= ========== ======== ==================================
lanes                           8.389     11.440     +3.051   the fourth lane (2.86 mW a lane)
top level (repair, hold, spare, 5.227     6.021      +0.794   combinational +0.79: repair
port buffers)                                                 buffers of the wider fan-outs
clock tree (top)                7.626     8.135      +0.509   buffers of the tree to 796 more
                                                              registers
``u_source``                    7.873     7.915      +0.042   the source block to four lanes
``u_result``                    1.348     1.376      +0.028   four costs at the compare
``u_hash``                      5.225     5.193      -0.032
``u_candgen``                   2.063     2.020      -0.043   one group start in place of three
``u_align``                     4.970     4.903      -0.067   8 strip positions in place of 12
``u_window``                    66.728    66.672     -0.056
other units                     0.535     0.549      +0.014
total                           109.984   114.225    +4.241
=============================== ========= ========== ======== ==================================

The fourth lane costs about what one of three did (8.389 / 3 = 2.80
mW). With its branch of the tree it came to 3.56 mW against the Plan's
3.1 mW, and the Plan left out the top level's repair: the strip and the source
block now reach four lanes, and the buffers that drive them add 0.79 mW.
The alignment and the scheduler are smaller at four lanes and draw a
little less. The 3,757 registers on the ungated clock (3,829 in the
base) spend 5.05 mW, led by the scheduler's carry registers (371,
0.47 mW) and the hash unit's partial sums (248, 0.29 mW).

Timing by class
---------------

Worst path of each class at SS after routing, by the router on the
extracted wires of each level's final layout:

============== ========= ========== ===================================================
Class          Low-power Four lanes Path of the four-lane level
               base
============== ========= ========== ===================================================
adder tree     +74.6 ps  +85.3 ps   ``g_lane[2].u_lane.difference_q[89]`` to
                                    ``row_sum_q[20]``
hash sums      +108.8    +126.9     ``u_hash.feed_select_q[26]`` to ``partial_q[93]``
ports          +153.3    +140.1     ``res_ready`` to ``u_result.pick_best_popped_q[0]``
rate           +141.9    +154.7     ``g_lane[3].u_lane.low8_q[4]`` to ``product8_q[15]``
alignment      +141.5    +161.0     ``u_window.read_data[1156]`` to ``u_align.strip[332]``
SRAM access    +180.4    +186.9     ``u_candgen.group_taken_q[0]`` to
                                    ``u_window.bank_addr_q[12]``
compare        +202.4    +196.7     ``g_lane[2].u_lane.cost8[13]`` to
                                    ``u_result.rank8_sad_q[2]``
============== ========= ========== ===================================================

The sign-off gives +94.6 ps of setup at SS (base +83.7 ps), 64.6 ps over
the 30 ps goal, and +1.4 ps of hold at FF (base +1.2 ps). The fourth
lane did not make any class worse than the base's but the ports (-13.2
ps, a result register's pop flag from ``res_ready``) and the compare
(-5.7 ps, with six compares in place of three); the alignment gained 19.5 ps
with 8 positions in place of 12.

Layout
------

================================ ====================== ======================
Figure                           Low-power base         Four lanes
================================ ====================== ======================
cells after synthesis (sign-off) 60,360                 64,163
standard cell area (sign-off)    12,894 um2             13,586 um2
utilization, placed and routed   67.4%, 68.6%           68.5%, 69.7%
wire length (sign-off)           1,150,280 um           1,160,650 um
spares                           2,380, 1.92%,          2,324, 1.78%,
                                 13.9 (11.6) um         14.6 (11.1) um
port register to its pin         31.7 um                31.6 um
SLVT share                       5.75%                  6.26%
static drop, worst rail          1.51%                  1.54% (VDD)
port register skew (sign-off)    27.2 ps                27.0 ps
port register off the mean, SS   29.1 ps                28.0 ps
(own clock report)
clock insertion skew, SS         62.5 ps                72.3 ps
macro gates from their pins      4.7 to 9.9 um          4.7 to 9.7 um
coverage, lines and branches     100%, 100%             100%, 100%
mutants, all and control         29 of 30, 19 of 20     29 of 30, 19 of 20
================================ ====================== ======================

The drop rose with the power, from 1.51% to 1.54% on VDD, worst at bank
3's clock gate. The spare share fell, since the fourth lane adds logic
but the spare grid is that of the same die. Both mutant survivors are
those of the base (Verification of ibc_search, section Coverage and
mutants).

Not run: the power of the other workloads of the bench, and a gate-level
power run with cell delays.
