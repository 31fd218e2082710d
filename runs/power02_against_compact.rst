Power 02: the low-power base against the compact
================================================

The compact's figures are those of release 1.3 (commit e705d48): its
sign-off power split by ``scripts/power_breakdown.py`` (Power 01), its
sign-off figures in ``runs/signoff.csv``, and its router path classes
of Base 01. The low-power base's sign-off figures are those of its
sign-off with ``--record`` (layout of commit cfd69d2, trial L06 of LP 01,
``runs/signoff_excerpt_lp.txt``). Its breakdown is the same script on a
sign-off run of the power and drop checks alone (``signoff run
signoff/ibc_search_lp.toml --only power,ir``) on a rebuild of that layout
from an empty build folder at commit a7d4f69; that run gave the
recorded 109.98 mW to the last digit. Its path classes, utilization,
spares and clock report are the own checks and ``make lp-path-classes
PATHS_STAGE=6_final`` on the same rebuild.

Power is at TT on the bench's workload, in mW. The macro clock pin part
is the flat clock energy of the SRAM views (1.345 pJ an edge), and every
saving in it is an estimate: a compiled SRAM that is not enabled draws
far less on its clock than one that is.

By class
--------

=========================== ========= ========= =========
Class                       Compact   Low power Change
=========================== ========= ========= =========
macro fixed estimate        58.000    58.000    0.000
macro clock pins (estimate) 26.900    14.039    -12.861
macro, other pins           1.260     0.831     -0.429
macro leakage               1.289     1.289     0.000
**macros**                  87.449    74.159    -13.290
clock tree                  8.527     7.765     -0.762
registers                   20.125    15.927    -4.198
combinational               12.215    12.029    -0.186
standard cell leakage       0.100     0.104     +0.004
**standard cells**          40.967    35.825    -5.142
**total**                   128.416   109.984   -18.432
total without the macro     128.416   122.845   -5.571
clock pin saving
=========================== ========= ========= =========

The goals are 116.0 mW in total and 39.0 mW outside the macros. The
standard cells meet theirs with 3.2 mW to spare on the cell views alone,
and 5.1 mW of the saving is theirs (at least 2 mW was asked for). The
total meets its goal only through the macro clock pin estimate: without
the 12.86 mW saved there, the total would be 122.8 mW, 6.8 mW over it.

By unit
-------

=============================== ======== ========= ======== ==================================
Unit                            Compact  Low power Change   Where
=============================== ======== ========= ======== ==================================
``u_window``                    76.033   66.728    -9.305   clock pins -7.663, other pins
                                                            -0.411, registers -1.320, gates
                                                            +0.088
``u_hash``                      8.054    5.225     -2.829   clock pin -2.592, registers
                                                            -0.099, combinational -0.140
``u_source``                    10.513   7.873     -2.640   clock pin -2.606
``u_result``                    3.028    1.348     -1.680   registers -1.726
``u_candgen``                   3.092    2.063     -1.029   registers -1.041
clock tree (top)                8.491    7.626     -0.865   buffers of the tree
top level (repair, hold, spare, 5.622    5.227     -0.395   combinational -0.397
port buffers)
``u_align``                     4.845    4.970     +0.125   registers +0.066, combinational
                                                            +0.061
lanes                           8.199    8.389     +0.190   combinational +0.215
other units                     0.538    0.535     -0.003
total                           128.416  109.984   -18.432
=============================== ======== ========= ======== ==================================

Against the Plan's estimates (Plan of ibc_search, section Power):

====================================== ========= =========================================
Change                                 Estimate  Measured
====================================== ========= =========================================
Bank enables and bank clock gates      7.7       7.663 on the bank clock pins (estimate),
                                                 0.411 on their other pins
Source buffer clock gate               2.6       2.606 (estimate)
Hash table clock gate                  2.6       2.592 (estimate)
Gated record, queue and slot registers 2.6       2.767 (result and scheduler registers)
Held read registers                    1.3       1.320 (window registers)
Alignment inputs that stand still      0.5       none: the alignment unit rose by 0.125
Gated read-register branches of the    0.3       0.762 on the whole tree, less the gates'
tree                                             0.088
Total                                  17.6      18.432
====================================== ========= =========================================

The alignment saving did not appear. The held read registers were to
keep the alignment shifters' inputs still for the banks that a read
leaves out, but the unit's combinational power rose from 2.484 to 2.545
mW; the cause was not traced. The lanes rose by 0.19 mW. The 6,180
registers on the ungated clock fell to 3,829: the PV queue, the result
slots and the scheduler's records now sit behind gates, and the largest
ungated groups left are the scheduler's carry registers (385, 0.49 mW)
and the hash unit's partial sums (248, 0.29 mW).

Layout and timing
-----------------

================================ ====================== ======================
Figure                           Compact (release 1.3)  Low power (L06)
================================ ====================== ======================
cells after synthesis            62,640                 60,360
standard cell area               12,929 um2             12,894 um2
utilization, placed and routed   66.9%, 68.6%           67.4%, 68.6%
wire length                      1,144,231 um           1,150,280 um
spares                           2,366, 1.90%           2,380, 1.92%
setup at SS (sign-off)           +111.6 ps              +83.7 ps
hold at FF (sign-off)            +1.9 ps                +1.2 ps
adder tree (router, SS)          +101.3 ps              +74.6 ps
rate                             +102.6 ps              +141.9 ps
ports                            +109.1 ps              +153.3 ps
hash sums                        +131.4 ps              +108.8 ps
alignment                        +160.0 ps              +141.5 ps
SRAM access                      +167.2 ps              +180.4 ps
compare                          +201.9 ps              +202.4 ps
static drop, worst rail          1.54%                  1.51%
port register skew (sign-off)    37.3 ps                27.2 ps (release 1.4)
port register off the mean, SS   not in the records     29.1 ps (own clock
                                                        report)
clock insertion skew, SS         not in the records     62.5 ps
macro clock pins from the mean   not gated              -71.7 to +38.5 ps
of the registers, SS
================================ ====================== ======================

The low-power netlist has 2,280 fewer cells. The registers that moved
behind gates no longer need a multiplexer to hold their value, which
would account for much of it, but the cells were not counted by unit.
It keeps
+83.7 ps of setup at SS, 53.7 ps over the 30 ps goal, and the worst class
is still the adder tree. Hold at FF is 0.7 ps smaller than the
compact's and stays small; the worst hold path of the router is a bank
address register into bank 7 (+3.3 ps at FF). The drop fell with the
power, from 1.54% to 1.51%.

The sign-off's port register skew of the low-power base, from the
release 1.4 run (Run records, row 1.4), is 27.2 ps against the limit of
50 ps; the own clock report, which measures each port register's clock
against the mean of all registers, gives 29.1 ps at SS and 22.4 ps at
FF.

Not run: the power of the other workloads of the bench, and a gate-level
power run with cell delays (the sign-off's activity leaves glitch power
out).
