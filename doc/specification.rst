Specification of ibc_search
===========================

``ibc_search`` scores AV1 intra block copy candidates for one encoder
core. It keeps the reconstructed luma of the current and the above
superblock row in a window, scores candidate vectors for every 8x8 and
16x16 block of the source, and returns the cost of each predicted vector
(PV) and the best vector and cost of each block to mode decision. This
page gives the rules that decide every result. Ports, formats and
configuration fields are in the interface description, and the reference
model in ``tb/ibc_model.sv`` follows this page.

Positions
---------

All positions are in luma samples relative to the tile's top-left corner.
Superblock ``n`` of a tile is at row ``r = n / W`` and column
``c = n mod W``, and covers columns ``64c`` to ``64c+63`` and rows ``64r``
to ``64r+63``. An 8x8 block at ``(bx, by)`` (multiples of 8) lies inside
the tile when ``bx < 8*tile_cols8`` and ``by < 8*tile_rows8``. Vectors are
16-bit two's complement values in full samples, and vector arithmetic
(groups and pattern offsets) wraps modulo 2^16.

Window
------

The window holds frame position ``(x mod 512, y mod 128)``. A word covers
row quad ``rq = (y mod 128) / 4`` and column group ``cg = (x mod 512) / 8``.
Its bank is ``(rq mod 4) + 4*(cg mod 2)`` and its address in that bank is
``32*(rq / 4) + cg / 2``. One read takes one word from every bank, which is
a 16-row by 16-column tile starting at any row quad and column group. The
banks are single-ported, so a write takes a cycle from the reads.

Groups
------

A group is the set of ``LANES`` vectors that one window read scores, all
with the same ``dy``. Lane ``l`` scores vector ``(d+l, dy)``, where ``d``
is the group's start. Every vector ``(dx, dy)`` has one home group, whose
start ``d`` follows from ``u = floor(dx/8)`` and ``s = dx mod 8``:

====== ============================== ================================
LANES  group starts (``d mod 8``)     home group of ``dx``
====== ============================== ================================
3      0, 3 and 5                     ``d = 8u`` for ``s <= 2``,
                                      ``8u + 3`` for ``s = 3, 4``,
                                      ``8u + 5`` for ``s >= 5``
4      0 and 4                        ``d = dx - (dx mod 4)``
====== ============================== ================================

The groups of one 8-column unit are numbered ``3u``, ``3u+1`` and ``3u+2``
with three lanes and ``2u`` and ``2u+1`` with four, in order of their
start. Group number ``g`` therefore starts at ``8*floor(g/3)`` plus 0, 3
or 5 for ``g mod 3`` (three lanes), or at ``4g`` (four lanes). With three
lanes the groups starting at 3 and at 5 both hold the vector at 5, which
is then scored twice when both are read. Group numbers wrap with the
vectors, modulo 24,576 with three lanes and 16,384 with four.

For an 8x8 block at ``(bx, by)``, a group's references start at column
``x = bx + d`` and row ``y = by + dy``, and span ``LANES + 7`` columns and
8 rows. They fit in the tile read at row quad ``floor(y/4)`` and column
group ``floor(x/8)``. Other lane counts are not built, and elaborating
the design with one stops with an error.

Validity
--------

A vector ``(dx, dy)`` is valid for the 8x8 block at ``(bx, by)`` of
superblock ``n = (r, c)`` when every condition below holds. With
``x = bx + dx`` and ``y = by + dy`` (exact integers), the reference covers
columns ``x`` to ``x+7`` and rows ``y`` to ``y+7``. Its top-left corner is
in superblock ``(rt, ct) = (floor(y/64), floor(x/64))`` and its
bottom-right corner in ``(rb, cb) = (floor((y+7)/64), floor((x+7)/64))``.

1. The current block lies inside the tile.
2. The reference lies inside the tile: ``x >= 0``, ``y >= 0``,
   ``x + 8 <= 8*tile_cols8`` and ``y + 8 <= 8*tile_rows8``.
