Compact 01: the derivative against the baseline
===============================================

The layout of ``ibc_search_compact`` at commit bac1414 (the T14 settings
of Run 07 with the baseline's scan pin order) was signed off in full
with ``signoff run signoff/ibc_search_compact.toml --record``, which
ended in SIGNOFF PASS (29 checks passed, ``runs/signoff_excerpt_compact.txt``)
and wrote its rows of ``runs/signoff.csv``. The first full run, on the
layout before the scan order was fixed, failed the frozen check on 13
scan pins and missed hold at FF by 0.48 ps on ``rec_first``; it was
stopped once those were read, and both are gone in this layout. The
baseline's figures are those of run 06 and release 1.0.

================================ ==================== ====================
Figure                           Baseline (run 06)    Compact 01
================================ ==================== ====================
die                              280.80 um, 78,849    254.88 um, 64,964
                                 um2                  um2 (-17.6%)
core                             272.16 um, 74,071    246.24 um, 60,634
                                 um2                  um2
utilization, start and routed    53.4%, 55.8%         65.2%, 68.9%
cells after synthesis            61,017               62,640
standard cell area               12,545 um2           13,098 um2
wire length (sign-off)           1,195,620 um         1,134,161 um
global route overflow            0                    0
setup at SS                      +114.6 ps            +59.7 ps
hold (worst of SS and FF)        +1.4 ps              +5.6 ps
static drop VDD, VSS             1.28%, 1.34%         1.56%, 1.33%
power at TT                      126.9 mW             128.9 mW
port register skew               24.1 ps              18.6 ps
SLVT share (Vt-mix check)        4.88%                5.46%
banned cells                     3,892                0
================================ ==================== ====================

The derivative is timed with the scaled wire capacitance of the kit
update and the baseline without it, so the setup figures are not on
one scale; the ECO of the baseline reads +127.9 ps at the scaled
capacitance. The 59.7 ps keep the 30 ps asked for later metal changes
with 29.7 ps to spare. The worst VDD point moved to bank 3 in the
northeast (10.9 mV), which lies 41 um above the last VDD bump row on the
smaller die. Shorter wires across the smaller band gave 5% less wire,
while the split cells that replace the banned ones gave 4% more cell
area.

The own checks passed on this layout (``make own-checks-compact``): no
banned cell in the final netlist, all eight scan chains shift, no unknown
output after reset, the clock report (port registers within 19.1 ps of
the mean), SLVT 5.46%, and all 13 floorplan checks at 67.7% utilization
of the placed design. ``make views-compact`` wrote and checked the
hand-off views. A release run of all three levels from a clean checkout
was not part of this run. It was made later as release 1.1 (commit
d546d80, row 1.1 of the run table), which rebuilt this layout and gave
every figure above unchanged.
