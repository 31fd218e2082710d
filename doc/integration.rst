Integration notes for ibc_search
================================

``ibc_search`` is delivered as one hardened block that contains its
clock trees and power grid. You place it in the encoder core, connect
its three input streams and its result link to the core, put it on the
configuration ring and feed its M9 mesh. The behaviour behind the ports
is in the Specification of ibc_search, and the formats in the Interface
of ibc_search.

Ports
-----

================================== ====== ========= =========== ============
Ports                              Side   Clock     Input delay Output delay
================================== ====== ========= =========== ============
src_* (source stream)              west   clk       400 ps      450 ps
rec_* (reconstruction stream)      west   clk       400 ps      450 ps
pv_* (PV stream)                   west   clk       400 ps      450 ps
res_ready                          west   clk       400 ps
res_valid, res_data                east   clk                   450 ps
clk, rst_n                         west
ring_*                             north  ring_clk  5 ns        5 ns
scan_en, scan_in, scan_out         south  both      5 ns        5 ns
================================== ====== ========= =========== ============

On the west side the source stream is placed in the north part, level
with the source buffer, the reconstruction stream with ``clk``,
``rst_n`` and ``res_ready`` in the middle, and the PV stream in the
south part. Note that ``res_ready`` is on the west side, apart from the
rest of the result link. The ring pins sit in the middle 20 um of the
north edge and the scan pins in the middle 40 um of the south edge.

A delay in the table is the part of the period that the encoder core may
use outside the block, counted from the mean clock arrival at the
block's registers. The minimum delays are 0. The inputs are timed with a
BUFx4 driver and the outputs with a 10 fF load, so a stronger load or a
weaker driver needs a buffer outside the block. The scan ports are timed
in scan shift, where all ports have 5 ns.

Clocks
------

========= ========= =========================================================
Clock     Period    Source
========= ========= =========================================================
clk       1.000 ns  the clock of the encoder core
ring_clk  10 ns     the configuration ring, with no phase relation to clk
========= ========= =========================================================

The block times its two clocks as asynchronous, so you need not balance
them against each other. In scan shift you drive both at 10 ns. The
configuration transfer is the only crossing, and it is synchronized
inside the block.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. You can assert
and release either one asynchronously. Each passes a two-stage
synchronizer on the clock of its domain, so a domain enters and leaves
reset only while its clock runs. Hold each reset low for at least 4
cycles of its clock, which is 4 ns for ``rst_n`` and 40 ns for
``ring_rst_n``.

You can reset one domain alone:

* A core reset empties the engine, clears the pending and active
  configuration and the tile count, and sets the taken tag to FF hex.
  The core then waits for a new update with tag 0. The ring keeps
  running and its shadow stays as it is.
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

A transfer ends within about 7 ``ring_clk`` cycles of the load, so a
host that shifts a full word between two loads does not meet a transfer
in progress. A load during a transfer is ignored, and the status word
that follows it has its busy bit set.

Load the update for tag k + 1 only after a status word has returned tag
k as taken (FF hex before tag 0 after a core reset), and load each tag
once. An update whose tag is not the next one due, or that arrives while
an update is already pending, is discarded.

On a shared ring the blocks are chained from ``ring_out`` to the next
``ring_in`` and see the same ``ring_shift`` and ``ring_load``. A load
therefore reaches all blocks on the ring. Shift a full word to each
block for each load, and give a block that needs no update a word whose
tag is not due (the tag it took last, for example), which it discards.

For 8,000 cycles per superblock, load ``group_budget`` as 118. The field
accepts values up to 120, but above 118 the block and superblock changes
no longer fit in the cycle budget (Plan of ibc_search, section
Throughput).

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
itself included, is odd. The layout run lists the chains, each with its
length, its parity and its flip-flops in shift order, in
``scan_chains.txt`` in its results folder.

Power
-----

The block has one supply pair (VDD and VSS, 0.7 V typical) with its pins
on the M9 straps of an M8 and M9 mesh, which you feed from the chip. The
static drop inside the block must stay below 3% of the supply on each
rail. This limit is the share of the block alone, and it is stated here
because the drops of the levels add. The drop in the package and in the
chip grid above the block comes on top of it.

The analysis assumes a bump of each rail every 50 um on M9, fed as a
point source at each bump. The bump map of the chip is not known at
block level, and 50 um is a customary micro-bump pitch. At that pitch no
cell is more than about 35 um from a feed point of each rail. The mesh
pitch of 25 um puts a strap of the right net under each such bump. If
the chip feeds the block more sparsely, the drop must be analysed again.

Hand-off views
--------------

The top-level ``Makefile`` builds the views in ``build/ibc_search/``.
The layout files come from ``make final``, whose layout results folder
is ``build/ibc_search/pnr/results/asap7/ibc_search/base/``.

========== ================================================ ==================
View       File                                             Target
========== ================================================ ==================
GDS        ``build/ibc_search/final/ibc_search.gds``        ``make final``
DEF        ``build/ibc_search/final/ibc_search.def``        ``make final``
netlist    ``6_final.v`` in the layout results folder       ``make final``
SPEF       ``6_final.spef`` in the layout results folder    ``make final``
SDC        ``flow/ibc_search.sdc`` (the source)             none
LEF        pending                                          pending
Liberty    pending (slow, typical and fast)                 pending
========== ================================================ ==================

The SDC takes the mode (``func`` or ``shift``) from the environment
variable ``IBC_MODE`` and uses ``func`` when it is not set. The
synthesized netlist, ``build/ibc_search/synth/ibc_search.v`` from
``make synth``, has no scan chains and is not a hand-off view.

Estimates
---------

These figures rest on estimates and must be checked once better data
exists:

* SRAM timing, because the macros have typical timing views only.
* SRAM power (6 mW for each 256 by 256 macro, 4 mW for the hash table),
  because the macros have no characterized power.
* The static drop, which rests on the SRAM power and on the assumed bump
  pitch.
