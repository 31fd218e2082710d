Integration notes for ibc_search
================================

``ibc_search`` is delivered as one hardened block that contains its
clock trees and power grid. It is built with three SAD lanes
(``LANES`` = 3) from the RTL of commit 34e8ac5. You place it in the
encoder core, connect its three input streams and its result link to the
core, put it on the configuration ring and feed its M9 mesh. The
behaviour behind the ports is in the Specification of ibc_search, and
the formats in the Interface of ibc_search.

Layout figures on this page are read from the layout of commit 34e8ac5
in ``build/ibc_search/``. The final DEF is
``build/ibc_search/final/ibc_search.def``, and the layout logs and
reports are under ``build/ibc_search/pnr/``.

Outline and pins
----------------

The block is 280.80 um square (78,849 um2), with its core from 4.32 um
to 276.48 um on both axes (final DEF and floorplan log). It has 707
signal pins and the two supply pins. The signal pins were counted per
edge and layer from the final DEF:

====== ===================================================== ===== ======== =====================
Edge   Ports, in order                                       Count Layer    Span (um)
====== ===================================================== ===== ======== =====================
west   ``pv_valid``, ``pv_ready``, ``pv_data[0:63]``         66    M4       y 72.49 to 88.09
west   ``rec_valid``, ``rec_ready``, ``rec_first``,          261   M4       y 129.85 to 192.25
       ``rec_data[0:255]``, ``clk``, ``rst_n``
west   ``src_valid``, ``src_ready``, ``src_first``,          259   M4       y 213.61 to 275.53
       ``src_data[0:255]``
east   ``res_valid``, ``res_ready``, ``res_data[0:95]``      98    M6       y 154.32 to 179.15
north  ``ring_clk``, ``ring_rst_n``, ``ring_in``,            6     M7       x 130.51 to 131.79
       ``ring_shift``, ``ring_load``, ``ring_out``
south  ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``      17    M5       x 156.49 to 160.33
====== ===================================================== ===== ======== =====================

The west edge thus holds 586 pins on M4 and the east edge 98 on M6. Each
stream is placed level with the unit that it feeds, the PV stream beside
the hash table, the reconstruction stream with ``clk`` and ``rst_n``
level with the datapath band, and the source stream beside the source
buffer. ``res_ready`` is on the east edge with the rest of the result
link.

On the west and east edges the pins of a group run from south to north
in the order of the table, a bus from bit 0 upward, 0.24 um apart. The
ring pins run from west to east in the order of the table, also 0.24 um
apart. The scan pins run from west to east in this order at every
level: ``scan_out[6]``, ``scan_in[7]``, ``scan_in[1]``, ``scan_out[0]``,
``scan_in[0]``, ``scan_in[6]``, ``scan_out[5]``, ``scan_out[1]``,
``scan_in[2]``, ``scan_en``, ``scan_in[3]``, ``scan_out[2]``,
``scan_in[4]``, ``scan_out[3]``, ``scan_out[7]``, ``scan_in[5]``,
``scan_out[4]``. Take the exact positions of every pin from the LEF
abstract. The supply pins ``VDD`` and ``VSS`` are
the M9 straps of the mesh (see Power).

Clocks
------

========= ========= ==========================================================
Clock     Period    Source
========= ========= ==========================================================
clk       1.000 ns  the clock of the encoder core
ring_clk  10 ns     the configuration ring, with no phase relation to clk
========= ========= ==========================================================

The block times its two clocks as asynchronous, so you need not balance
them against each other. In scan shift you drive both at 10 ns. The
configuration transfer is the only crossing, and it is synchronized
inside the block.

The insertion delays below are those of the clock report
(``make clock-report``), which reads the final database and its
extracted parasitics. Port registers are the registers that take an
input port or drive an output port.

========= ======= ===================== ====================== ==========
Clock     Corner  Insertion delay, ps   Port registers, mean   Skew, ps
                  (min, mean, max)      ps
