Plan of ibc_search
==================

``ibc_search`` is a flat block of about 61,000 cells and ten SRAM macros
on ASAP7. It takes three streams from the encoder core on its west side,
keeps the reconstructed luma of two superblock rows in a window of eight
banks, scores three candidate vectors per cycle and returns PV costs and
best vectors on its east side. The rules that decide the results are in
the Specification of ibc_search, and the ports and formats in the
Interface of ibc_search.

Design
------

Reconstruction beats go through the window writer into the window banks.
Source beats go into the source buffer, which holds the superblock being
searched and the next one. When a superblock opens, the hash unit reads
back the superblocks that have just become valid references (the refresh
reads), computes the CRC of each 8x8 block and inserts it into the hash
table, then looks up each source block of the new superblock.

A PV beat is scored at once. Its 8x8 source block is loaded from the
source buffer into the PV source store, and each of its two PVs makes
one window read (the PV first read). Afterwards the candidate
generator works through the 16 blocks of 16x16 in order. For each it
forms the group list from the PVs, the hash hits and the pattern, and it
issues one window read per group and 8x8 block. A read returns a 16 by
16 tile, from which the alignment stage cuts the 8 by 11 strip that
holds the three references of a group. The three SAD lanes then score
vectors d to d+2 against the 8x8 source block in parallel. Each lane
adds the rate term to its SAD8 and sums the SAD8 values of the four
reads of a group into the SAD16 of the 16x16 block, which gets a single
rate term. The compare stage keeps the best vector of each 8x8 and 16x16
block. The validity unit judges each vector in parallel with the address
path, so an invalid candidate takes the same cycle as a valid one. The
result unit queues the messages and sends them east.

The configuration ring runs on ``ring_clk`` and hands each update to the
core, where it waits in the pending register until its tile starts.

=================== ===================== ==============================================
Unit                Module                Contents
=================== ===================== ==============================================
Ring                ibc_ring              ring register, shadow, handshake, pending and active configuration
Window writer       ibc_window_writer     tile queue, reconstruction acceptance, bank writes
Window              ibc_window            eight banks, read registers, access arbitration
Source buffer       ibc_source_buffer     two superblock slots, PV source store of eight 8x8 blocks
Hash                ibc_hash              CRC-32C, table clear, inserts and lookups
Candidate generator ibc_candgen           group lists, read addresses, superblock opening
Validity            ibc_validity          the five validity conditions per lane
Alignment           ibc_align             strip cut from the read tile
SAD lane            ibc_sad_lane          absolute differences, adder tree, rate term, SAD16 sums
Result              ibc_result            compare, result queue, result port register
Top                 ibc_search            reset synchronizers, connection of the units
=================== ===================== ==============================================

The remaining modules are shared pieces: ``ibc_sync`` and
``ibc_reset_sync`` (synchronizers), ``ibc_clock_gate`` and the two SRAM
wrappers ``ibc_sram_256x256`` and ``ibc_sram_2048x39``.

Clocking
--------

The core clock ``clk`` has a period of 1.000 ns. A 4K frame (3840 by
2160 samples) holds 60 by 34 superblocks of 64x64, the last row only
partly filled, and at 60 Hz that is 122,400 superblocks per second. The
search takes 8,000 cycles per superblock (see Throughput), or 979.2
million cycles per second. At 1.0 GHz the remaining 2% is left for frame
and tile overhead in the encoder core.

``ring_clk`` runs at 10 ns and is asynchronous to ``clk``. An update
crosses from the ring to the core under a four-phase handshake:

1. A load copies the ring register into the shadow and raises the
   request.
2. The core synchronizes the request in two stages, copies the shadow
   into the pending register if the tag is due, and raises the
   acknowledge. After its own reset it does both only once it has seen
   ``ring_rst_n`` high through a two-stage synchronizer on ``clk``.
3. The ring synchronizes the acknowledge and lowers the request. The
   core then lowers the acknowledge, and the ring sees it low, which
   ends the transfer.

The request resets low, and the ring reset leaves the shadow as it is.
The ring's reset reaches the request only through the ring's own
synchronizer, so at power-up, or after scan shift, the request and the
shadow hold any value until that reset clears the request. A reset of
the minimum length, 4 ``ring_clk`` cycles, clears it at least one
``ring_clk`` cycle before ``ring_rst_n`` rises, and the core's own
synchronizer of ``ring_rst_n`` keeps the core from acting on the ring
until then, even when the core leaves reset first or before ``ring_clk``
runs. The flag that it sets stays set through a later ring reset alone,
so an update that the ring loaded before that reset is still taken. A
request that the core acts on was therefore raised by a load, and the
shadow is held stable from that load while the request is high, so the
core reads it without a synchronizer. The taken tag goes back to the ring in Gray
code through a two-stage synchronizer, for the status word. Each path
between the two clocks (shadow to pending register, request, acknowledge
and taken tag into their first stages) is bounded by a maximum delay of
1.0 ns, one core period, and has no hold check. The shadow therefore
settles at least one core cycle before the synchronized request can
enable the copy, and the Gray bits of the taken tag arrive well within
one ``ring_clk`` period of each other.

A tile start moves the Gray tag by one bit, but a core reset moves it
from the code of the tag before the reset to 80 hex (FF in binary) at
once, and a sample taken while those bits arrive can hold a mix of the
two. The ring therefore keeps the last synchronized value in a register
and passes a sample to the status tag register only when it equals the
last one. Because the bits settle within the 1.0 ns bound, at most one
sample around a change can be mixed, and two equal samples in a row are
a tag that the core held. A load captures the value that the status tag
register takes at the same edge. A new tag thus reaches the status word
at the fourth rising edge of ``ring_clk`` after the change (the two
synchronizer stages, the last-sample register and the load), one edge
later than without the filter.

A ring reset sets the status tag register to FF hex, the tag of a core
after reset, which is the right value after a reset of both domains
such as at power-up. For two cycles after the ring reset the
synchronizer reads its own reset value, 0, which the core need not
hold. Three settle flip-flops keep the filter closed until both samples
come from the core, so a load shows FF at the first three edges that
the ring takes after its reset and the core's tag from the fourth on. A host that shifts in
a whole word (64 edges) after the reset before it loads never sees this
FF.

A transfer passes a two-stage synchronizer four times, twice on each
clock. At the rated clocks a load at the first to fifth ``ring_clk``
edge after the load that started it is ignored with the busy bit set,
and one at the sixth edge or later is taken. This is far shorter than
the 64 cycles needed to shift in the next word.

