Fast 01: the 1.2 GHz grade on the compact outline
=================================================

``ibc_search_fast`` is the frozen RTL at 833 ps on the compact outline
(254.88 um die) and the updated kit. Its netlist is synthesized at
833 ps at the highest effort: 62,203 cells, of which 4,536 (7.3%) SLVT,
and an estimate that misses the clock by 27 ps on output paths only
(the medium effort missed by 51 ps). Every trial below starts from that
netlist and the compact's floorplan, each in its own folder. Setup is
the worst slack at the slow corner on the global routes, as the route
gate reads it, hold the worst at the fast corner there, and overflow the
count of gcell edges over capacity after the last incremental route.
The classes are the stages of the read-path table of the Plan (SRAM
access, alignment, adder tree, rate, compare, ports); paths off the read
path are named by their unit (``make fast-path-classes
PATHS_STAGE=5_1_grt``).

===== ================================================ ======== ========= =========
Trial Change                                           Overflow Setup     Hold
===== ================================================ ======== ========= =========
F01   compact settings at 833 ps                       0        +41.6 ps  +7.5 ps
F02   repair without SLVT, Vt plan on the read-path    0        +30.7 ps  +6.2 ps
      classes, port buffers held, pull-ins bounded
F03   F02, Vt plan also on ports and hash sums,        1        +45.3 ps  +6.2 ps
      repair aimed at 55 ps
F04   F03, 8% of M6 in reserve, not 10%                1        +45.3 ps  +6.2 ps
F05   F03, no M6 in reserve                            0        +58.9 ps  +6.7 ps
F06   F05, inner nets with a port's name renamed       0        +58.9 ps  +6.7 ps
===== ================================================ ======== ========= =========

Worst setup slack of each class at global route:

============ ========== ========== ========== ==========
Class        F01        F02        F03        F05, F06
============ ========== ========== ========== ==========
ports        +41.6 ps   +30.7 ps   +45.3 ps   +65.6 ps
SRAM access  +57.6 ps   +75.0 ps   +85.4 ps   +62.2 ps
alignment    +60.7 ps   +58.1 ps   +86.9 ps   +79.4 ps
adder tree   +51.7 ps   +38.2 ps   +60.2 ps   +60.4 ps
rate         +46.9 ps   +42.9 ps   +75.3 ps   +90.0 ps
compare      +120.0 ps  +63.9 ps   n/a        +132.1 ps
hash sums    +48.7 ps   +36.5 ps   +79.3 ps   +58.9 ps
============ ========== ========== ========== ==========