========= ======= ===================== ====================== ==========
clk       slow    312.1, 336.6, 374.5   321.8                  62.4
clk       fast    183.6, 197.2, 219.9   191.3                  36.2
ring_clk  slow    222.6, 224.4, 227.9   224.6                  5.3
ring_clk  fast    131.4, 133.5, 136.0   133.6                  4.5
========= ======= ===================== ====================== ==========

The port budgets are counted from the mean clock arrival at the block's
registers, not from the ``clk`` pin. The chip clock tree must therefore
reach the ``clk`` pin earlier than the encoder core's own registers by
the mean insertion delay of ``clk`` (about 337 ps at the slow corner and
197 ps at the fast corner). If the block's registers are clocked later
than the core's, the difference is taken from the output budget and
from the hold margin of the inputs. If they are clocked earlier, it is
taken from the input budget and from the hold margin of the outputs.
For ``ring_clk`` the latency of about 224 ps is small against its 5 ns
budgets.

Port budgets
------------

The budgets come from the constraints of the block and agree with the
limits of its sign-off:

================================================ ========= =========== ============
Ports                                            Clock     Input delay Output delay
================================================ ========= =========== ============
``src_*``, ``rec_*``, ``pv_*``, ``res_*``,       clk       400 ps      450 ps
``scan_in[0:6]``, ``scan_out[0:6]``
``ring_in``, ``ring_shift``, ``ring_load``,      ring_clk  5 ns        5 ns
``ring_out``, ``scan_in[7]``, ``scan_out[7]``
every port in scan shift                         both      5 ns        5 ns
================================================ ========= =========== ============

A delay in the table is the part of the period that the encoder core may
use outside the block, counted from the mean clock arrival. The core can
take 400 ps to bring an input to its pin and 450 ps to take an output
from its pin to a register. The minimum delays are 0. The inputs are timed with a
``BUFx4_ASAP7_75t_L`` driver and every port with a 10 fF load, so a
stronger load or a weaker driver needs a buffer outside the block.

``rst_n`` and ``ring_rst_n`` have no input delay. Each is bounded
instead by one period of its clock from the pin to its synchronizer
(1 ns for ``rst_n`` in normal operation, 10 ns for ``ring_rst_n``), and
hold is not checked on them.

The worst hold slack inside the block is small at the fast corner:
+1.4 ps in the baseline, +1.9 ps in the ECO database and +5.6 ps in the
compact derivative (release 1.1). It was measured on the block alone,
with the clock at the ``clk`` pin as the block's constraints give it and
with the block's own parasitics. A timing run of the encoder core with
the block's netlist and SPEF has not been made here. Any difference that
the chip brings to the block's paths, such as other coupling at its
edge or a slower clock edge at the pin, comes straight off that margin.
Time hold through the block in the chip's sign-off, flat or with the
fast Liberty model. A miss on a path inside the block is repaired in the
block's layout.

The input hold margin rests on the driver in the constraints. Each
session that writes a Liberty model reports the block's worst slacks and
the worst hold path of each clock without a driving cell, that is with
an ideal edge at every input pin and a minimum input delay of 0
(``make views``; the figures here are from the release 1.1 run and
from the same sessions run again on the same layouts with the path
report added). At the fast corner the worst hold slack then reads
-8.0 ps in the baseline and -9.1 ps in the ECO database, on
``src_data[90]`` into its port register ``u_source.port_data_q[90]``,
whose clock comes through the port clock gate about 18 ps after the
mean arrival; the typical sessions read -2.4 ps and -2.2 ps on the same
path. On ``ring_clk`` the worst is ``scan_in[7]`` at -2.9 ps in the
baseline's fast session. The compact derivative reads +3.3 ps at the
fast corner (``rec_data[74]``). With the ``BUFx4_ASAP7_75t_L`` driver of
the constraints every path passes in sign-off (worst hold +1.4 ps at
FF in the baseline). An input source of the encoder core therefore
needs at least 10 ps of minimum delay after the mean clock arrival at
the fast corner, which a register's clock-to-output delay gives; a
source that is faster than the ``BUFx4_ASAP7_75t_L`` driver at 0 ps
does not meet it. The fast Liberty models carry the hold requirement
of every input as an arc (157 ps after the ``clk`` edge at the pin for
``src_data[90]`` at the smallest slews in the baseline), so the chip's
timing run checks it against the real source.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. You can assert
and release either one asynchronously. Each passes a two-stage
synchronizer on the clock of its domain, so a domain enters and leaves
reset only while its clock runs. Hold each reset low for at least 4
cycles of its clock, which is 4 ns for ``rst_n`` and 40 ns for
``ring_rst_n`` (Specification of ibc_search, section Resets).