Each reset input passes a two-stage synchronizer on the clock of its
domain, so both domains enter and leave reset on their clock edges.
``ring_rst_n`` also passes one on ``clk``, for the core's flag above.

Two timing modes are closed:

====== ========= ============ ========= =====================================
Mode   clk       ring_clk     scan_en   Use
====== ========= ============ ========= =====================================
func   1.000 ns  10 ns        0         normal operation
shift  10 ns     10 ns        1         scan shift on all chains
====== ========= ============ ========= =====================================

Clock gates are placed on the wide register groups, which load only when
data moves: the stages of each SAD lane, the window writer, the buffers
of the hash unit and the read, strip and source registers. They take
``scan_en`` as their test enable.

Up to 35% of the instances can be SLVT to close the adder tree and the
compare at the slow corner. Flip-flops and clock buffers are always LVT,
which keeps the clock tree and hold repair independent of the SLVT
share.

Memories
--------

All ten macros are kit SRAMs with one read/write port.

============== ================== ===== ============ ====================================
Memory         Macro              Count Words x bits Contents
============== ================== ===== ============ ====================================
Window bank    fakeram7_256x256   8     256 x 256    one word is 4 rows by 8 columns of luma
Source buffer  fakeram7_256x256   1     256 x 256    two superblock slots of 128 words
Hash table     fakeram7_2048x39   1     2048 x 39    one entry per index
============== ================== ===== ============ ====================================

The window holds 512 by 128 samples, which is 2,048 words of 32 samples
and fills the eight banks. The bank of a word is taken from the two low
bits of its row quad and the low bit of its column group (specification,
section Window). Any four adjacent row quads and two adjacent column
groups therefore fall into eight different banks, and one read of all
banks at once returns a 16 by 16 tile at any row quad and column group.

That tile covers any group. The references of a group start at a
column x with x mod 8 equal to 0, 3 or 5 and span 10 columns, so they
end at most 14 columns into the tile. They start at most 3 rows into it and
end at most 10 rows in.

The source buffer takes 128 words per superblock, so two slots fill one
256 by 256 macro. The next superblock loads while the current one is
searched.

A hash entry holds a valid bit, 20 check bits and the column and row of
the 8x8 block in 8-sample units. A tile is at most 512 units wide and
high, so column and row take 9 bits each, and the entry is 39 bits. The
11 index bits and the 20 check bits together use 31 bits of the CRC.

Pipeline and latency
--------------------

Each stage of the read path is one clock cycle. For a PV beat accepted
at cycle 0:

===== ==============================================================================
Cycle Register at the end of the cycle
===== ==============================================================================
0     PV beat accepted into the port register
1     reference position and bank addresses, registered beside the macros
2     address sampled by the macros
3     read data in the read register
4     aligned strip in the strip register
5     absolute differences
6     adder tree, first half
7     adder tree, second half
8     rate term and cost
9     compare, and the message written into the result queue
10    message in the result port register
===== ==============================================================================

The validity unit starts from the position of cycle 1 and works in
cycles 2 and 3, beside the macro access. Its mask then travels with the
data to the compare.

``res_valid`` rises with the cost of PV 0 in cycle 11. The first read of
PV 1 follows one cycle behind, so its cost comes in cycle 12. This meets
the latency limit of 12 cycles of the specification with no cycle to
spare.

Because the limit leaves no spare stage, wire delay can't be absorbed by
adding stages. The floorplan therefore keeps the wires of each stage
short. The address registers and read registers are placed next to the
macros, and the alignment, the lanes and the compare are placed in the
band directly between the bank rows.

The link accepts one PV beat every two cycles because each beat makes
two reads and the window serves one read per cycle. The PV source store
has an entry for each block index modulo 8, which covers the 16x16 block
in its main pass and the next one. A beat therefore loads its source
block into a different entry from the one that the reads of the
previous beat still use.

Throughput
----------

The window serves one access per cycle. The work of one superblock is:

================================================== ===========
Work                                               Cycles
================================================== ===========
window writes (128 reconstruction beats)           128
refresh reads (two superblocks of 16 tiles)        32 at most
PV first reads (64 beats with two PVs each)        128
main-pass reads (16 x 4 x 118)                     7,552
block and superblock changes                       160 at most
total                                              8,000
================================================== ===========

A main-pass read scores one group of three vectors for one 8x8 block. The
7,552 reads give 22,656 candidates per superblock, or 7,552 per lane,
against the minimum of 7,500 per lane in the specification.

The group budget is 118 and not the largest value of 120 because the
first eight groups of each list are the PV groups, which the main pass
scores again for all four 8x8 blocks. The PV first reads therefore add
128 cycles on top of the main pass. At 120 the main pass takes 7,680
cycles, and only 32 cycles would be left for the block and superblock
changes. The host must load ``group_budget`` as 118 (Integration notes
for ibc_search, section Configuration).

Lanes
-----

The number of lanes is the parameter ``LANES`` of ``ibc_search``, and 3
and 4 are built. Each lane scores one vector of a group per read, and
every lane takes a fixed column offset in one shared strip, so no lane
has a shifter of its own.

====== ========================= ================== ==================
LANES  Group                     Starts in each     Strip
                                 8-column unit
====== ========================= ================== ==================
3      3 vectors in a row        0, 3 and 5         8 rows x 10 columns
4      4 vectors in a row        0 and 4            8 rows x 11 columns
====== ========================= ================== ==================

A strip starts 0 to 5 columns and 0 to 3 rows into the 16 by 16 tile, so
it fits at every start. With three lanes the vector at 5 mod 8 belongs
to two groups, and is scored twice when both are read. Its home group,
which holds a PV and gives the PV's lane, is the one that starts at 5
(Specification of ibc_search, section Groups). Five lanes in a row would
score 5 x 7,552 candidates, but at most 8 of every 10 distinct, which is
no more distinct vectors than four lanes give, and 6 is not built.

Schedule and budget. The number of reads does not depend on the lane
count: 7,552 main-pass reads at a budget of 118 groups, 128 PV first
reads, 128 window writes and up to 32 refresh reads, so a superblock
still takes at most 8,000 cycles (see Throughput). Each lane scores one
candidate in each main-pass read, 7,552 per superblock, against the
minimum of 7,500 per lane, and the minimum counts these lane scores.
With three lanes the superblock gets 22,656 scored candidates. A full
8-column unit of three groups repeats one vector, and the pattern also
repeats each PV's own group, so on the bench's workload a superblock
gets 19,306 distinct vectors (301.7 an 8x8 block), against 27,965 of
30,208 at four lanes (Run records, Lanes 02). A pattern of
``W`` groups spans ``8W/3`` columns with three lanes and ``4W`` with
four, so ``pat_cols`` gives two thirds of the width in columns at three
lanes. The host sets ``pat_cols`` and ``pat_rows`` for the lane count
that the block is built with.

