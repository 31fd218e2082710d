Interface of ibc_search
=======================

This page gives what you see at the ports of ``ibc_search``: the signals,
the word and message formats, the configuration fields and the outcome
wherever two requests meet on one address or resource. The rules that
decide which candidates are scored are in the specification (sections
Validity, Hash table and Candidate list).

Ports
-----

Every signal is synchronous to ``clk`` unless the table says otherwise.
A transfer on a valid/ready link happens at a rising edge of ``clk`` at
which both valid and ready are high. A valid that is raised must stay
high, with its data unchanged, until the transfer.

============== ===== ====== ==========================================================
Port           Dir   Width  Function
============== ===== ====== ==========================================================
clk            in    1      core clock, 1.0 GHz (1.2 GHz in the fast grade)
rst_n          in    1      core reset, active low, may be asserted asynchronously
rec_valid      in    1      reconstruction beat is offered
rec_ready      out   1      reconstruction beat is accepted
rec_data       in    256    one window word (see Word layout)
rec_first      in    1      the beat is the first beat of a tile
src_valid      in    1      source beat is offered
src_ready      out   1      source beat is accepted
src_data       in    256    one source word (see Word layout)
src_first      in    1      the beat is the first beat of a tile (not used for control)
pv_valid       in    1      PV beat is offered
pv_ready       out   1      PV beat is accepted
pv_data        in    64     two predicted vectors for one 8x8 block
res_valid      out   1      result message is offered
res_ready      in    1      result message is accepted
res_data       out   96     one result message
ring_clk       in    1      configuration ring clock, 100 MHz, asynchronous to clk
ring_rst_n     in    1      ring reset, active low, may be asserted asynchronously
ring_in        in    1      serial configuration in (ring_clk)
ring_shift     in    1      shift the ring register by one bit (ring_clk)
ring_load      in    1      copy the ring register into the shadow (ring_clk)
ring_out       out   1      serial out of the ring register (ring_clk)
scan_en        in    1      scan shift enable, also the clock gates' test enable
scan_in        in    8      scan chain inputs, chain 7 is the ring_clk chain
scan_out       out   8      scan chain outputs
============== ===== ====== ==========================================================

Word layout
-----------

A window word and a source word hold 4 rows by 8 columns of 8-bit luma
samples. Sample (row i, column j), with i in 0..3 and j in 0..7, is in
bits ``[64*i + 8*j +: 8]``.

A superblock (64 by 64 samples) is sent as 128 beats on the ``rec_`` and
on the ``src_`` stream. Beat k (0..127) of a superblock holds the word at
row quad ``q = k / 8`` (rows 4q to 4q+3 of the superblock) and column
group ``g = k mod 8`` (columns 8g to 8g+7). Superblocks follow each other
in tile raster order. Every superblock of a tile is sent in full, also
where it reaches past the tile's right or bottom edge; the samples
outside the tile are padding and are never used in a valid candidate.

``rec_first`` and ``src_first`` are high on beat 0 of superblock 0 of
each tile and low on every other beat.

PV beat
-------

Each superblock gets 64 PV beats, one for each of its 8x8 blocks, in Z
order (see Block index). A block outside the tile still gets its beat.
Its messages have valid 0, but its PVs and the hit of its hash lookup
still join the list of its 16x16 block (Specification of ibc_search,
section Candidate list).

=========== ===================================================
Bits        Field
=========== ===================================================
[15:0]      dx of PV 0, two's complement, in full samples
[31:16]     dy of PV 0
[47:32]     dx of PV 1
[63:48]     dy of PV 1
=========== ===================================================

PV 0 of an 8x8 block is its predictor for the rate term. PV 0 of the
top-left 8x8 block of a 16x16 block is the predictor of that 16x16 block.
The link accepts at most one beat every two cycles.

Block index
-----------

The 8x8 blocks of a superblock are numbered 0 to 63 in Z order. For index
``b`` with bits b5..b0, the block's column within the superblock is
``8 * (4*b4 + 2*b2 + b0)`` and its row is ``8 * (4*b5 + 2*b3 + b1)``.
16x16 block ``j`` (0..15) holds 8x8 blocks 4j to 4j+3.

Result message
--------------

============ ======== ==============================================================
Bits         Field    Meaning
============ ======== ==============================================================
[95:94]      kind     0: PV cost, 1: best vector of an 8x8 block, 2: best of a 16x16
[93]         valid    1: the vector is a valid reference for the block
[92]         pv       PV cost: 0 for PV 0, 1 for PV 1; otherwise 0
[91:84]      tag      tile tag of the configuration in use
[83:72]      sb       superblock index in the tile, raster order from 0
[71:66]      block    8x8 block index in Z order; for kind 2 the index of its top-left 8x8 block
[65:50]      dx       vector
[49:34]      dy       vector
[33:16]      cost     SAD plus rate term, 18 bits; 3FFFF hex when valid is 0
[15:0]       sad      SAD8 or SAD16; 0 when valid is 0
============ ======== ==============================================================