At power-up and after scan shift, assert both resets. ``ring_rst_n`` must
stay low until ``ring_clk`` has run for 4 cycles with it low, and you can
then release the two in either order or together. The core may leave
reset earlier, also before ``ring_clk`` runs, because after its own reset
it acts on the ring only once it has seen ``ring_rst_n`` high, and by
then the ring's reset has cleared any request left in the ring.

You can reset one domain alone:

* A core reset empties the engine, clears the pending and active
  configuration and the tile count, and sets the taken tag to FF hex.
  The core then waits for a new update with tag 0. The ring keeps
  running and its shadow stays as it is. An update with tag 0 that is
  in transfer at the reset can become tile 0's configuration (see
  Configuration).
* A ring reset clears the ring register and the transfer request. It
  leaves the shadow and the whole core untouched, so the core keeps
  searching with its active and pending configuration.

Configuration
-------------

The ring register is 64 bits long. For each update:

1. Shift the configuration word in with ``ring_shift`` high for 64
   rising edges of ``ring_clk``.
2. Raise ``ring_load`` with ``ring_shift`` low for one edge. The block
   copies the word into its shadow and starts the transfer to the core.
3. The ring register now holds the status word, which shifts out while
   you shift in the next word.

At the rated clocks a load at the first to fifth rising edge of
``ring_clk`` after a load that started a transfer is ignored, and the
status word that follows it has its busy bit set. A load at the sixth
edge or later is taken, so a host that shifts a full word between two
loads never meets a transfer in progress. ``ring_clk`` may stop between
transfers, from the sixth edge after a load on, and every edge count in
this section counts running edges.

Load the update for tag k + 1 only after a status word has returned tag
k as taken (FF hex before tag 0 after a core reset), and load each tag
once. An update whose tag is not the next one due, or that arrives while
an update is already pending, is discarded.

The taken tag crosses to the ring in Gray code and passes a filter that
takes a value only when two successive samples agree. A status word
therefore always holds a tag that the core has held, never a mix of
two, and a new taken tag reaches the status from the fourth rising edge
of ``ring_clk`` after the core changes it.

After a ring reset a load at the first three edges that the ring takes
(counted from the first edge after its reset, Specification of
ibc_search, section Resets) shows FF hex, whatever tag the core holds,
and one from the fourth edge on the core's tag.
Shift a whole word after a ring reset before you load, and you never see
this FF. Do not read an FF taken in those three edges as a core reset.

On a shared ring the blocks are chained from ``ring_out`` to the next
``ring_in`` and see the same ``ring_shift`` and ``ring_load``. A load
therefore reaches all blocks on the ring. Shift a full word to each
block for each load, and give a block that needs no update a word whose
tag is not due, which it discards. A core reset makes tag 0 due, and a
word with tag 0 loaded just before it can become tile 0's configuration
(Specification of ibc_search, section Resets). Such a poll word is
therefore safe only with a tag other than 0 and the next due one, for
example the tag taken last plus 80 hex, or 1 where that sum is 0. Before
you reset a core, wait for the third ``ring_clk`` edge after your last
load to it: the update of that load is then lost in the reset, and you
load tag 0 again once the status shows FF.