Revision A clamps ``group_budget`` to 120, not 118, because a budget of
120 was taken as a legal setting where the frame rate leaves time for it
(7,680 main-pass reads, 8,128 cycles a superblock). The encoder pipeline
gives this stage 8,000 cycles at either clock, so revision B clamps to
118 (Specification of ibc_search, section Revisions). At 4K60 the host
loads 118 in both.

Validity and compare. The validity unit gives one mask bit per lane
from the group's start and the lane's offset, and the mask travels with
the data to the compare. The rate term of a lane is taken against the
predictor of the 8x8 block (its PV 0), whatever group the vector came
from, and ``SAD16`` sums the four raw ``SAD8`` values before the one
16x16 rate term is added. A vector scored twice therefore has the same
cost both times. The compare takes the lowest cost of the valid lanes.
All lanes of a read share ``dy``, and a lower lane has a lower ``dx``,
so a tie within a read goes to the lower lane. The running best of each
8x8 and 16x16 block is replaced only by a winner that is lower in cost,
then in ``dy``, then in ``dx``, with both compared as signed values, so
the order of reads never changes a result. A lane's ``dx`` is the group
start plus its lane number.

Each read carries its superblock and block index through the pipeline,
and the validity of a PV first read is judged against the superblock
of its own beat. A beat of the next tile waits at the superblock opening
until the lanes have drained, so it is never judged against the bounds
of the previous tile. The PV first read has priority over every other
window access, and the PV cost message over every best message.

Datapath band. The alignment cuts one strip of ``8 x (LANES + 7)``
samples from the tile, and the lanes and the compare follow it in the
band between the bank rows, from west to east. With three lanes the
strip takes one of 12 positions (columns 0, 3 and 5, rows 0 to 3) in
place of 8, a 12-to-1 selection of four levels in place of 8-to-1 of
three, on 80 bits of output per row in place of 88. The trial synthesis
records the alignment's cells at both settings, and the layout of the
chosen setting closes the alignment stage at the slow corner. Three
lanes take three quarters of the lane area.

Trial synthesis sets the lane count (Run records, run 04), at
the setting whose cell count comes nearest the planned 50,000. Three
lanes came nearer (61,177 cells against 65,291), so the design is built
with ``LANES = 3``, and 61,027 cells, measured at the freeze, is the
corrected planned size.

Floorplan
---------

The core is a square sized for a starting utilization of 53%, with the
macros counted in. The macros take

    9 x 33.25 um x 84.0 um + 20.33 um x 166.6 um = 28,524 um2.

A core of 270 um by 270 um (72,900 um2) holds 38,640 um2 at 53%. After
the macros and about 190 um2 of tap cells, that leaves about 9,900 um2
for the standard cells, or about 0.2 um2 for each of the 50,000 planned
instances. The die adds 4.86 um on each side (18 cell rows) and is
279.72 um square.

The outline is fixed from the first synthesis of the three-lane RTL of
commit 34e8ac5. Its 61,027 cells take 37,918 um2 with the macros, or
9,394 um2 of standard cells. The scan swap raises this to 39,270 um2
and the tap cells to 39,527 um2, and placement starts at 39,526 um2,
53.4% of a core 272.16 um square (74,071 um2). The core margin is
4.32 um (16 cell rows), and the die is 280.80 um square. The core and
its margin are multiples of 2.16 um, on both the row height and the M4
pitch, so that the macros sit on the placement grid.

::

                          north: ring_*
      +------+---+-------+--+-------+-------+--+-------+------+
  src | SB   |   | B0    |rr| B1    | B2    |rr| B3    |      |
      | MY   |   | MY    |  | R0    | MY    |  | R0    |      |
      +--+---+   +-------+--+-------+-------+--+-------+      |
  rec |  |   |                                        |      | res_valid
  clk |  |HT |       datapath band, west to east      |      | res_ready
  rst |  |MY |                                        |      | res_data
      |  |   |   +-------+--+-------+-------+--+-------+      |
  pv  |  |   |   | B4    |rr| B5    | B6    |rr| B7    |      |
      |  |   |   | R180  |  | MX    | R180  |  | MX    |      |
      +--+---+---+-------+--+-------+-------+--+-------+------+
                          south: scan_*

The kit macros have all their pins on the left edge. The window banks
stand in two rows of four along the north and south edges, and within a
row they form face-to-face pairs whose pins face one vertical channel of
25 um. In the north row a bank in MY stands beside a bank in R0. The
south row is the north row mirrored about the x axis, with its banks in
R180 and MX. Its pins therefore face the same channels, and both rows
turn their read ports towards the datapath band and their write and
address ports away from it. The read registers (rr) and address
registers of the pair are placed in that channel. The datapath band,
104.16 um high (y = 88.32 to 192.48 um), runs from west to east between
the two rows.

A soft placement blockage 12 um wide (x = 101.26 to 113.26 um, the full
core height) lies along the pin edges of banks 0 and 4. All 256 bits of
the write bus reach all eight banks, and their global routes climb to
the north row in this column, where they overflowed through the logic
of the band and the channels. Buffers may still be placed in it.

The source buffer (SB) is placed in the northwest corner and the hash
table (HT) in the southwest, both in MY, so that their pins face the
column east of them. The hash table is inset 18.36 um from the west edge
of the core, which keeps free tracks for the PV pins in front of it and
leaves rows of 14 um beside its 4 um halo, wide enough for tap cells.

The macros stand at these lower-left corners in the final DEF:

============ ======== ========= =========
Macro        Orient   x (um)    y (um)
============ ======== ========= =========
bank 0       MY       68.01     192.48
bank 1       R0       126.26    192.48
bank 2       MY       159.51    192.48
bank 3       R0       217.76    192.48
bank 4       R180     68.01     4.344
bank 5       MX       126.26    4.344
bank 6       R180     159.51    4.344
bank 7       MX       217.76    4.344
source       MY       4.32      192.48
hash table   MY       22.68     4.32
============ ======== ========= =========