3. Coded and delayed: ``rb*W + cb <= n - 5``. This is the 256-sample delay
   of AV1 for 64x64 superblocks.
4. Wavefront: ``rb <= r``, and ``cb <= c`` when ``rb = r - 1``.
5. Residency: ``rt >= r - 1``. If ``rt = r - 1`` then ``ct + 8 >= W``. If
   ``rb = r`` then ``ct >= c - 7``.

Condition 5 depends on positions alone. It drops every reference that
touches a superblock whose window slot a later superblock up to ``n`` may
have replaced. For ``W <= 8`` its last two parts always hold. A tile of
fewer than three superblocks in width has no valid reference at all,
because the window holds only two superblock rows.

Superblock opening
------------------

Superblocks are searched in tile raster order. Superblock ``n`` opens,
and its PV beats can be accepted, only when all of these hold:

1. its source (128 beats) is loaded,
2. superblock ``n - 1`` is open and all its 64 PV beats are accepted,
3. the reconstruction of superblock ``n - 5`` is completely written
   (superblocks 0 to 4 of a tile need none),
4. for superblock 0 of a tile: the pending configuration holds the tile's
   tag, the previous tile's last candidate has left the lanes, and the
   writer has started on the previous tile (the writer's tile queue has a
   free entry).

The writer accepts reconstruction of superblock ``m`` only after
superblock ``m - 1`` has issued its last window read (for ``m = 0`` the
previous tile's last superblock), and only once the tile of ``m`` has
started. It keeps the geometry of the tile that it writes from a
two-entry queue, which a tile start pushes and ``rec_first`` pops.

Together these rules make every result independent of the timing of the
three streams, as long as each stream keeps the beat order of the
interface description.

Hash table
----------

The table has 2048 entries of 39 bits: valid, 20 check bits, and the
8x8 block's column and row in 8-sample units (9 bits each). The hash of an
8x8 block is the CRC-32C (reflected polynomial 82F63B78 hex, initial value
FFFFFFFF hex, final exclusive-or FFFFFFFF hex) of its 64 samples in raster
order, row 0 column 0 first. The index is CRC bits 10:0 and the check bits
are CRC bits 30:11.

Inserts. On opening superblock ``n = (r, c)`` of the tile, the unit
inserts the superblocks that become valid references with ``n``, read back
from the window, in this order:

1. ``(r - 1, m)`` with ``m = min(c, c + W - 5)``, if ``r >= 1``, ``m >= 0``,
   ``m + 8 >= W``, and either ``c >= 1`` or ``W = 5``;
2. ``(r, c - 5)``, if ``c >= 5``.

Each inserted superblock is completely written at that point, by the
opening rule. Its 64 blocks are inserted in Z order, and each insert
writes ``{1, CRC[30:11], bx/8, by/8}`` at index ``CRC[10:0]``, replacing
what was there. The inserts of ``n`` follow every lookup of ``n - 1`` and
precede every lookup of ``n``.

Lookups. With ``hash_en`` set, each 8x8 source block of the superblock is
looked up once. A lookup hits when the entry at its index is valid and
its check bits equal ``CRC[30:11]`` of the source block. The hit's vector
is ``(8*col - bx, 8*row - by)``.

Clear. At each tile start every entry is made invalid. The clear starts
after the previous tile's last lookup and ends before the new tile's first
insert.

Known weakness: at a row start, entries from the end of the above row
can still hide an older valid copy of the same block value.

Candidate list
--------------

Each 16x16 block ``j`` of superblock ``n`` has a list of groups, formed
in this order and cut to ``B = clamp(group_budget, 8, B_max)`` entries,
with ``B_max`` = 118 in revision B and 120 in revision A (see Revisions):

1. the groups of its eight PVs: 8x8 block 4j PV 0 and PV 1, then 4j+1, 4j+2
   and 4j+3;
2. with ``hash_en``: the group of each hash hit, for 8x8 blocks 4j to 4j+3
   in order, hits only;
3. the pattern: with predictor ``P`` (PV 0 of block 4j) and ``h`` the
   number of its home group, for row ``m = 0 .. pat_rows-1`` and then
   column ``k = 0 .. pat_cols-1``, group number
   ``h + k - floor(pat_cols/2)`` with ``dy = P.dy + m - floor(pat_rows/2)``.

A group may appear more than once. Every listed group is scored for each
of the four 8x8 blocks, and a repeated group changes no result.

Costs
-----

For a vector ``v`` and an 8x8 block with predictor ``p`` (its PV 0):

* ``SAD8`` is the sum of the 64 absolute differences between the source
  block and the reference block.
* ``rate(v, p) = min(|v.dx - p.dx|, 127) + min(|v.dy - p.dy|, 127)``.
* ``cost8 = SAD8 + lambda * rate(v, p)``.

For a 16x16 block with predictor ``P``, ``SAD16`` is the sum of the four
SAD8 values of the vector over the block's four 8x8 blocks, and
``cost16 = SAD16 + lambda * rate(v, P)``. A vector counts for the 16x16
result only where it is valid for all four 8x8 blocks.

PV cost: each PV is scored on its own 8x8 block with that block's
predictor, so PV 0 has a rate of 0. It is valid when the PV is valid for
that block.

Best: among the valid candidates of the block's list, the lowest cost
wins; on equal cost the lower dy wins, then the lower dx (signed).

Throughput
----------

A PV beat is scored first on its own 8x8 block (the PV first read). Each
16x16 block then needs ``4*B`` window reads. With ``B = 118`` a superblock
takes ``16*(8 + 4*118) = 7680`` reads, 128 window writes and at most 32
refresh reads, 7,840 cycles, which leaves 160 cycles of the 8,000 for
block and superblock changes. Its main passes make 7,552 reads, so each
lane scores 7,552 candidates, whatever the number of lanes.

A tile start clears the hash table with 2,048 writes, and with
``hash_en`` set the new tile's first lookups wait for the clear. A tile
change therefore adds at most 2,100 cycles to the superblock that opens
the tile, and at most 100 with ``hash_en`` clear. These cycles come out
of the 2% left for frame and tile overhead (Plan of ibc_search, section
Clocking).

PV latency
----------

A PV beat accepted at a rising edge of ``clk`` (cycle 0) has the cost of
its PV 0 offered on ``res_data`` with ``res_valid`` high from cycle 11 and
that of PV 1 from cycle 12, provided that ``res_ready`` is high and no
other PV beat was accepted in the cycle before. The PV first read has
priority over every other window access and the PV cost message over
every best message.

Speed grades
------------

The block is built from one RTL at two core clocks. The standard grade
runs ``clk`` at 1.0 GHz and serves 4K60. The fast grade
(``ibc_search_fast``, on the compact outline) runs ``clk`` at 1.2 GHz,
a period of 833 ps, and serves 4K72. At 4K72 a frame holds 2,040
superblocks, so an encoder core must finish 146,880 superblocks a second.
At 8,000 cycles a superblock with 2% for frame overhead, as at 4K60,
this takes 1.199 GHz.

Every cycle count on this page holds in both grades. In the fast grade
the PV latency of 12 cycles is 10.0 ns, and a superblock of 8,000 cycles
takes 6.67 us.

The port budgets are times, not shares of the period, because they are
the neighbours' clock-to-output delay and wire. They are the same in
both grades:

=================================== ============ ============
Ports                               Input delay  Output delay
=================================== ============ ============
west streams (rec, src, pv)         400 ps       450 ps
result link (res)                   400 ps       450 ps
configuration ring (``ring_clk``)   5 ns         5 ns
=================================== ============ ============

Scan shift and the configuration ring run at 100 MHz in both grades. The
clock uncertainty is 30 ps for setup and 8 ps for hold in both grades.

The SRAM views have no characterized power, so the power of the block
rests on an estimate for each macro that scales with the clock. At
1.2 GHz it is 7.2 mW for each 256x256 macro and 4.8 mW for the hash
table (6.0 mW and 4.0 mW at 1.0 GHz).

Revisions
---------

Revision B clamps ``group_budget`` to 8 to 118 groups. The encoder
pipeline gives this stage 8,000 cycles a superblock at either clock, and
a budget of 118 takes 7,840 cycles with 160 left for block and
superblock changes (see Throughput). Revision A, as first released,
clamps to 120, so a host that loads 119 or 120 makes a superblock take up
to 8,128 cycles and miss its slot. Nothing else differs between the two.

=========================== ======== ===================================
Level                       Revision How it is built
=========================== ======== ===================================
``ibc_search``              A        from the RTL
``ibc_search_eco``          A        kit-update ECO of ``ibc_search``
``ibc_search_compact``      A        from the RTL, with spare cells
``ibc_search_fast``         A        from the RTL, with spare cells
``ibc_search_compact_meco`` B        metal-only change of the compact
``ibc_search_fast_meco``    B        metal-only change of the fast grade
``ibc_search_lp``           B        from the RTL with the power options,
                                     with spare cells
=========================== ======== ===================================

The RTL holds both revisions. It elaborates revision A unless the macro
``IBC_REVISION_B`` is defined, which the design file of the revision B
levels does. The reference model follows the same macro. The power
options of ``ibc_search_lp`` (macro ``IBC_LOW_POWER``) change no result
at the ports.

Resets
------

Each reset input passes a two-stage synchronizer on its own clock. A
domain is in reset from the second rising edge of its clock at which its
reset input is low, to the second rising edge at which it is high. An
operation at the first of these edges is carried out, those at the
following edges up to and including the second are ignored, and the
next edge takes one again. The registers take their reset values at the
edge after the first. Hold each reset low for at least 4 cycles of its
clock while the clock runs.

While the core is in reset, ``rec_ready``, ``src_ready`` and ``pv_ready``
are low and ``res_valid`` is low. A core reset alone empties the engine:
window, source buffer, hash table (cleared at the next tile start), tracker
state, pending and active configuration, and tile count. The taken tag
becomes FF hex, and the core waits for a new configuration update before
it opens a superblock.

After its own reset the core acts on a transfer only once it has seen
``ring_rst_n`` high, through a two-stage synchronizer on ``clk``, so it
never takes a request that a ring reset has yet to clear. It may
therefore leave reset before ``ring_clk`` runs, provided that
``ring_rst_n`` is low from power-up until the ring has been reset (see
Scan for the state after scan shift). An update with tag 0
loaded while the core is in reset is taken after the reset. One loaded
before the core enters reset is taken after the reset if its tag is 0 and
the core enters reset more than one ``clk`` cycle before the first
rising edge of ``ring_clk`` after the load. It is lost if the core
enters reset at or after the third such edge, and between the two either
can happen, depending on the clock phases and the length of the reset.
An update with another tag in transfer at a core reset is discarded.

While the ring is in reset, ``ring_out`` is low and ``ring_shift`` and
``ring_load`` are ignored. A ring reset clears the ring register and the
transfer request, the request at least one ``ring_clk`` cycle before a
reset of the minimum length ends. It leaves the shadow as it is, so that
a transfer that the core has already seen reads a stable shadow, and it
never creates an update. A core that has seen ``ring_rst_n`` high since
its own reset keeps running on its active and pending configuration, and
still takes an update whose load the ring carried out before its reset.

The taken tag crosses to the ring in Gray code, and a core reset moves
it by more than one step at once. The ring therefore takes a new
synchronized tag into the status only when it has read the same value in
two successive ``ring_clk`` cycles. A status word then always holds a tag
that the core has held (the tag before the reset or FF hex), never a mix
of the two, and a new taken tag reaches the status one ``ring_clk`` cycle
later than it would without this filter.

Scan
----

Scan shift runs both clocks at 10 ns with ``scan_en`` high. Chains 0 to 6
hold the ``clk`` flip-flops and chain 7 the ``ring_clk`` flip-flops. No
chain ends on the first stage of a synchronizer. Scan shift leaves any
state in the registers, so assert both resets after it, with
``ring_rst_n`` low from the end of the shift, as at power-up.