For 8,000 cycles per superblock, load ``group_budget`` as 118. The
revision B levels (``ibc_search_compact_meco`` and
``ibc_search_fast_meco``) hold any larger value to 118, so no setting of
the ring takes a superblock over 8,000 cycles at either clock. The
revision A levels accept values up to 120, and above 118 the block and
superblock changes no longer fit in the cycle budget (Plan of
ibc_search, section Throughput). Only the clamp differs, so a host that
loads 118 sees the same results from either revision.

``pat_cols`` counts groups, and with three lanes a group is three
vectors in a row, three groups to each 8 columns (starts 0, 3 and 5).
A pattern of ``pat_cols`` groups is therefore about 8 x ``pat_cols`` / 3
columns wide. The four-lane level ``ibc_search_lp4`` scores groups of
four vectors, two to each 8 columns (starts 0 and 4), so the same
``pat_cols`` spans 4 x ``pat_cols`` columns, 1.5 times as wide. The
block has no register that tells its lane count and no result field
that shows it, so set ``pat_cols`` for the level that the encoder core
is built with: for a pattern of about ``W`` columns, ``pat_cols`` is
``3W / 8`` at three lanes and ``W / 4`` at four. ``pat_rows`` counts
rows at either lane count (Plan of ibc_search, sections Lanes and Four
lanes).

PV latency
----------

Mode decision can schedule on a fixed latency. For a PV beat accepted at
cycle 0, the cost of PV 0 is offered on ``res_data`` in cycle 11 and
that of PV 1 in cycle 12. The figures hold while ``res_ready`` is high
and no other PV beat was accepted in the cycle before. The link takes at
most one PV beat every two cycles.

Results
-------

Each PV gets one PV cost message, and each 8x8 and 16x16 block one best
message, valid or not. Within a kind the order is fixed. PV costs come
in PV order, and best messages come per 16x16 block as its four 8x8
messages in Z order followed by the 16x16 message. The two kinds
interleave freely, so mode decision must sort them by the kind field and
must not assume that a best message comes before a later PV cost. The
fields are given in the Interface of ibc_search, section Result message.

Backpressure
------------

In normal operation ``pv_ready`` is low for most of a superblock. The
engine takes the PV beats of a 16x16 block only while at most one
earlier 16x16 block is still in its main pass, so the PV stream runs
about one 16x16 block ahead of the search, and a PV source that waits
for ``pv_ready`` loses no throughput.

``res_ready`` can be held low for any time, and no message is lost or
reordered. PV cost messages then wait in a queue of 8, and the best
messages of up to two finished 16x16 blocks wait in two slots, while PV
costs always leave first. A PV beat is accepted only while the queue has
room for both of its costs, and the last read of a 16x16 block is issued
only while a slot is free. Once both are full the engine stops, and
``src_ready`` and ``rec_ready`` go low as the buffers behind them fill.
The PV latency above does not hold while ``res_ready`` is low or
messages are still queued.

Any stream can pause at any beat. A pause changes the timing of the
results but not their values.

Scan
----

The block has 8 scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 hold the ``clk`` flip-flops, cut into chains of nearly
equal length, and chain 7 holds the ``ring_clk`` flip-flops. Shift with
``scan_en`` high and both clocks at 10 ns. ``scan_en`` is also the test
enable of the clock gates.

The scan flip-flops are SDFH cells, whose only output is inverted, so
the data inverts at each flip-flop of a chain. A bit that enters
``scan_in[k]`` leaves ``scan_out[k]`` after N shift clocks, inverted if
the chain length N is odd. Likewise, the state of a flip-flop comes out
inverted when the number of flip-flops from it to the end of the chain,
itself included, is odd.

The layout lists the chains, each with its length, its parity and its
flip-flops in shift order, in ``4_scan_chains.txt`` in its results
folder. In the final layout chains 0 to 5 hold 2,625 flip-flops and
invert, chain 6 holds 2,626 and does not invert, and chain 7 holds 159
and inverts.