The west column is max(33.25, 18.36 + 20.33) = 38.69 um wide, so the
first pair starts at 4.32 + 38.69 + 25 = 68.01 um, and a pair is
2 x 33.25 + 25 = 91.5 um wide. The banks end at x = 251.01 um, which
leaves a column of 25.47 um on the east side for the compare, the result
queue and the result port register. The north row, the source buffer
and the hash table sit on the core edges, and the south row is placed
24 nm above the bottom edge of the core.

The read bus leaves each of the four channels as 512 bits. The macros
block only M1 to M4, so the bus spreads over its pair on M5 and M7.
Over the 91.5 um of a pair these layers give 91.5 / 0.048 +
91.5 / 0.064 = 3,336 vertical tracks, of which the bus takes about 15%.

The pins were counted per edge and layer from the final DEF:

================ ============================================= ===== ==========
Side             Ports                                         Count Layers
================ ============================================= ===== ==========
west, north part src_*                                         259   M4
west, band       rec_*, clk, rst_n                             261   M4
west, south part pv_*                                          66    M4
east, band       res_valid, res_ready, res_data                98    M4
north, middle    ring_*                                        6     M5
south, middle    scan_en, scan_in, scan_out                    17    M5, M7
================ ============================================= ===== ==========

Each stream is placed level with the unit that it feeds, and the whole
result link, ``res_ready`` included, is placed at the east end of the
band. Within a group the pins run from south to north as valid, ready,
first and the data bus from bit 0 upward, with ``clk`` and ``rst_n``
above ``rec_data``, 0.24 um or five M4 tracks apart. The source stream
thus takes 61.9 um of the 84 um beside the source buffer. The ring pins
lie within the middle 20 um of the north edge (x = 149.05 to 150.25 um),
and the scan pins, in no fixed order, within the middle 40 um of the
south edge (x = 120.49 to 160.33 um).

Signals are routed on M1 to M7. M8 and M9 carry power only. The grid has
these layers:

======= =============== ======= ======= ============================
Layer   Shape           Width   Pitch   Note
======= =============== ======= ======= ============================
M1, M2  rails           0.018   0.54    along the cell rows
M5      straps          0.12    5.4     also over the macros, down to their M4 supply pins
M6      straps          0.288   5.4     10.8 over the macros
M7      straps          0.544   12.5    join the horizontal M6 and M8
M8      mesh            2.0     12.5    horizontal
M9      mesh, pins      2.0     25      vertical, the block's supply pins
======= =============== ======= ======= ============================

Widths and pitches are in um, and a pitch is that of one rail. The
kit's rules cap M8 and M9 at 2 um, so the mesh gains metal by the
number of straps. M9 puts a strap of the right net under each bump
column of the assumed 50 um bump grid. M8 has twice as many straps, so
the current of a VDD bump, whose row lies on a VSS strap of M8, reaches
a VDD strap of M8 within 6.25 um.

Measured figures are read from the layout of commit 34e8ac5:

================ ==================== =============================== ===============================
Figure           Planned              Measured                        Read from
================ ==================== =============================== ===============================
cells            about 50,000         61,027 after synthesis          synthesis log
standard cells   9,900 um2            9,394 um2 after synthesis       floorplan log, 37,918 um2 of
                                                                      instances less 28,524 um2 of
                                                                      macros
die              279.72 um square     280.80 um square, 78,849 um2    final DEF
core             270 um square        272.16 um square, 74,071 um2    floorplan log
utilization      53% at the start     53.4% at the start of           placement log, "Design area
                                      placement, 55.8% routed         39526 um^2 53% utilization",
                                      (41,325 um2)                    final report, "Design area
                                                                      41325 um^2 56% utilization"
================ ==================== =============================== ===============================

Compact outline
---------------

``ibc_search_compact`` takes the same RTL to a die of 254.88 um square
(core 246.24 um, 4.32 um margins) on the updated kit of the Kit update
section. It is synthesized with the withdrawn cells barred, and its
layout is timed with the scaled wire capacitance from the start. Its
cells take 39,528 um2 with the macros at the start of placement, 65.2%
of the 60,634 um2 core.

The two rows of banks leave a band of 246.24 - 2 x 84 = 78.24 um
(y = 88.32 to 166.56 um). The hash table (166.6 um) and the source
buffer (84 um) no longer fit one above the other in a column of
246.24 um, so the hash table stands alone in the west column, flush with
the west edge, and the source buffer leads the north row in R0 with its
pins turned west. Across the die, the widths then add up as

    20.33 (hash) + g + 33.25 (source) + 2 x (2 x 33.25 + c) + e = 246.24 um,

so 2c + e = 246.24 - 20.33 - 33.25 - 133.00 - g = 59.66 - g. The gap g between the hash table and
the source buffer is one halo and two rows of the 2.16 um grid,
g = 4.32 um. An east column with tapped rows needs 14 um of rows and two
4 um halos, which would leave channels of 16.7 um, so the east banks
stand on the east edge (e = 0) and each pin channel is c = 27.67 um.

A channel must hold rows of at least 14 um between the two 4 um halos,
so 22 um at the least. Its routing need is that of the pins of its two
banks: 512 read bits, the 256 write bits (each joins the two facing
pins across the channel) and 20 address and control bits, about 790
signals that turn vertical at the pin edges. M3, M5 and M7 give
1 / 0.036 + 1 / 0.048 + 1 / 0.064 = 64 vertical tracks per um, or about
49 after the global router's reserve and the straps, so the signals need
about 16 um of channel. The 27.67 um channel keeps 8 um of it as the
write bus corridor (12 um in the baseline) and leaves 15.67 um of rows
beside bank 1 and bank 5 for the read registers.

The band carries the read buses of both channels to the alignment and
the lanes, and the write bus from the west. Its M4 and M6 give
78.24 / 0.048 + 78.24 / 0.064 = 2,852 horizontal tracks, about 2,420 at
the 15% reserve. The read buses of one side (1,024 bits) and the write
bus make about 53% of that at a cut, against 40% in the 104 um band of
the baseline. With no east column, the result stage lies at the east end
of the band, next to the result pins.

The pin groups keep their edges and order. The source stream lies in
front of the pocket north of the hash table (y = 172.92 um to the core
top), and the reconstruction and PV streams lie in front of the hash
table, whose M6 they cross. The ring and scan pins stay in the middle of
the north and south edges.

The macros stand at these lower-left corners:

============ ======== ========= =========
Macro        Orient   x (um)    y (um)
============ ======== ========= =========
hash table   MY       4.32      4.32
source       R0       28.97     166.56
bank 0       MY       62.22     166.56
bank 1       R0       123.14    166.56
bank 2       MY       156.39    166.56
bank 3       R0       217.31    166.56
bank 4       R180     62.22     4.344
bank 5       MX       123.14    4.344
bank 6       R180     156.39    4.344
bank 7       MX       217.31    4.344
============ ======== ========= =========

The power grid is that of the baseline, placed from the core origin, and
the bump grid stays fixed to the die origin, so that the feed points of
the drop analysis follow the smaller die (VDD bumps at x = 21.82 to
221.82 um, VSS at 34.32 to 234.32 um). The trials that decided these
widths are in the run records.

1.2 GHz grade
-------------

``ibc_search_fast`` is the compact outline with ``clk`` at 833 ps. It
keeps the compact's die, macro placement, pins, power grid and bump
assumption. The first layout at 833 ps on that floorplan met the clock
at global route with no overflow, and no report since has named a cause
in the floorplan, so none of it was changed. The M6 straps over the
macros stay at 10.8 um, since Run 08 found the gain of the wider pitch
to be a placement draw. In release 1.2 global placement arranged the
units of the grade otherwise than in the compact: the result stage stood
in the southwest beside bank 4, not at the east end of the band, so its
port registers reached the result pins through about 140 um of buffered
wire (Run records, Fast 01). Both outlines now place the port registers
beside their pins before global placement (section I/O budgets), so the
result stage is drawn to the east edge in either.

A register-to-register path has 833 - 30 = 803 ps at the slow corner,
against 970 ps at 1.0 GHz. Every stage of the read-path table keeps its
cycle, so the latency stays 12 cycles (10.0 ns). An output has
833 - 450 - 30 = 353 ps from its register, and an input
833 - 400 - 30 = 403 ps to its first register, because the port
budgets are times and not shares of the period.

Synthesis runs at the highest effort. At the medium effort its estimate
of the layout missed 833 ps by 51 ps, and at the highest by 27 ps, all of
it on output paths that the layout buffers. The layout then changes
these settings against the compact outline:

* Repair aims at 55 ps of setup slack, not 40 ps, since the first layout
  lost 13 ps from global route to sign-off and sign-off must keep 30 ps.
* No M6 is kept in reserve for the global router. One gcell edge beside
  the pin edge of bank 6 stayed one track over its capacity of 8 with
  10% or 8% in reserve, because the reserve is taken in whole tracks.
* Port nets that have a buffer are held, so that repair keeps the
  buffer. In the first layout setup repair took out the input buffer of
  ``rec_data[68]``, which sign-off refuses.
* A port register is not pulled up the clock tree onto a net whose edge
  is slower than 50 ps at the slow corner. In the first layout nine
  result registers on one 100 um net got 88 ps at the typical corner,
  where sign-off allows 60 ps.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells may make up 35% of the instances, and LVT is not limited. The
grade places SLVT by path class instead of leaving the choice to repair:

* Synthesis maps with LVT and SLVT cells and uses SLVT on the paths that
  its estimate finds short of the clock.
* Repair in the layout may not choose SLVT cells, so it closes timing by
  sizing and buffering in LVT (and RVT where power recovery finds slack).
* After the repair of the clock tree stage and again before detailed
  routing, every logic cell of a path that still ends under the 55 ps
  margin is swapped to its SLVT twin, if the path is in one of the
  planned classes: SRAM access, alignment, adder tree, rate, compare,
  hash sums and ports. The twins share footprint and pins, so placement
  and routes stay as they are.
* The control and storage units (source store, window writer,
  validity, ring, candidate control) get no SLVT from the layout. After
  LVT repair they keep 54 ps or more at global route.

The share and the leakage that SLVT costs against the LVT twins are
reported by unit (``make fast-vt-leakage``), and the Vt-mix check holds
the share to 35%.

I/O budgets
-----------

================================= ========= =========== ============
Ports                             Clock     Input delay Output delay
================================= ========= =========== ============
streams (west), result (east)     clk       400 ps      450 ps
ring_* (north)                    ring_clk  5 ns        5 ns
all ports in shift mode           10 ns     5 ns        5 ns
================================= ========= =========== ============

The inputs are driven by a BUFx4 and the outputs drive 10 fF. The
minimum delays are 0.

A west input has 1,000 - 400 - 30 = 570 ps to reach its first
register, so each stream input is registered next to its pin. An output
has 1,000 - 450 - 30 = 520 ps from its register, so the result port
register is placed at the east edge.

In the compact outline and the grade the placement of these registers is
not left to the placer. Before global placement the pins of the west and
east edges are placed and held, and each port register of ``src_data``,
``rec_data``, ``rec_first``, ``pv_data`` and ``res_data`` is put in the
free row place nearest to its pin and held there until detailed
placement. The source and result registers then stand about 6 um from
their pins. The reconstruction and PV pins lie in front of the hash
table, so their registers stand beyond its east halo, about 31 um from
the pin. The port register check measures each one on the final layout
from the centre of its pin to the centre of the cell, along x plus
along y, and allows 35 um.

The clock uncertainty is 30 ps for setup (300 ps on ``ring_clk``) and
8 ps for hold. Setup is closed at the slow corner (SS, 0.63 V, 100 C) with
5% on-chip variation, and hold at both the slow and the fast corner (FF,
0.77 V, 0 C). The SRAMs have typical timing views only, so they are
derated by 10% instead of 5%, and their delays at the slow and fast
corners remain estimates.

Static IR drop
--------------

The static drop must stay below 3% of the supply on each rail, which is
21 mV at 0.7 V. The macro powers are estimates, because the SRAMs have
no characterized power:

==================== ====== ===========
Macro                Count  Power
==================== ====== ===========
fakeram7_256x256     9      6 mW each
fakeram7_2048x39     1      4 mW
total                10     58 mW
==================== ====== ===========

The drop also depends on where the chip feeds the block. The bump pitch
assumed for the analysis is given in the Integration notes for
ibc_search, section Power. All figures that rest on the SRAM views, timing and power alike,
are estimates.

The block is one level (flat), so flat timing across a hierarchy does
not arise.

Spare cells
-----------

The bases of the compact outline and the grade carry spare cells, so
that a functional change can be made once their base layers are fixed,
by rewiring in metal alone. The changes to expect in this block are
small:

* A constant or a compare bound in the ring or the candidate generator
  (a budget limit, a clamp, a tile size) changes one or two bits of a
  compare, which takes inverters, XOR gates and a NAND or NOR tree.