Every PV gets exactly one PV cost message, valid or not; an invalid PV
carries its own vector. Every 8x8 block and every 16x16 block gets
exactly one best message; with no valid candidate it has valid 0, dx and
dy 0, cost 3FFFF and sad 0.

PV cost messages come in PV order (block 0 PV 0, block 0 PV 1, block 1
PV 0 and so on, superblock after superblock). Best messages of a 16x16
block come as its four 8x8 messages in Z order followed by its 16x16
message, block after block. The two kinds interleave freely: a PV cost of
a later block can pass a best message of an earlier one.

Configuration ring
------------------

The ring register is 64 bits wide and clocked by ``ring_clk``. At a
rising edge with ``ring_shift`` high, it shifts towards bit 0 and takes
``ring_in`` into bit 63; ``ring_out`` is bit 0 of the register, so the
first bit shifted in comes out 64 edges later. Blocks on a shared ring
are chained from ``ring_out`` to the next ``ring_in``.

At a rising edge with ``ring_load`` high and ``ring_shift`` low, while no
transfer to the core is in progress, the register is copied into the
shadow, a transfer to the core starts, and the register then holds the
status word below, which shifts out as the next configuration is
shifted in. A load while a transfer is in progress is ignored, and the
register then takes the status word with its busy bit set. A rising edge
with both high shifts and does not load.

Configuration word (ring register and shadow):

=========== ============== ======================================================
Bits        Field          Meaning
=========== ============== ======================================================
[7:0]       tag            tile index (mod 256) that this update is for
[17:8]      tile_cols8     tile width in 8-sample units, 1 to 512
[27:18]     tile_rows8     tile height in 8-sample units, 1 to 512
[35:28]     lambda         rate weight
[40:36]     pat_cols       pattern width in groups, 0 to 16
[46:41]     pat_rows       pattern height in rows, 0 to 32
[53:47]     group_budget   groups per 16x16 block, held to 8..118 (revision A 8..120)
[54]        hash_en        merge hash hits into the candidate list
[63:55]     reserved       ignored; write 0
=========== ============== ======================================================

Status word (ring register after a load):

=========== ============== ======================================================
Bits        Field          Meaning
=========== ============== ======================================================
[7:0]       taken          tag of the tile that the core opened last; FF hex after a core reset
[8]         busy           the load was ignored because a transfer was in progress
[63:9]      0
=========== ============== ======================================================

A tile of ``tile_cols8`` by ``tile_rows8`` units is ``W = ceil(tile_cols8/8)``
superblocks wide and ``H = ceil(tile_rows8/8)`` high.

The core keeps a pending and an active configuration. When a transfer
arrives, the core copies the shadow into the pending register only if the
update's tag equals the taken tag plus one (mod 256) and the pending
register is empty; any other update is discarded. The transfer is
acknowledged either way. At a tile start the core moves the pending
configuration into the active one and the taken tag advances by one. The
host must load tag k+1 only after the status word has returned tag k as
taken (or FF for k+1 = 0 after a core reset), and only once for each tile.
The status word never holds a mix of two tags, and a load captures a new
taken tag from the fourth rising edge of ``ring_clk`` after the core
changes it. A core reset changes it to FF at the first ``clk`` edge after
the core enters reset.

Where requests meet
-------------------

==================================================== ==========================================================
Requests                                             Outcome
==================================================== ==========================================================
window write and window read in one cycle            never: the window serves one access a cycle; PV reads go first, then writes, then other reads
reconstruction of superblock m and reads of m - 1    m is accepted only after m - 1 has issued its last window read
window read of a superblock not completely written   never used by a valid candidate (rules of the specification, Superblock opening)
hash insert and hash lookup                          inserts made at the opening of superblock n come after every lookup of n - 1 and before every lookup of n
two inserts at one table index                       the later insert wins; inserts follow the order given in the specification
table clear at a tile start and inserts              the clear ends before the tile's first insert and starts after the previous tile's last lookup
PV first read and a pattern read                     the PV read goes first; results do not depend on the order
source write and PV source load                      the PV load goes first; the source write waits
two loads for one tile                               the first one taken wins; later ones are discarded by the tag rule
ring load during a transfer                          ignored, busy set in the status word
ring load and tile start in the same cycle           free: the update goes to pending if its tag is due after the start
result messages of the two kinds                     order between kinds is free; each kind keeps its own order
equal costs of two vectors                           lower dy wins, then lower dx (signed); independent of scoring order
==================================================== ==========================================================