Power
-----

The block has one supply pair (VDD and VSS, 0.7 V typical). Its supply
pins are the M9 straps of an M8 and M9 mesh, which you feed from the
chip. The mesh was read from the final DEF:

====== ========== ====== =============================== =================
Layer  Direction  Width  Straps of each rail             Count
====== ========== ====== =============================== =================
M9     vertical   2.0    VDD x = 21.82 + 25k,            11 VDD, 11 VSS
                         VSS x = 9.32 + 25k
M8     horizontal 2.0    VSS y = 9.32 + 12.5k,           22 VSS, 21 VDD
                         VDD y = 15.57 + 12.5k
====== ========== ====== =============================== =================

Widths and positions are in um from the die origin. The M9 straps, and
with them the supply pins, run from y = 4.31 um to 276.49 um.

The static drop inside the block must stay below 3% of the supply on
each rail. This limit is the share of the block alone, and it is stated
here because the drops of the levels add. The drop in the package and in
the chip grid above the block comes on top of it.

The block's drop analysis assumes a 16 um bump of each rail every 50 um
on M9, fed as a point source at each bump. The bump map of the chip is
not known at block level, and this is the integration assumption until
it is:

===== ==================== ==================== ==================
Rail  x (um)               y (um)               Bumps on the die
===== ==================== ==================== ==================
VDD   21.82 + 50i          9.32 + 50j           36 (i, j = 0 to 5)
VSS   34.32 + 50i          34.32 + 50j          25 (i, j = 0 to 4)
===== ==================== ==================== ==================

Every bump column lies on an M9 strap of its own rail. A VSS bump row
also lies on a VSS strap of M8, while a VDD bump row lies on a VSS strap
of M8, and the current of such a bump reaches M8 at the VDD straps
6.25 um to either side. The sign-off configuration feeds each bump at up
to three points 6 um apart along its M9 strap. No point of the core is
more than 35.4 um from a VDD bump, but the VSS bumps end at 234.32 um,
so the northeast corner of the core is 59.6 um from the nearest one. If
the chip feeds the block more sparsely, or from other points, the drop
must be analysed again.

Estimates
---------

These figures rest on estimates and must be checked once better data
exists:

* SRAM timing. The fakeram7 macros have typical timing views only, and
  every corner reads the same view. All paths into, out of and through
  the ten macros are therefore estimates at the slow and fast corners,
  although they are derated by 10% in place of the 5% of the cells. The
  same holds for the arcs of the block's Liberty models that pass
  through the macros.
