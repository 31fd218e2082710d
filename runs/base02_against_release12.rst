Base 02: the new bases against release 1.2
==========================================

Release 1.2's figures are those of its release run (commit 9d6d4ba).
The new bases are those of Base 01, trial B03. Slack, power, drop,
skew, area and wire are the sign-off command's. Unit centroids are
``scripts/unit_centroids.py`` on each final DEF, and the port register
distances are ``scripts/check_port_registers.py`` on each final DEF
(release 1.2's layouts rebuilt from 9d6d4ba in a side folder; that
rebuild was not signed off again, so its sameness with the release run
rests on the flow repeating at a fixed thread count).

================================ ============= ============= ============= =============
Figure                           Compact 1.2   Compact new   Grade 1.2     Grade new
================================ ============= ============= ============= =============
cells after synthesis            62,640        62,640        62,203        62,203
standard cell area               13,098 um2    12,929 um2    12,641 um2    12,795 um2
of it spare cells                none          241.5 um2     none          238.6 um2
utilization, routed              68.9%         68.6%         68.2%         68.4%
wire length                      1,134,161 um  1,144,231 um  1,134,625 um  1,128,522 um
setup at SS                      +59.7 ps      +111.6 ps     +72.1 ps      +66.5 ps
hold (worst corner)              +5.6 ps       +1.9 ps       +1.9 ps       +4.1 ps
power at TT on the workload      128.9 mW      128.4 mW      152.9 mW      153.9 mW
static drop VDD                  1.56%         1.54%         1.89%         1.89%
port register skew               18.6 ps       37.3 ps       21.1 ps       24.5 ps
(limit)                          (50 ps)       (50 ps)       (41.65 ps)    (41.65 ps)
res_data register to pin,        102.0 um      6.4 um        247.4 um      7.1 um
largest
rec_data register to pin         112.1 um      31.6 um       140.9 um      31.9 um
pv_data register to pin          51.1 um       31.5 um       115.0 um      31.0 um
src_data register to pin         39.0 um       7.3 um        35.5 um       7.3 um
================================ ============= ============= ============= =============

Centroids of the units' cells (x, y in um):

============== ============== ============== ============== ==============
Unit           Compact 1.2    Compact new    Grade 1.2      Grade new
============== ============== ============== ============== ==============
u_result       223, 94        224, 96        54, 51         225, 99
u_candgen      62, 47         60, 50         34, 164        71, 39
u_align        140, 129       137, 129       179, 123       137, 126
u_hash         116, 123       118, 121       139, 113       93, 126
u_source       96, 177        96, 171        133, 149       79, 174
u_ring         73, 91         141, 62        61, 119        125, 85
lanes          161 to 163,    149 to 154,    186 to 191,    185 to 188,
               142 to 149     154 to 160     137 to 139     150 to 156
============== ============== ============== ============== ==============

The held port registers give the grade the arrangement of the Plan: the
result stage at the east end of the band and the candidate generator in
the southwest next to the PV pins, as in the compact. The result
registers moved from 140 to 247 um away from their pins to 7 um, and no
port register stands farther than 32 um from its pin in either base.
The reconstruction and PV registers stand beyond the hash table, which
lies in front of their pins.

The compact gained 52 ps of setup at SS. Its worst path is still in the
adder tree, but the ports class moved from +108.4 ps (Fast 02) to
+109.1 ps and no class is below +100 ps in the router's timing. The
grade lost 5.6 ps of setup and stays 36 ps above the 30 ps margin; its
worst path is the adder tree as before. The spares take 1.9% of the
logic area, yet the cell area of the compact fell by 169 um2, since
repair added fewer buffers with the result stage beside its pins.

The port register skew of the compact rose from 18.6 to 37.3 ps, still
under the limit of 50 ps. The registers now stand on the west and east
edges, at the far ends of the clock tree, instead of near its centre.
The clock tree was not tuned for them in this run.
