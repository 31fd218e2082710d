Lanes 01: first synthesis and layout of the four-lane level
===========================================================

``ibc_search_lp4`` is the low-power base with ``IBC_LANES = 4`` in its
design file, laid out with the base's settings (``flow/lp4.mk`` takes
``flow/lp.mk`` and ``flow/compact.mk``) on the compact's die, macro
places and pins. Four layouts were built in ``build/ibc_search_lp4``
from one netlist, each from the floorplan on, since a change of the
level's settings restarts the flow. Slack is
the router's at SS on the global route's estimate and on the extracted
wires of the final layout (``make lp4-path-classes``), hold the
router's at FF after the hold step.

Synthesis
---------

The netlist has 64,173 cells, 19,279 flip-flops and 37,980 um2 with the
macros (``scripts/unit_cells.py``). The table by unit against Run 04
and the three-lane base is in the Plan (section Four lanes, Cells). In
short: the lanes grow by 4,123 cells (the new lane's 3,974 and 149 in
the other three), the alignment and the scheduler shrink by 274 and 162,
since four lanes need two group starts a unit in place of three, and
the total is 3,803 cells (6.3%) over the base and 1,118 under Run 04's
four-lane netlist. The Plan's estimate for the fourth lane was one lane
of about 3,950 cells. Synthesis estimated no failing path in the core
clock.

The probed bench of the level passes all twelve runs with the design and
the model at four lanes, 30,208 candidates a superblock scored by the
design's lanes and 7,818 cycles a superblock (``make
lp4-bench-figures``).

Layouts
-------

===== =============================================== ========== ========== =========== =============
Trial Change                                          Setup at   Setup,     Hold, after Sign-off
                                                      global     after      routing
                                                      route      routing
===== =============================================== ========== ========== =========== =============
T01   the base's settings                             +65.5 ps   +85.3 ps   +3.8 ps     structure
                                                                                        fails
T02   T01 with the port-named inner nets renamed      +65.5 ps   +85.3 ps   +3.8 ps     electrical
                                                                                        fails
T03   T02 with the two-drive hold buffer              +65.5 ps   +85.3 ps   +3.8 ps     electrical
                                                                                        fails
T04   T02 with a four-drive buffer as the hold step's +65.5 ps   +85.3 ps   +3.8 ps     see Lanes 02
      delay cell
===== =============================================== ========== ========== =========== =============

T01. Placement ended at 68.5% (41,531 um2 of a 60,634 um2 core), with a
final placement overflow of 0.098. The global route ended with no
overflow on any layer and 1,345,198 um of wire, against 1,150,280 um for
the base. The picture (``doc/ibc_search_lp4_layout.png``) shows the four
lanes east of the alignment in the band, the fourth beside the third.
Worst path of each class at SS (``make lp4-path-classes``):

============== =========== ========== ============================================================
Class          Global      After      Path after routing
               route       routing
============== =========== ========== ============================================================
adder tree     +65.5 ps    +85.3 ps   ``g_lane[2].u_lane.difference_q[89]`` to ``row_sum_q[20]``
hash sums      +104.2      +126.9     ``u_hash.feed_select_q[26]`` to ``partial_q[93]``
ports          +116.8      +140.1     ``res_ready`` to ``u_result.pick_best_popped_q[0]``
rate           +164.8      +154.7     ``g_lane[3].u_lane.low8_q[4]`` to ``product8_q[15]``
alignment      +136.6      +161.0     ``u_window.read_data[1156]`` to ``u_align.strip[332]``
SRAM access    +173.5      +186.9     ``u_candgen.group_taken_q[0]`` to ``u_window.bank_addr_q[12]``
compare        +196.4      +196.7     ``g_lane[2].u_lane.cost8[13]`` to ``u_result.rank8_sad_q[2]``
============== =========== ========== ============================================================

Every class keeps more than twice the 30 ps goal, and the order is the
base's: the adder tree first (+74.6 ps in the base), then the hash sums.
The fourth lane's own paths are not the worst of any class but the
rate. At placement, before the repair of the clock tree stage, the
adder tree stood at -225.9 ps (``u_source.lane_source[291]`` into lane
1's differences), as the base's did at -218.5 ps, and the repairs of the clock tree and
global route stages took it to +65.5 ps. Detailed
routing left no violation, and the hold step put two delay cells before
ends under 3 ps of hold (bank 1's address pin at -1.0 ps and a scan
input at +2.4 ps).

Sign-off failed the structure check:

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[4]

The repair after the clock tree had buffered the ``scan_out[4]`` port
onto a new net and left the port buffer driving the old net, still
named ``scan_out[4]``, with five inner loads that it shares the signal
with (a scan input and four lanes' carry inputs). The final netlist then
names that net like the port bit, and a reader takes the two for one
net with two drivers. The connections themselves were sound (the
sign-off's equivalence check passed on T02), and a check of each stage's
database found no other port-named net.

T02. The grade's step that renames such nets before detailed routing
(``IBC_RENAME_PORT_NAMED_NETS``, run 1.2's F06) is set for the level, and
the net became ``scan_out_4_inner``. The first T02 build used a step of
its own after the hold step, which did the same; it was replaced by the
grade's. Sign-off then passed structure, equivalence, slack, frozen,
routing, DRC, LVS, drop and power, and failed one electrical item at
SS in both modes:

    fail slew/func/SS: 1 pins over; worst hold_fix_024052/Y 0.3509 ns (at most 0.32)

The hold step's one-drive hold buffer (``HB1xp67``) drives bank 1's
address pin, whose edge at SS came to 351 ps.

T03. The hold step's cell for the level is ``HB2xp67``. The same two
ends take it, and the router's figures do not change, but the edge at
the address pin stayed at 352 ps. The kit's hold buffers all have the
same 0.67 output drive and differ in their delay, and the wire to the
pin is what loads it.

T04. The hold step's cell for the level is ``BUFx4_ASAP7_75t_R``, whose
edge at the pin is about 93 ps at SS by the router's timing. The hold
step needs only 4 ps there, and the buffer's delay leaves the end at the
same worst hold of +3.8 ps. The sign-off of T04 passed every check and
is recorded in Lanes 02.

Not tried: a larger die, since the compact's outline routed with no
overflow and more than twice the setup goal at the first trial.