* SRAM power. The macros have no characterized power, so each 256 by
  256 macro is taken as 6 mW and the hash table as 4 mW, 58 mW for all
  ten (limits of the block's sign-off).
* The static drop, which rests on the SRAM power and on the assumed
  bumps.

Hand-off views
--------------

``make views`` writes the views of the baseline layout into
``build/views/ibc_search/`` from the layout results folder
``build/ibc_search/pnr/results/asap7/ibc_search/base/``.
``make views-eco`` writes the same set for the ECO layout into
``build/views/ibc_search_eco/`` from ``build/ibc_search_eco/``. The
GDS is copied, and the router writes the other views from the final
layout:

============= ============================= ==========================================================
View          File                          How it is built
============= ============================= ==========================================================
GDS           ``ibc_search.gds``            copied from the final GDS of the layout
LEF           ``ibc_search.lef``            abstract of the final database, every pin on its layer
netlist       ``ibc_search.v``              final database without tap, filler and decap cells
Liberty       ``ibc_search_slow.lib``,      timing model in mode ``func`` with propagated clocks, one
              ``ibc_search_typical.lib``,   session per corner, from the constraints without
              ``ibc_search_fast.lib``       ``set_driving_cell``
SPEF          ``ibc_search_slow.spef``,     extracted in the session of the corner's Liberty model
              ``ibc_search_typical.spef``,
              ``ibc_search_fast.spef``
SDC           ``ibc_search_func.sdc``,      the constraints of each mode as the timer holds them at
              ``ibc_search_shift.sdc``      the slow corner
============= ============================= ==========================================================

The Liberty models are written without driving cells because the model
writer would otherwise add the driver of the clock port to every arc.
Each corner has a session of its own because a fast model written beside
the slow corner took the slow corner's minimum period. The extraction
rules of the kit hold one model only, so the three SPEF files of one
layout hold the same parasitics. In the mode SDC files the port delays
keep the reference register that the slow corner's clock arrivals chose,
and another corner may choose a different one.

Both targets end with a check of the folder: every view present and not
empty, a GDSII header, a layer on every LEF pin, a netlist with the ten
macros and no physical-only cell, SPEF files of ``ibc_search``, each
mode's ``clk`` period and ``scan_en`` value, and the ``clk`` to
``res_valid`` arc and the ``clk`` minimum period rising from the fast
through the typical to the slow model.

The DEF stays with the layout, in ``build/ibc_search/final/`` from
``make final``. The synthesized netlist has no scan chains and is not a
hand-off view.

ECO database
------------

The kit-update ECO (Run records, ECO 01) starts from the routed baseline
and writes its database, DEF, GDS, netlist and scaled extraction rules
into ``build/ibc_search_eco/``. It differs from the baseline as follows:

* Every instance of a banned cell, the weakest-drive AOI and OAI cells
  with a stack of three or more transistors, is replaced. Where the
  family has a stronger variant the instance is upsized to it, and
  otherwise it is split into two permitted cells of the same Vt, each
  pair proved equal to the banned cell.
* Wire capacitance is 8% higher on M1 to M5 and 5% higher on M6 and M7,
  at unchanged resistance. The ECO's repair, its SPEF files and its
  Liberty models all use the scaled values.

The outline, the macro placement, the pins and their order are those of
the baseline. The ECO has its own sign-off configuration,
``signoff/ibc_search_eco.toml``, which extracts every corner with the
scaled rules, checks the outline, ports, pins and pin order against the
baseline's final DEF, and keeps the baseline's synthesized netlist as
the reference of the equivalence check. Its bump assumption is the one
given under Power.

Its hand-off views are written by ``make views-eco`` into
``build/views/ibc_search_eco/``.

Compact derivative
------------------

``ibc_search_compact`` is the same RTL on a die of 254.88 um square
(64,964 um2), with its core from 4.32 um to 250.56 um on both axes. It
is synthesized and laid out on the updated kit, with no banned cell and
with the scaled wire capacitance, so it needs no ECO. Its build folder is
``build/ibc_search_compact/``, its sign-off configuration
``signoff/ibc_search_compact.toml``, and ``make views-compact`` writes
its hand-off views into ``build/views/ibc_search_compact/``, in the same
set of files as the baseline's. Any layout or check target of the
baseline runs on it as ``make compact-TARGET``.

The ports, the edges and the order within each group are those of the
baseline, which its sign-off checks against the baseline's final DEF.
The spans differ, as read from its final DEF:

====== ============================================= ===== ======== =====================
Edge   Ports                                         Count Layer    Span (um)
====== ============================================= ===== ======== =====================
west   ``pv_*``                                      66    M4       y 71.05 to 86.65
west   ``rec_*``, ``clk``, ``rst_n``                 261   M4       y 103.93 to 166.33
west   ``src_*``                                     259   M4       y 187.69 to 249.61
east   ``res_*``                                     98    M4       y 93.37 to 116.65
north  ``ring_*``                                    6     M7       x 136.14 to 137.42
south  ``scan_en``, ``scan_in``, ``scan_out``        17    M7       x 118.48 to 122.58
====== ============================================= ===== ======== =====================

The hash table stands against the west edge, so the PV and
reconstruction pins lie in front of it, and the block's own wires cross
it on M6. The source stream lies north of it.

The mesh is that of the baseline, placed from the core origin, so its
straps lie at the same positions from the die origin and end at the
smaller core. The drop analysis keeps the bump assumption of the Power
section, fixed to the die origin: 25 VDD bumps (x = 21.82 to 221.82 um,
y = 9.32 to 209.32 um) and 25 VSS bumps (x and y = 34.32 to 234.32 um)
fall on the die, each fed at up to three points along its M9 strap
(``scripts/bump_points.py`` prints them). The north edge lies 45.6 um
above the last VDD bump row.


1.2 GHz grade
-------------

``ibc_search_fast`` is the compact derivative with ``clk`` at 833 ps
(1.2 GHz), for an encoder core that serves 4K72. Die, core, macro
placement, pins, power grid and bump assumption are those of the
compact derivative, so it drops into the same place in the encoder
core. Its build folder is ``build/ibc_search_fast/``, its sign-off
configuration ``signoff/ibc_search_fast.toml``, and ``make views-fast``
writes its hand-off views into ``build/views/ibc_search_fast/``. Any
layout or check target runs on it as ``make fast-TARGET``.

``ring_clk`` and scan shift stay at 100 MHz. The port budgets are those
of the table in Port budgets, in the same absolute times, counted from
the mean clock arrival. At 833 ps and 30 ps of uncertainty an input
leaves 403 ps to its first register inside the block and an output
353 ps from its register. Its port registers stand beside their pins
and within 24.5 ps of the mean arrival (sign-off allows 5% of the
period, 41.65 ps).

The input hold margin is smaller than in the other levels. With the
constraints' ``BUFx4_ASAP7_75t_L`` driver the worst hold path of the
block is an input, ``rec_data[95]`` into its port register, at +1.9 ps
at FF. With an ideal edge at the pins, as in the sessions that write
the Liberty models, the inputs miss hold by 24.1 ps at SS
(``rec_data[117]``, whose port register is clocked 39 ps after the mean
arrival), 15.0 ps at TT and 10.3 ps at FF. An input source must
therefore hold its data at least 25 ps at SS, 16 ps at TT and 11 ps at
FF after the mean clock arrival at the block. A register's
clock-to-output delay gives that, but a source on the same clock leaf
with no logic after it must be checked. The fast, typical and slow
Liberty models carry each input's hold requirement as an arc, so the
chip's timing run checks it against the real source.

Power on the workload at 833 ps is 152.9 mW at TT, of which 104.7 mW is
the macros' estimate (7.2 mW for each 256x256 macro and 4.8 mW for the
hash table, scaled with the clock). The static drop at that power is
1.89% on VDD and 1.59% on VSS with the bumps of the Power section. These
figures are estimates, like every figure that rests on the SRAM views.

