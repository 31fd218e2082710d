Run 04: trial synthesis at three and four lanes
===============================================

The plan sets ``LANES`` by trial synthesis, at the setting whose cell
count comes nearest the planned 50,000 instances. Both settings were
synthesized from the same RTL, with the ring as committed at 80cc8fd and
the three-lane units as built for this run, with the project's synthesis
script and ``SYNTH_PARAMETERS="LANES=3"`` for the second. The four-lane
netlist is identical to the one of the RTL freeze at 4b9a2c4. The table
is written by ``scripts/unit_cells.py`` from each netlist and the
Liberty files that synthesis read. Areas include the macros (28,524 um2
in ``u_window``, ``u_source`` and ``u_hash``).

========================= ====== ====== ======== ===== ====== ====== ======== =====
Unit                      Four lanes                   Three lanes
------------------------- ---------------------------- ----------------------------
\                         cells  flops  area um2 SLVT  cells  flops  area um2 SLVT
========================= ====== ====== ======== ===== ====== ====== ======== =====
(top)                     1,445  0      68.6     191   1,376  0      65.7     182
one SAD lane (lane 0)     4,016  796    614.8    83    3,948  796    609.7    97
all SAD lanes             15,938 3,184  2,452.4  312   11,841 2,388  1,827.5  256
u_align                   9,521  1,036  1,000.3  170   9,722  1,040  1,036.4  280
u_candgen                 6,447  2,319  1,015.0  61    6,610  2,384  1,041.8  47
u_hash                    11,425 2,528  4,989.4  513   11,374 2,528  4,982.0  262
u_result                  7,359  2,334  1,099.4  83    7,072  2,335  1,078.1  161
u_ring                    789    276    120.8    22    780    276    120.4    20
u_source                  8,230  4,919  4,472.8  206   8,292  4,919  4,474.8  92
u_validity                757    165    94.0     0     711    153    87.4     4
u_window                  2,714  2,133  22,672.7 14    2,725  2,133  22,673.3 36
u_writer                  660    356    127.2    2     668    356    127.6    4
reset synchronizers       6      4      1.2      0     6      4      1.2      0
total                     65,291 19,254 38,113.9 1,574 61,177 18,516 37,516.3 1,344
========================= ====== ====== ======== ===== ====== ====== ======== =====

Synthesis estimated a worst slack of -64.8 ps at four lanes and -32.6 ps
at three, before any repair (ideal clocks, wires by fan-out). The worst
three-lane path ends in a SAD lane's 16x16 cost.

Three lanes save 4,114 cells, about one lane. The alignment grows by
201 cells, because its strip takes 12 positions in place of 8 (Design
review of ibc_search, R24), and the candidate generator by 163 for the
third group start, while the compare loses 287. Both counts
lie above the planned 50,000, and three lanes come nearer it (11,177
over, against 15,291), so the design is built with ``LANES = 3``. This
reopens the RTL frozen at 4b9a2c4. The measured count is the corrected
planned size; nothing was padded or cut to approach 50,000.

Six lanes were not synthesized. They only add lanes and compare width
to the four-lane count, and are not built.

With the ring's status filter added (19 flip-flops), the three-lane RTL
of the new freeze synthesizes to 61,027 cells, 18,535 flip-flops and
37,515 um2 (9,394 um2 of standard cells, with the macros at their Liberty area of 28,121 um2). Its outline follows in
Run 06.
