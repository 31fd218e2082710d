Fast 02: the 1.2 GHz grade against the compact outline
======================================================

Both databases have the frozen RTL on the 254.88 um die with the same
floorplan, pins and power grid. The compact's figures are those of
Compact 01 and release 1.1 (sign-off of the layout of bac1414, equal in
the release run of d546d80), the grade's those of its first full
sign-off (Fast 01, layout of 73bf188). Slack, power, drop, skew, cells,
area and wire are sign-off figures. The worst path of each class is
the router's timing of each final database with its SPEF
(``make compact-path-classes PATHS_STAGE=6_final``, ``make
fast-path-classes PATHS_STAGE=6_final``), which reads some ps below
sign-off. Leakage by threshold is ``scripts/vt_leakage.py`` on each
final DEF, from the state averages of the typical Liberty.

================================ ====================== ======================
Figure                           Compact (1.0 GHz)      Grade (1.2 GHz)
================================ ====================== ======================
period                           1,000 ps               833 ps
setup at SS, TT, FF              +59.7, +250.2,         +72.1, +175.6,
                                 +330.8 ps              +204.3 ps
hold at SS, TT, FF               +20.8, +14.6, +5.6 ps  +2.6, +2.7, +1.9 ps
worst hold path at FF            ``u_source`` store     ``rec_data[95]`` into
                                 word into the next     its port register
                                 (scan input)
worst setup class (router, SS)   adder tree +50.1 ps    adder tree +63.0 ps
next classes                     ports +108.4,          hash sums +93.7,
                                 hash sums +126.7,      ports +93.7,
                                 rate +131.5,           SRAM access +94.2,
                                 alignment +139.6,      rate +99.7,
                                 SRAM access +144.7,    alignment +111.1,
                                 compare +169.9 ps      compare +131.5 ps
synthesis                        medium effort,         highest effort,
                                 62,640 cells           62,203 cells
logic cells, cell area           62,595, 13,098 um2     62,133, 12,641 um2
cells added by the layout        24,040                 16,520
utilization, routed              68.9%                  68.2%
wire length, vias                1,134,161 um, 840,097  1,134,625 um, 851,713
global route overflow            0                      0
SLVT share (Vt-mix check)        5.46%                  3.05%
standard-cell leakage at TT      69.6 uW, SLVT 31.6 uW  57.9 uW, SLVT 10.0 uW
(SLVT cost over LVT twins)       (28.5 uW)              (9.0 uW)
leakage in sign-off (TT)         1.39 mW                1.38 mW
power at TT on the workload      128.9 mW               152.9 mW
of it in the macros              87.4 mW                104.7 mW
clock tree power                 8.8 mW                 10.3 mW
static drop VDD, VSS             1.56%, 1.33%           1.89%, 1.59%
port register skew               18.6 ps (limit 50)     21.1 ps (limit 41.65)
clock latency, skew at SS        336.6 ps, 61.5 ps      349.3 ps, 51.3 ps
================================ ====================== ======================

The grade meets a period 17% shorter with more setup slack at SS than
the compact, for reasons that its records show. Synthesis at the
highest effort gives 437 fewer cells and a netlist whose estimate meets
833 ps inside the block by 35 ps, so the layout adds a third fewer
cells. Repair aims at 55 ps rather than 40 ps. The margins at TT and
FF are smaller, since those corners lose the whole 167 ps of period.

SLVT fell from 5.46% to 3.05%, since repair no longer chooses it: the
Vt plan put 798 cells on the near paths of the planned classes, and
most of the synthesis's SLVT cells were sized into LVT by repair. The
SLVT leakage fell from 31.6 uW to 10.0 uW. Sign-off's leakage figure
(1.38 mW against 1.39 mW) is nearly all outside the standard cells,
so the Vt choice hardly moves it.

Power rose by 24.0 mW (19%), of which 17.3 mW in the macros, whose
estimate scales with the clock, and the rest in clock and switching.
The drop rose with it, to 1.89% on VDD at a macro clock buffer near
bank 3 in the northeast, 39 um above the last VDD bump row.

The hold margin is small in both, and in the grade it sits on the
inputs, where it rests on the constraints' driver (Integration notes
for ibc_search, section 1.2 GHz grade).