Spare cells and revision B
--------------------------

The compact derivative and the grade carry about 170 clusters of spare
cells each (Plan of ibc_search, section Spare cells), so that a later
fix can be made in metal alone. ``make views-compact`` and ``make
views-fast`` add the spare map ``ibc_search_spares.csv`` to the views,
with the name, type, cell and place (um) of every spare and its
cluster. The spares have their inputs tied low and their outputs open,
so they have no function, and the gates are marked dont_touch. Keep
them in any chip-level repair.

``ibc_search_compact_meco`` and ``ibc_search_fast_meco`` are revision B
of those two databases (``make compact-meco``, ``make fast-meco``). Their
cells, places, pins, outline, clock tree and M8 and M9 are those of
their bases, which the sign-off command's frozen check shows, so they
drop into the same place in the encoder core without any change to its
floorplan or grid. Only the ``group_budget`` clamp differs (section
Configuration). ``make views-compact-meco`` and ``make views-fast-meco``
write their views into ``build/views/``, with the spare map, in which
the 24 and 26 spares that revision B uses keep their names.


Low-power base
--------------

``ibc_search_lp`` is revision B with the power options of the Plan of
ibc_search (section Power): each search read enables only the four or
six window banks that it uses, each of the ten macros has a clock gate
of its own beside its clock pin, each bank's read register loads only
after that bank's read, and the register groups that load once a block
have gates of their own. Its build folder is ``build/ibc_search_lp/``,
its sign-off configuration ``signoff/ibc_search_lp.toml``, and ``make
views-lp`` writes its views, with the spare map, into
``build/views/ibc_search_lp/``. Any layout or check target runs on it as
``make lp-TARGET``.