* An extra term in a valid or ready condition (validity, result, window
  writer) takes a two-input AND or OR gate, or an AND-OR.
* A changed mux select takes an AOI and an OAI gate and an inverter.
* A new state bit, or a condition delayed by one cycle, takes a
  flip-flop.

One cluster serves one such change. It holds 14 cells of 1.43 um2:

============ ===== =============================================
Cell         Count Serves
============ ===== =============================================
INVx1        2     inversions, select polarity
BUFx2        1     a repeater on a longer patch net
NAND2x1      2     compare and condition terms
NOR2x1       2     compare and condition terms
AND2x2       1     an extra term in a condition
OR2x2        1     an extra term in a condition
XOR2x1       1     equality of a compare bit
AOI21x1      1     mux and AND-OR terms
OAI21x1      1     mux and OR-AND terms
DFFHQNx1     1     a register bit
TIELOx1      1     holds the cluster's inputs low
============ ===== =============================================

Every cell is RVT, so none is an SLVT cell, none is barred by the
updated kit's rule, and none is a weak (xp) cell that the flow bars.

The clusters are inserted after global placement. The core is cut into
squares of 20 um, and each square that holds logic gets one cluster,
anchored at the logic cell nearest to the centroid of the square's
cells. Where the control units (ring, candidate generator, validity,
result) hold 40% or more of a square's cells, the square is cut into
four of 10 um, each with its own cluster. The inputs are tied low by the
cluster's tie cell and the outputs are left open. The gates and the tie
nets are marked dont_touch, so that repair neither sizes nor removes
them, but the flip-flops stay free and are clocked by ``clk``, because a
held flip-flop stops the clock tree builder. Detailed placement then
legalizes the clusters with the logic, and the spares count in the
utilization. The layout writes a map of the spares (name, cell and
place) with the hand-off views.

The count follows from the pitch and from where the control units lie,
about 170 clusters and 1.9% of the logic cell area in either base. Every
logic cell must lie within 25 um of a spare cell, and every cell of a
control unit within 15 um, measured in a straight line between the
cells' placement points. The spare check reports the count by cell, the
area and the largest distance, and fails on a layout without spares, on
a cluster that lacks a planned cell, on a share outside 1 to 2% or over
these distances. The figures of each base are in the run records.

A metal-only change synthesizes the new RTL, takes the fan-in cones of
the registers whose next state changed, maps them onto the spare cells
nearest to those registers, and connects them to existing nets. The
cells of the old cones stay in place with their inputs driven.

Kit update
----------

The kit update after the design freeze bans cells for yield and raises
the wire capacitance by 8% on M1 to M5 and by 5% on M6 and M7, with the
resistance unchanged. A cell is banned when its Liberty function is an
AND-OR-invert or an OR-AND-invert of plain inputs, the pull-up or the
pull-down network of that function holds a series stack of three or more
transistors, and it is the weakest-drive variant of that function within
its Vt (L, R and SL each on their own). A function with a single variant
has that variant banned. Drive is the output's drive resistance, read
from the slow-corner Liberty as the slope of the cell delay over load at
the largest loads, and the derivation stops unless the weakest variant
also has the smallest drive suffix. Three-level cells such as A2O1A1I
are not AOI or OAI functions and stay legal.

The rule is applied by ``eco/banned_cells.py`` to the installed kit at
build time. On the kit of this machine it gives 24 cells in each Vt, 72
in all: AOI211xp5, AOI221xp5, AOI222xp33, AOI311xp33, AOI31xp33,
AOI321xp33, AOI322xp5, AOI32xp33, AOI331xp33, AOI332xp33, AOI333xp33,
AOI33xp33, OAI211xp5, OAI221xp5, OAI222xp33, OAI311xp33, OAI31xp33,
OAI321xp33, OAI322xp33, OAI32xp33, OAI331xp33, OAI332xp33, OAI333xp33
and OAI33xp33, each as ``_ASAP7_75t_L``, ``_R`` and ``_SL``. The baseline
does not bar them, so the ECO has to find and replace them.

The update is applied as an ECO on the routed baseline database
(``make eco``):

1. Derive the banned list, the replacements and the scaled wire
   capacitance (layer RC of the layout and the extraction rules of the
   sign-off corners) from the installed kit by script.
2. Swap each banned instance that has a stronger variant of the same
   function to it.
3. Split the other banned instances into two permitted cells of the same
   Vt, each pair proved equal to the banned cell on every input row, and
   prove the ECO netlist against the baseline's cell by cell.
4. Repair setup, hold, slew and capacitance at the new capacitance, with
   the unchanged cells locked, and route incrementally.

The outline, the macro placement and the pins stay unchanged, and the
ECO has its own sign-off configuration (``signoff/ibc_search_eco.toml``)
with the same limits. The baseline keeps about 30 ps of setup margin
at the slow corner beyond the limit and a low local cell density, so
that the replaced cells fit nearby.

Power
-----

``ibc_search_lp`` is revision B with clock gates added, on the compact
outline, at 1.0 GHz. It keeps the compact's die, pins, macro places,
power grid and bump assumption. Its function at the ports is that of
revision B. The changes are in the RTL under ``IBC_LOW_POWER``, so
revisions A and B elaborate as released. The goals are 116.0 mW on the
workload at the typical corner, 39.0 mW outside the macros and 30 ps of
setup slack at the slow corner.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The compact of release 1.3 draws 128.4 mW on the workload at the
typical corner. ``scripts/power_breakdown.py`` splits the sign-off's
instance table by unit and by class (Run records, Power 01):

=================== ====== ========= ====== ====== ===== ========= ======== ======= =====
Unit                Macro  Macro     Macro  Macro  Clock Registers Combi-   Leakage Total
                    fixed  clock pin other  leak   tree            national
=================== ====== ========= ====== ====== ===== ========= ======== ======= =====
Window              48.00  21.52     1.22   1.03   0.00  4.19      0.06     0.01    76.03
Source buffer       6.00   2.69      0.04   0.13   0.01  1.27      0.36     0.02    10.51
Hash unit           4.00   2.69      0.00   0.13   0.00  0.84      0.38     0.02    8.05
Clock tree (top)                                   8.49                     0.01    8.49
Lanes                                              0.03  4.88      3.28     0.01    8.20
Repair, hold, spare                                      0.20      5.41     0.02    5.62
Alignment                                          0.00  2.35      2.48     0.01    4.85
Scheduler                                          0.00  2.97      0.11     0.01    3.09
Result unit                                              2.89      0.13     0.01    3.03
Other units                                              0.53      0.01     0.00    0.54
Total               58.00  26.90     1.26   1.29   8.53  20.13     12.22    0.10    128.42
=================== ====== ========= ====== ====== ===== ========= ======== ======= =====