(F03's compare class was not among the worst 20,000 ends.)

At global placement, with ideal clocks and before any repair of the
clock tree stage, the worst ``clk`` path read -75.7 ps in F02, F03 and
F04 (``u_hash.partial_q[66]``, hash sums, the same placement) and
-70.2 ps in F05 and F06 (``g_lane[1].u_lane.sad16[12]``, adder tree)
(``make fast-paths PATHS_STAGE=3_place`` in each folder). F01's
placement was not kept.

F01 took the compact's settings unchanged and met 833 ps at global
route with no overflow, so the floorplan was kept. Repair sized and
buffered towards its 40 ps margin and stopped there, and it chose SLVT
freely: 8,303 SLVT cells (10.31%), 3,328 of them among the cells that
the layout added. Routed and signed off in full, it read setup +28.6 ps
at SS, under the 30 ps asked for later metal changes, and hold +3.3 ps,
and it failed three checks besides the record, which a level's first
run lacks:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rec_data[68]
    fail slew/func/TT: 87.781 ps (at most 60), u_result.res_data[76]$_DFF_P_/CLK; 60 of 18535 pins over
    fail period/clk: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 0.833 ns

Setup repair had taken out the input buffer of ``rec_data[68]``. The
clock tree stage had pulled nine result port registers onto one net of
100 um to bring them nearer the mean arrival, and their clock edge came
at 88 ps. The workload ran at the bench's default period. Power at
1.2 GHz was 153.4 mW, and the static drop passed.

F02 changed the Vt choice and fixed the first two causes: repair may
not choose SLVT, the port nets that have a buffer are held so that
repair keeps it, and a register is not pulled onto a net whose edge is
over 50 ps at the slow corner. After the clock tree repair the Vt plan
found no path in the read-path classes under the margin, since the
worst ends were ports (+17.7 ps at ``res_data[59]``) and hash sums. At
global route the worst paths were a scan output timed in the functional
mode (``scan_out[6]`` from a lane register, +30.7 ps) and the hash sums.

F03 took ports and hash sums into the plan and aimed repair at 55 ps.
The plan swapped 357 cells of port paths after the clock tree, and the
worst class at global route became the result port (+45.3 ps), whose
registers stand 140 um from their pins. One gcell edge stayed over:

::

    comment: capacity:8 usage:9 congestion:1
    bbox = (188.6700, 64.4100) - (189.2400, 64.9800) on Layer -

It lies in the last gcell inside bank 6 beside its pin edge, where M6
is the only horizontal layer, and its nets are read bits of the bank and
wires crossing it. With 8% of M6 in reserve (F04) placement and
capacity came out the same, since the reserve is taken in whole tracks.
With no M6 reserve (F05) the edge gained its ninth track, placement
changed (the global router's estimate reads the reserve), and global
route ended with no overflow at +58.9 ps. The plan swapped 798 cells
after the clock tree (425 on port paths, 302 adder tree, 34 rate, 22
hash sums, 15 SRAM access) and none before detailed routing.

The first full sign-off of F05 failed two checks on one net:

::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[5]
    fail registers: 1 of 18535 registers' next states differ from the synthesised netlist: u_hash.first_slot_q[296]

Repair had buffered the ``scan_out[5]`` pin onto a new net and left the
old net, still named ``scan_out[5]``, with the port buffer and a load in
the hash unit (the last flip-flop of chain 5 is also a functional
register). Sign-off binds a net to the port of its name, so it saw two
drivers on the port and another input at that gate. F06 renames such
nets before detailed routing (``scan_out_5_inner``) and is otherwise
F05.

The layout of F06
-----------------

The level's settings (``flow/fast.mk``) are those of F06, and
``make fast-final`` rebuilt it in the level's own folder at commit
73bf188 with the same final DEF. Global route read +58.9 ps, overflow 0
and hold +6.7 ps, and detailed routing ended with no violation.
``signoff run signoff/ibc_search_fast.toml --record`` ended in
SIGNOFF PASS with 29 checks (``runs/signoff_excerpt_fast.txt``):

================================ ==========================================
Figure                           F06, sign-off
================================ ==========================================
setup at SS, TT, FF              +72.1 ps, +175.6 ps, +204.3 ps
hold at SS, TT, FF               +2.6 ps, +2.7 ps, +1.9 ps
port register skew (at most      21.1 ps
41.65 ps, 5% of the period)
clock slew at TT (at most 60 ps) 25.7 ps
static drop VDD, VSS             1.89% (13.2 mV), 1.59% (11.1 mV)
power at TT, workload at 833 ps  152.9 mW, 104.7 mW of it in the macros
SLVT share (Vt-mix check)        3.05% (2,361 of 77,297)
================================ ==========================================

The worst setup path of each class at SS, by the router's timing of the
final database with its SPEF (``make fast-path-classes
PATHS_STAGE=6_final``; sign-off's own worst path is the adder-tree path
``g_lane[2].u_lane.difference_q[193]`` to ``row_sum_q[42]`` at
+72.1 ps):

============ ========== ==============================================================
Class        Slack      Path
============ ========== ==============================================================
adder tree   +63.0 ps   ``g_lane[2].u_lane.row_sum_q[23]`` to ``sad8_q[12]``
hash sums    +93.7 ps   ``u_hash.first_slot_q[427]`` to ``partial_q[205]``
ports        +93.7 ps   ``u_result.res_data[59]`` to ``res_data[59]``
SRAM access  +94.2 ps   ``u_candgen.pv_data_q[3]`` to ``u_window.bank_addr_q[28]``
rate         +99.7 ps   ``g_lane[2].u_lane.first7_q[2]`` to ``cost16[15]``
alignment    +111.1 ps  ``u_window.read_data[1313]`` to ``u_align.strip[137]``
compare      +131.5 ps  ``g_lane[2].u_lane.cost8[15]`` to ``u_result.judge8_lane_q[0]``
============ ========== ==============================================================

The worst hold path at FF in sign-off is the input ``rec_data[95]`` into
its port register ``u_writer.write_data[95]`` at +1.9 ps, with the
constraints' ``BUFx4_ASAP7_75t_L`` driver. Without a driving cell, as in
the sessions that write the Liberty models, the same class reads
-10.3 ps at FF (``rec_data[95]``) and -24.1 ps at SS
(``rec_data[117]``), whose port register is clocked 39 ps after the
mean arrival.

Global placement arranged the units differently from the compact. The
centroids of their cells in the final DEF:

============== ================== ==================
Unit           Compact (x, y um)  Grade (x, y um)
============== ================== ==================
u_result       223, 94            53, 51
u_candgen      62, 47             34, 164
u_align        140, 129           179, 123
lanes          161 to 163, 145    186 to 191, 138
u_hash         116, 123           139, 113
u_source       96, 177            133, 149
============== ================== ==================

The result stage went to the southwest, beside bank 4, and the
candidate generator to the northwest, so the 96 ``res_data`` port
registers stand at x = 73 to 117 um, some 140 um west of their pins on
the east edge, and the PV port registers stand away from the PV pins at
the south of the west edge. F01 already had this arrangement, so it did
not come with the settings of F02 to F06. Two placements in side
folders separate netlist and clock: the grade's netlist placed at
1,000 ps puts ``u_result`` at (53, 50) again, and the compact's netlist
placed with the grade's settings at 833 ps puts it at (223, 92), as in
the compact. The arrangement therefore follows the netlist of the
highest synthesis effort, which global placement starts from, and not
the clock. The ports still meet their budgets (outputs +121.5 ps at SS
in sign-off) through buffered wires, but the Plan places the result
stage at the east end of the band. Placement was not guided back to
that arrangement in this run; holding the result port registers near
their pins before global placement is the change that would do it.

The own checks passed on this layout (``make own-checks-fast``): no
banned cell, all eight chains shift, no unknown output after reset, the
clock report (port registers within 17.7 ps of the mean at SS, bound
41.7 ps), SLVT 3.05%, and all 13 floorplan checks. The standard cells
leak 57.9 uW at TT by the Liberty state averages, of which 10.0 uW in
SLVT cells, 9.0 uW more than their LVT twins would. ``make views-fast``
wrote and checked the hand-off views.