You see nothing of the change at the ports. The die, core, macro
places, power grid and bump assumption are those of the compact
derivative, and every pin has the compact's box, layer and order, which
the sign-off's frozen check compares with the compact's final DEF. The
function at the ports is revision B's: the twelve bench runs of revision
B pass unchanged on its design file, and the sign-off's equivalence,
rtl and gate simulation checks compare its netlist with its RTL. The
port budgets, the latency of 12 cycles and the throughput are those of
revision B.

The clock tree now ends at ten more gates. Each macro's gate stands
within 10 um of its clock pin, and at the slow corner the macros are
clocked between 72 ps before and 39 ps after the mean arrival at the
registers (``make own-checks-lp``, which runs the clock report in both
modes). The scan enable opens every gate, so scan shift clocks every
macro as in the other levels.

On the bench's workload at the typical corner the low-power base draws
110.0 mW, against 128.4 mW for the compact derivative: 74.2 mW in the
macros and 35.8 mW in the standard cells, clock tree included (sign-off
of the level, Run records, Power 02). 12.9 mW of the saving is the flat
clock pin energy of the SRAM views on edges that the gates now remove,
and it is an estimate: without it the total would be about 122.8 mW.
Budget the chip's supply for the compact's figure until compiled SRAMs
give better data. The static drop at the assumed bumps is 1.51% of the
supply on the worst rail, against 1.54% for the compact, on the same
grid and bump assumption, so the supply pins and the bump map above stay
as for the compact.

Four-lane level
---------------

``ibc_search_lp4`` is the low-power base built with four lanes (Plan of
ibc_search, section Four lanes). Its build folder is
``build/ibc_search_lp4/``, its sign-off configuration
``signoff/ibc_search_lp4.toml``, and ``make views-lp4`` writes its views,
with the spare map, into ``build/views/ibc_search_lp4/``. Any layout or
check target runs on it as ``make lp4-TARGET``.

The die, core, macro places, power grid, bump assumption and every pin's
box, layer and order are the compact derivative's, so the block drops
into the same slot as the compact and the low-power base with nothing
changed at its edge. The ports, the ring's words, the result messages,
the port budgets, the latency of 12 cycles and the 8,000 cycles a
superblock are those of revision B.

What changes for you is the search. Each main read scores four vectors
in a row in place of three, so a superblock gets 30,208 scored
candidates in place of 22,656, and about 28,000 distinct vectors in
place of about 19,300 on the bench's workload. The same ``pat_cols``
spans 1.5 times as many columns, and nothing at the ports tells the
lane count, so set ``pat_cols`` for this level as section Configuration
gives. A PV's lane in a PV message is its ``dx`` modulo 4.

On the bench's workload at the typical corner the level draws 114.2 mW:
74.1 mW in the macros and 40.1 mW in the standard cells, clock tree
included, 4.2 mW more than the low-power base (Run records, Lanes 02).
As for the base, 12.9 mW of the macro saving is the flat clock pin
energy of the SRAM views and an estimate, and without it the total would
be about 127.1 mW; budget the chip's supply for that figure until
compiled SRAMs give better data. The static drop at the assumed bumps is
1.54% of the supply on the worst rail (VDD), against 1.51% for the base,
so the supply pins and the bump map stay as for the compact. The clock
tree ends at the same ten macro gates, each within 10 um of its clock
pin, and the port register skew at the slow corner is 27.0 ps against
the 50 ps budget.