The macros draw 87.4 mW. Of it 58.0 mW is the fixed estimate of the
specification, and 26.9 mW is the clock pin energy of the SRAM views,
1.345 pJ on every clock edge whether the macro is enabled or not, so
2.69 mW for each macro at 1.0 GHz. No macro clock is gated, and every
search read enables all eight window banks. The standard cells draw
41.0 mW. Registers take half of it, and about 1.17 uW of that is the
clock pin of each register at every edge, whatever it loads. 6,180
registers sit on the ungated clock. Among them are groups that load
once a block or less: the PV queue of the result unit (768), the
scheduler's PV and hit vector records (768) and the result unit's two
best-vector slots (718).

Techniques
~~~~~~~~~~

* Bank enables by read. A search read uses the eight rows of its
  references, which start at most 3 rows into the 16 by 16 tile (section
  Memories). They lie in the tile's first two row quads when they start
  on a quad boundary and in its first three otherwise, in both column
  groups. So a search read enables four or six banks, chosen from the
  start quad and a new flag of the scheduler (``search_third_quad``,
  formed in cycle 1 beside ``search_rq`` from the low two bits of the
  row offset). A hash read takes the whole tile, and a write its one
  bank. The enables are registered in cycle 1 as before, so no stage is
  added.
* A clock gate in front of each macro. Each of the ten macros is clocked
  only at an edge where its enable is high. The gates of the banks take
  the registered bank enables, the source buffer's gate its registered
  enable, and the hash table's gate the table enable.
* Held read registers. Each bank's 256 bits of the read register load
  only in the cycle after that bank's own read edge, so a bank that a
  read leaves out keeps its word, and the alignment inputs of its rows
  stand still.
* Gates on register groups that load once a block. Each entry of the PV
  queue, each of the two best-vector slots, and each of the scheduler's
  eight PV and hit-vector records and two block records gets its own
  gate, enabled by its old load condition.
* Gates beside their sinks. Each macro's gate is placed beside the
  macro's clock pin when the clock tree is built, where the ungated
  macros had a buffer of their own, so the gated branch is one short
  net.

The workload run of the bench gives the edges that each macro takes
(``tests/power_edges_probe.sv``): 646 per 1,000 cycles for banks 0, 2,
4 and 6, 641 for banks 1, 3, 5 and 7, 31 for the source buffer and 37
for the hash table. The estimated savings are:

======================================== ========= ==============
Change                                   Saving    Class
======================================== ========= ==============
Bank enables and bank clock gates        7.7 mW    macro clock pin
Source buffer clock gate                 2.6 mW    macro clock pin
Hash table clock gate                    2.6 mW    macro clock pin
Gated record, queue and slot registers   2.6 mW    registers
Held read registers                      1.3 mW    registers
Alignment inputs that stand still        0.5 mW    combinational
Gated read-register branches of the tree 0.3 mW    clock tree
Total                                    17.6 mW
======================================== ========= ==============

The 12.9 mW on macro clock pins rests on the flat clock energy of the
SRAM views and is an estimate. A compiled SRAM that is not enabled
draws far less than one that is, so on silicon much of it would be
saved without the gates. The 4.7 mW outside the macros is what the cell
views characterize, and it takes the standard cells to about 36 mW,
under the 39.0 mW goal. The total comes to an estimated 111 mW. Without
the macro clock pin part the saving is 4.7 mW, so the 116.0 mW goal is
met only through that estimate, and every record gives the total with
and without it. The macro
places stay those of the compact, since none of the changes moves a
macro's traffic.

Hazards
~~~~~~~

* Enable timing of a macro gate. The gate holds its enable while the
  clock is high, so the enable must settle before the rising edge at
  the gate. Every gate takes the signal that drives its macro's chip
  enable: the registered bank enables and source buffer enable, and the
  hash table's enable, which is formed from registers of the table's
  pipeline and its clear. A gate that is clocked earlier than the
  registers takes that lead from its enable's path. Each enable is
  timed in both modes with no exception.
* Skew between a gated macro clock and its registers. The macro inputs
  need 50 ps of hold after the macro's clock, and the macro outputs
  change no earlier than 196 ps after it, which the read registers must
  not reach before their own clock's hold. The window of the macro's
  clock against the registers is therefore wide, but a macro clocked
  late against the registers that drive it needs delay on its inputs.
  The gate takes the place of the ungated macro's buffer, beside the
  clock pin, and its clock pin is hung on the register tree at the level
  that leaves hold best at both ends, as for the buffer. Hold repair
  pads what remains. The clock report gives each gate's and macro pin's
  arrival against the mean of the registers at each corner and mode.
* Scan shift. Every gate takes ``scan_en`` as its test enable, so all
  gated clocks run in shift, and the macros take edges with whatever
  enables the chains hold, as in the compact.
* Reset. The bank and macro enables reset low at the first edge of
  the synchronized reset, so no macro takes an edge after it while
  reset is held. The gated register groups have no reset and are
  written before they are read, as in revision B. A bank's read register
  holds an unknown word until that bank's first read, and no read
  selects rows of a bank that it did not read.
* A write in the cycle after a read of the same bank, and a read in the
  cycle after a write. The window grants one access per cycle, so a
  bank never takes a read and a write at one edge. A read after a write
  finds the new word. A write whose macro edge is the capture edge of an
  earlier read of that bank is safe, because the read register samples
  the macro output at that edge and the output changes no earlier than
  196 ps later.
* The unknown word after an idle edge. The bench's SRAM model returns an
  unknown word after an edge without its enable. With gated clocks a
  macro takes no such edge in function mode, and the read registers load
  only after their bank's own read, never after a write or an idle edge.

Four lanes
----------

``ibc_search_lp4`` is the low-power base built with ``LANES = 4``. Its
design file sets the define ``IBC_LANES``, which gives the RTL's
``LANES`` its default and the testbench's model its lane count, so a
netlist and its RTL run on the same bench without a parameter override.
Without the define both stay at three lanes, and the released design
files preprocess to the text of release 1.4 (``make frozen-rtl``). The
level keeps the compact's die, pins, pin order, macro places, power grid
and bump assumption, so the block drops into the same slot of the
encoder core. Its goals add four lanes, at least 30,000 scored
candidates a superblock and 7,500 a lane, 116.0 mW on the workload at
the typical corner, 41.0 mW outside the macros, 30 ps of setup at the
slow corner and a die of at most 78,849 um2.

