Power 01: workload power of the compact by unit and class
=========================================================

This is the breakdown that the Plan's Power section starts from. The
sign-off run of ``ibc_search_compact`` in ``build/signoff_compact`` (the
compact base of release 1.3, 128.4 mW, equal to the release run's
figure) was split by ``scripts/power_breakdown.py`` (``make
power-breakdown``). The script reads the sign-off's instance table, the
activity that the power was computed with and the SRAM views, and
reproduces every power figure of the report to 0.001 mW. The tables
below are its output, unchanged.

The macros draw 87.4 mW, of which 58.0 mW is the fixed estimate and
26.9 mW the clock pin energy of the ten SRAM views at every edge. The
clock pin part rests on the flat clock energy of uncharacterized views
and is an estimate. The standard cells draw 41.0 mW. The registers take
20.1 mW of it, and the clock tree 8.5 mW. 6,180 registers load at every
edge of the ungated clock, and the largest groups among them load once a
block or less (the PV queue, the scheduler's records, the result slots).
Most of the gated registers (read register, lanes, strip, lane source)
are enabled in 93% of the cycles, by every read.

The bad case of the script (``make power-breakdown-case``,
``tests/cases/power_breakdown_bad``) holds a sign-off total 0.25 mW above
its rows, and the script fails on it.

By unit and class
-----------------

=============================================  ===========  =============  ===========  ==========  ==========  =========  ======  =======  =======
unit                                           macro fixed  macro clk pin  macro other  macro leak  clock tree  registers   comb.  leakage    total
=============================================  ===========  =============  ===========  ==========  ==========  =========  ======  =======  =======
u_window                                            48.000         21.520        1.223       1.031       0.002      4.194   0.058    0.006   76.033
u_source                                             6.000          2.690        0.037       0.129       0.009      1.272   0.362    0.015   10.513
clock tree (top)                                     0.000          0.000        0.000       0.000       8.485      0.000   0.000    0.006    8.491
lanes                                                0.000          0.000        0.000       0.000       0.026      4.883   3.276    0.014    8.199
u_hash                                               4.000          2.690        0.001       0.129       0.001      0.837   0.381    0.016    8.054
top level (repair, hold, spare, port buffers)        0.000          0.000        0.000       0.000       0.000      0.199   5.406    0.017    5.622
u_align                                              0.000          0.000        0.000       0.000       0.002      2.351   2.484    0.009    4.845
u_candgen                                            0.000          0.000        0.000       0.000       0.002      2.971   0.112    0.007    3.092
u_result                                             0.000          0.000        0.000       0.000       0.000      2.890   0.131    0.008    3.028
u_validity                                           0.000          0.000        0.000       0.000       0.000      0.197   0.006    0.001    0.204
u_ring                                               0.000          0.000        0.000       0.000       0.000      0.193   0.000    0.001    0.194
u_writer                                             0.000          0.000        0.000       0.000       0.000      0.135   0.000    0.001    0.137
u_core_reset                                         0.000          0.000        0.000       0.000       0.000      0.003   0.000    0.000    0.003
u_ring_reset                                         0.000          0.000        0.000       0.000       0.000      0.000   0.000    0.000    0.000
total                                               58.000         26.900        1.260       1.289       8.527     20.125  12.215    0.100  128.416
=============================================  ===========  =============  ===========  ==========  ==========  =========  ======  =======  =======

Totals
------

The sign-off's clock, sequential and combinational classes include the standard cells' leakage, so
the leakage of each class is added back here.

======================  =========  ========  ==========
figure                  breakdown  sign-off  difference
======================  =========  ========  ==========
power_mw                  128.416   128.416      +0.000
macro_power_mw             87.449    87.449      +0.000
standard cells             40.967    40.967      +0.000
clock_power_mw              8.533     8.533      +0.000
sequential_power_mw        20.175    20.175      +0.000
combinational_power_mw     12.259    12.259      +0.000
leakage_power_mw            1.389     1.389      +0.000
======================  =========  ========  ==========

Registers by clock
------------------

Registers whose CLK pin toggles within 1% of the rate of the clk port load on every cycle. Counts
and internal plus switching power in mW.

=============================================  ========  ======  ==========  ========  =============  ===========
unit                                           clk regs  clk mW  gated regs  gated mW  ring_clk regs  ring_clk mW
=============================================  ========  ======  ==========  ========  =============  ===========
u_window                                             85   0.127        2048     4.067              0        0.000
u_source                                             55   0.067        4864     1.204              0        0.000
lanes                                                66   0.114        2322     4.770              0        0.000
u_hash                                              480   0.575        2048     0.262              0        0.000
top level (repair, hold, spare, port buffers)       169   0.199           0     0.000              0        0.000
u_align                                             400   0.734         640     1.617              0        0.000
u_candgen                                          2197   2.738         187     0.233              0        0.000
u_result                                           2335   2.890           0     0.000              0        0.000
u_validity                                          153   0.197           0     0.000              0        0.000
u_ring                                              138   0.174           0     0.000            157        0.020
u_writer                                            100   0.124         256     0.010              0        0.000
u_core_reset                                          2   0.003           0     0.000              0        0.000
u_ring_reset                                          0   0.000           0     0.000              2        0.000
total                                              6180   7.941       12365    12.163            159        0.020
=============================================  ========  ======  ==========  ========  =============  ===========

Register groups on clk
----------------------

The 10 groups that spend the most power on clk without a gate, by instance name with bit indices
folded.

================================  =======  =====  =======
group                              on clk     mW  uW each
================================  =======  =====  =======
u_result.pv_queue_q[*]            768/768  0.918     1.20
u_candgen.carry_q[*][*]           385/385  0.493     1.28
u_candgen.record_hit_vector_q[*]  256/256  0.305     1.19
u_candgen.record_pv1_q[*]         256/256  0.300     1.17
u_candgen.record_pv0_q[*]         256/256  0.300     1.17
u_hash.partial_q[*]               248/248  0.289     1.16
u_result.slot_cost_q[*]           180/180  0.209     1.16
spare_c*_dffhqn_*                 169/169  0.199     1.18
u_result.slot_sad_q[*]            160/160  0.196     1.23
u_align.rows8_select_q[*]           80/80  0.191     2.38
================================  =======  =====  =======