Cells
~~~~~

The first synthesis of the level, against the four-lane netlist of the
trial synthesis (Run records, run 04, revision A on the first kit) and
the three-lane low-power base, by ``scripts/unit_cells.py``:

=================== ========= ========= ========= ==============
Unit                Run 04,   Low-power Four      Four lanes
                    4 lanes   base      lanes     against base
=================== ========= ========= ========= ==============
(top)               1,445     1,041     1,029     -12
one SAD lane        4,016     3,930     3,988     +58
all SAD lanes       15,938    11,696    15,819    +4,123
``u_align``         9,521     9,871     9,597     -274
``u_candgen``       6,447     6,187     6,025     -162
``u_hash``          11,425    11,826    11,811    -15
``u_result``        7,359     6,156     6,285     +129
``u_ring``          789       918       921       +3
``u_source``        8,230     8,485     8,448     -37
``u_validity``      757       714       772       +58
``u_window``        2,714     2,795     2,791     -4
``u_writer``        660       675       669       -6
reset synchronizers 6         6         6         0
total               65,291    60,370    64,173    +3,803
area, um2           38,113.9  37,417.4  37,979.6  +562.2
=================== ========= ========= ========= ==============

The lanes grow by 4,123 cells, the new lane's 3,974 and 149 across the
other three, and the alignment and the scheduler lose 436 between them,
since four lanes need only two group starts in each 8-column unit. The
total is 6.3% over the base and 1.7% under Run 04, whose result unit
still held its slots and queue by multiplexers, before the clock gates
of the low-power base.

The cells with the macros take 37,980 um2 after synthesis. The layout
log of the first layout gives the area at each step against the 60,634
um2 core:

=============================================== ========= ===========
Step                                            Area, um2 Utilization
=============================================== ========= ===========
floorplan, scan flip-flops swapped in           38,386    63.3%
tap cells                                       39,954    65.9%
global placement with its spare cells           41,270    68.1%
placement repair                                41,531    68.5%
clock tree and its repair                       41,831    69.0%
detailed routing, hold cells                    42,273    69.7%
=============================================== ========= ===========

Global placement thus starts at 65.9%, against 64.9% for the low-power
base and 65.2% for the compact. The 53% of the first outline (section
Floorplan) would need a core of about 75,400 um2 and a die of about
283 um, over the die goal of 78,849 um2 (280.80 um square), so the level
keeps the compact's outline by its goals.

Datapath
~~~~~~~~

The strip is 8 rows by 11 columns (704 bits in each of eight rows of 88
bits). Its start takes 8 positions: columns 0 and 4 of the tile's
8-column unit and rows 0 to 3. The alignment is therefore an 8-to-1
selection of three levels, against the 12-to-1 selection of four
levels at three lanes. Each lane takes the 8 by 8 window of the strip at
its own column offset (0 to 3), as at three lanes, and the lanes' adder
trees, rate terms and costs are those of three lanes. The compare sets
each lane against every other in one level of comparators, six in
place of three, so its depth grows only by the wider AND of each lane's
results, and a tie still goes to the lower lane. The stage table of
section Pipeline and latency does not change, and the PV latency stays
12 cycles.

A PV's home group at four lanes starts at its ``dx`` rounded down to a
multiple of 4, and its lane is ``dx`` modulo 4. The home start needs no
table, so the scheduler keeps one pattern offset in place of three.
The bank enables of the low-power base depend only on the read's row
offset and its column group. The strip's 11 columns still lie in the
two column groups that every search read takes, so four lanes change no
enable, and the window's macros take the same edges on the workload
(``make power-tests-lp4``). The result messages have no lane field, and no
register tells the lane count, so a host that keeps the three-lane
``pat_cols`` searches a pattern 1.5 times as wide with no error. The
host learns the lane count from the level that the encoder core is
built with and sets ``pat_cols`` for it (Integration notes for
ibc_search, section Configuration).

Floorplan
~~~~~~~~~

The lanes stand in the band between the bank rows, east of the
alignment and west of the result stage, as at three lanes. The read
buses of the two channels (2 x 1,024 bits) reach the alignment as
before. The strip fans out to four lanes in place of three, and the
source block (512 bits) reaches four lanes. In the first layout the
four lanes' centroids lie at x = 165 to 168 um, y = 147 to 163 um,
about 14 um west of the three lanes of the base, so the band takes the
fourth lane beside the third rather than past the result stage.

The busiest cut of the band is the one between the alignment and the
lanes. It carries the east channel's read bus west (1,024), the strip
east (704, against 640 at three lanes), the write bus to the east
channel (256) and the source block to the lanes (512), about 2,500
signals against the band's 2,420 horizontal tracks on M4 and M6 at the
15% reserve (section Compact outline). The rest crosses on M6 over the
bank rows, where the banks leave M5 to M7 free. The global route of the
first layout ended with no overflow on any layer; its congestion was
not split by cut.

Power
~~~~~

From the low-power base's breakdown (Run records, Power 02) the three
lanes draw 8.39 mW, 2.80 mW a lane (1.63 mW of registers and 1.17 mW
combinational). A fourth lane and about 0.3 mW more of clock tree for
its 796 registers add about 3.1 mW:

=========================== ========= ================
Class                       Base      Four lanes,
                                      estimate
=========================== ========= ================
macros                      74.16     74.16
clock tree                  7.77      8.07
registers                   15.93     17.56
combinational               12.03     13.20
standard cell leakage       0.10      0.10
**standard cells**          35.83     38.93
**total**                   109.98    113.08
total without the macro     122.85    125.95
clock pin saving
=========================== ========= ================

The standard cells should stay 2.1 mW under the 41.0 mW goal, which the
cell views characterize. The total meets 116.0 mW only through the SRAM
views' clock pin estimate, as in the base, and is about 126 mW without
it.

Outline
~~~~~~~

The compact's outline is kept. The first layout (Run records, Lanes
01) placed at 68.5% with no overflow at global route, +65.5 ps of setup
at the slow corner there and +85.3 ps after routing, so no larger die
was tried. Two further trials fixed a port-named inner net and the edge
of a hold delay cell, and the fourth signed off with +94.6 ps of setup,
114.2 mW in total and 40.1 mW outside the macros (Run records, Lanes
02). The standard cells came 1.2 mW over the estimate above, mostly in
the repair buffers of the top level that drive the strip and the source
block to four lanes.
