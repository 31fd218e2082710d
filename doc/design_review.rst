Design review of ibc_search
===========================

The table lists the cases in which the first plan of the engine failed
and how the design now handles it. Findings R1 to R13 changed the plan.
Findings R14 to R18 were later cases that also held against the plan,
and each was fixed in the specification. Findings R19 to R26 come from
the review of the change to three lanes, and R27 from a later reading
of the ring. Severity is high where a result
could be wrong or the engine could hang, and medium where the engine
lost candidates or a margin. The last column names the run that shows
the fix and, in parentheses, the testbench test (``+test=NAME``) that
contains it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - At a tile change a single active configuration judged the last
       candidates of the old tile against the bounds of the new one. The
       table clear at the tile start also wiped entries that the last
       lookups of the old tile still needed.
     - The lanes drain between tiles and the configuration changes in
       the gap. The writer and the refresh keep the geometry of the
       tile they work on in a two-entry queue that ``rec_first`` pops. The clear
       runs between the last lookup of one tile and the first insert of
       the next.
     - Back-to-back tiles that differ in bounds and ``lambda``, at
       reconstruction lags of 0 to 5 superblocks (test ``tiles``).
   * - R2
     - high
     - In a tile eight superblocks wide, superblock 16 (row 2, column 0)
       opened while superblock 15 still read superblock (0, 0). The
       writer could then accept the reconstruction of 16, which
       overwrites the window words of (0, 0).
     - Reconstruction of superblock m is accepted only after superblock
       m - 1 has issued its last window read.
     - Reconstruction sent as early as the interface allows, with all
       results equal to the reference model (tests ``tiles`` and
       ``lags`` at lag 0).
   * - R3
     - high
     - In a tile ten superblocks wide, (r - 1, 0) shares its window
       slot with (r - 1, 8), so a score depended on the reconstruction
       lag.
     - Residency is decided on positions alone. An above-row superblock
       (r - 1, c') is dropped when c' + 8 < W.
     - Ten-superblock-wide tile at lags of 0 to 5 (test ``lags``).
   * - R4
     - high
     - In a tile of 512 columns, block (448, 128) with vector
       (-448, -68) reads rows 60 to 63 from a slot that has been
       replaced. The old rule judged only the bottom-right corner of the
       reference.
     - Residency applies to each superblock that the reference
       touches, and the reference rows must lie at 64(r - 1) or below.
     - Directed cases at that vector and at (-452, -60) in a tile of
       1024 columns (test ``directed``).
   * - R5
     - high
     - The 16x16 cost added four 8x8 costs and so counted four rate
       terms.
     - The lanes accumulate SAD only, and one rate term is taken against
       the predictor of the 16x16 block.
     - Directed case in which the rate term decides the winner (test
       ``directed``).
   * - R6
     - medium
     - Inserting the whole of superblock n - 5 into the hash table also
       inserted above-row superblocks that the wavefront excludes, and
       their entries hid valid copies.
     - Each superblock is inserted when it becomes a valid reference,
       by the rule with min(c, c + W - 5), which also covers narrow
       tiles. The case at a row start remains a known weakness.
     - Repeated-glyph cases (tests ``directed`` and ``lags``).
   * - R7
     - medium
     - The group shapes for 3, 5 and 6 lanes did not fit the read tile.
     - Each lane count has a group shape of its own, and 5 lanes is not
       offered.
     - PVs at every column phase modulo 8 at three lanes, the design's
       default, and at four (test ``directed``). Six lanes are not
       built, so that part stays open.
   * - R8
     - high
     - A second PV beat one cycle after the first reloaded the only PV
       source slot, and the stage table was one cycle short.
     - The PV link takes at most one beat every two cycles, consecutive
       PV beats load their source blocks into different slots, and the
       stage table was recounted.
     - PV beats at the highest rate, with the latency of each PV
       checked against 12 cycles (tests ``directed`` and ``workload``).
   * - R9
     - high
     - A ring load close to a tile start took effect at the next tile or
       the one after. A second load overwrote the first, and the load
       of another block on the ring signalled this one again.
     - Updates carry tile tags. Each tile start takes the update with its
       tag and waits for it, a tag already taken is ignored,
       and the status word returns the last tag taken.
     - Ring driver that loads early, late and twice per tile at random
       phase (test ``ring``).
   * - R10
     - high
     - The core copied the shadow at a tile start, which could be a
       whole tile after the request, and a ring reset in between cleared
       the shadow.
     - The core copies the shadow right after the synchronized request,
       under a four-phase handshake whose paths are bounded by a maximum
       delay.
     - Ring reset and ring load in each cycle of a transfer (test
       ``ring``).
   * - R11
     - medium
     - After a core reset the core took again a configuration that a
       ring reset had already cleared.
     - A core reset clears the configuration and tile count of the core,
       which then waits for a new update. A ring reset does not change the
       core.
     - Reset sequences at the minimum lengths, each followed by
       traffic (test ``resets``).
   * - R12
     - medium
     - The three-input-stack AOI and OAI variants that a kit update will
       ban are xp cells, most of them without a stronger variant, and a
       blanket bar on xp cells in the baseline would hide the ban.
     - The ECO upsizes each banned instance or remaps it with an
       equivalence proof. The baseline gives a reason for each entry
       of its cell list, bars none of these cells in advance, and keeps
       about 30 ps of setup margin at the slow corner.
     - Banned-instance count of the ECO (none) and its sign-off runs
       (Run records, ECO 01, and the release runs).
   * - R13
     - medium
     - Repeated PV first reads and refresh reads of single blocks cut
       the candidates below about 490 per 8x8 block.
     - The first plan kept the SADs of the PV first reads and skipped
       that block in the pass of its group. This design scores the four
       blocks of a PV group again in the main pass, refreshes by reads
       of 16 by 16 tiles and uses a group budget of 118. That gives
       7,552 main-pass candidates per lane and superblock against the
       limit of 7,500 in the specification, in 7,840 cycles plus gaps.
     - The ``sb_cycles`` and ``sb_candidates`` figures of the test
       ``workload``.
   * - R14
     - high
     - In tiles under five superblocks wide the refresh inserted
       superblock n - 4, which the first opening rule does not guarantee
       to be written, and did not insert (0, 0) again, so hash hits
       depended on stream timing.
     - Only (r - 1, m) with m = min(c, c + W - 5) is inserted, so each
       inserted superblock is at most n - 5 and completely written.
     - Tiles of width 1 to 4 with reconstruction as late as the opening
       rule allows (test ``lags``).
   * - R15
     - high
     - A second early configuration update overwrote the pending one,
       and the next tile did not open.
     - An update is copied only if its tag is the next one due and the
       pending register is empty, and any other is discarded. The host
       loads tag k + 1 only after the status word has returned k as
       taken.
     - Ring run that loads k + 2 while k + 1 is pending (test
       ``ring``).
   * - R16
     - high
     - Superblocks cut by the frame edge had no defined beat counts, and
       PV beats carry no block index, so the engine took the PVs of one
       block for those of another, or hung.
     - Each superblock carries 128 source beats, 128 reconstruction
       beats and 64 PV beats, padded outside the tile, and blocks
       outside the tile get invalid messages.
     - Tiles whose width or height is not a multiple of 64 (test
       ``widths``).
   * - R17
     - high
     - The result for an invalid PV, or for a block without a valid
       vector, was not defined.
     - Each PV and each block gets its message with a valid bit, and
       an invalid message carries cost 3FFFF hex and SAD 0.
     - The first five superblocks of each tile, which have no legal
       reference, in all tests.
   * - R18
     - high
     - A ring reset just after a core reset could clear the shadow while
       the synchronizer of the core still showed the request, so the
       core captured a cleared or torn configuration.
     - The ring reset leaves the shadow alone, and only a load changes
       it. The request keeps its reset, and the minimum ring reset of 4
       ``ring_clk`` cycles covers the synchronizer and the copy in the
       core.
     - Ring reset in each cycle of a transfer, and right after a core
       reset (tests ``ring`` and ``resets``).
   * - R19
     - medium
     - Three lanes: the plan said that a pattern of the same width in
       groups spans three quarters of the columns. Three groups cover 8
       columns, so 6 groups span 16 columns, two thirds of the 24 at
       four lanes. Groups stepped by 3 columns would start at 15 and
       reach past the tile.
     - Groups are numbered within each 8-column unit and start at 0, 3
       and 5 only, and the pattern steps by group number. The plan gives
       ``8W/3`` columns for ``W`` groups.
     - The bench's pattern groups at three lanes, compared with the
       model in every run (all tests at ``LANES = 3``).
   * - R20
     - medium
     - Three lanes: the minimum of 7,500 candidates per lane holds only
       if a vector scored twice counts twice. A list of 110 pattern
       groups holds 318 distinct vectors per 8x8 block, 6,784 per lane.
     - The minimum counts lane scores, as the requirements define a
       lane's work (one candidate per cycle). The plan gives the
       distinct count beside it.
     - ``FIGURE sb_candidates`` counted at the lanes (test
       ``workload``).
   * - R21
     - medium
     - Three lanes: a PV at 5 mod 8 lies in two groups, so its lane and
       its group were open, and a rate term taken from the PV that
       formed a group would give a twice-scored vector two costs.
     - The home group of 5 mod 8 starts at 5. The rate is taken against
       the 8x8 block's PV 0 whatever the group, and ``SAD16`` sums raw
       ``SAD8`` values.
     - PV costs and best vectors compared with the model in every run
       (tests ``directed`` and ``workload``).
   * - R22
     - medium
     - The plan gave the tie order only within one read. A running best
       replaced only on a strictly lower cost, or compared unsigned,
       keeps the wrong vector across reads.
     - The running best is replaced by a winner lower in cost, then
       ``dy``, then ``dx``, signed. The specification's rule decides
       every tie.
     - Best messages compared with the model (tests ``directed`` and
       ``workload``).
   * - R23
     - medium
     - A PV first read of the next superblock judged against the bounds
       of the superblock still in its main pass, or of the previous
       tile, gives a different validity.
     - Each read carries its superblock and block index, and a beat of
       the next tile waits at the opening until the lanes drain.
     - Reconstruction lags and back-to-back tiles (tests ``lags`` and
       ``tiles``).
   * - R24
     - medium
     - Three lanes: the strip takes 12 positions in place of 8, which
       adds a selection level on the 2,048-bit read bus, and the lane
       count was to be chosen on the cell count alone.
     - The plan gives the alignment's selection at both settings. The
       trial synthesis records the alignment's cells and the worst
       slack at both, and the layout at three lanes closes the stage.
     - Trial synthesis and layout at three lanes (Run records, run 04
       and after).
   * - R25
     - medium
     - The superblock budget has no margin, and the largest
       ``group_budget`` of 120 gives 8,128 cycles.
     - 120 stays a legal setting for lower frame rates, and the host
       loads 118 at 4K60 (Integration notes for ibc_search, section
       Configuration). The 160 cycles of block and superblock changes
       are measured, not derived.
     - Cycles per superblock at a budget of 118, 7,818 at three lanes
       (test ``workload``).
   * - R26
     - medium
     - The 12-cycle PV latency has no slack, and a window write or a
       queued best message ahead of the PV would make it 13.
     - The PV first read has priority over every other window access
       and the PV cost message over every best message.
     - PV latency measured in every PV beat of the bench (tests
       ``directed``, ``lags`` and ``workload``).
   * - R27
     - high
     - A status word read within a few ``ring_clk`` cycles of a core
       reset could show a mix of the old taken tag and FF hex. A host
       that loads the tag after the one it reads then waits forever.
     - The ring takes a new synchronized tag into the status only when
       two successive samples agree, so every status word shows a tag
       that the core held.
     - Core reset in each ``ring_clk`` phase with a status load in
       every ring cycle around it (test ``status``).

The review found these parts of the plan sound: the bank map, the 16 by
16 tile that covers every group, the n - 5 delay and the wavefront for
64x64 superblocks, the 16x16 test that a vector be valid for all four
8x8 blocks, the width of a hash entry, the outline estimate, the number
and pitch of the west pins, the read bus against the routing tracks, the
port budgets, the SLVT share and the single-stage timing, while the
static IR drop could be judged only once the integration notes state the
bump pitch.

Power section
-------------

The Power section of the Plan (the base ``ibc_search_lp``) is an
architecture change, so it had a review of its own. Findings P1 to P5
were made on the job before its limits were locked, and P6 to P11 by a
reviewer who had no part in the section and read the requirements and
the whole plan with it. Severity is high where a result could be wrong
or a goal missed, medium where a target was at risk or a hazard needed
a rule, and low for a wording fault.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The compact draws 128.4 mW, so 116.0 mW needs 12.4 mW, and gating
       idle macro clocks saves 10.8 to 12.0 mW on the SRAM views' flat
       clock energy alone. The power goal would be decided by
       uncharacterized SRAM energy.
     - A second goal on the power outside the macros, at most 39.0 mW.
       The macro clock pin part of every saving is recorded apart and
       called an estimate. A search read needs four banks when its
       rows start on a row quad boundary and six otherwise.
     - Run records Power 01 and Power 02, and the sign-off goals of
       ``ibc_search_lp``.
   * - P2
     - medium
     - With a goal pending, a release run fails, so release 1.4 could
       not be one run of seven levels.
     - On a miss after three recorded attempts the six released levels
       run with ``--release`` and ``ibc_search_lp`` without it
       (``LP_SIGNOFF_FLAGS``), and the README marks it not signed off.
     - Release 1.4 run record.
   * - P3
     - medium
     - A bank read meeting a write on one edge can't be driven, since the
       window grants a write only without a read. Of 256 enable patterns
       only the four-bank and six-bank search reads, the all-bank hash
       read and the eight single-bank writes occur.
     - Reads and writes stay exclusive in each cycle. The tests read a
       bank in the cycle after its write, to the same word and another,
       and write while a read of that bank is in flight, over every
       pattern that occurs.
     - ``make power-window``, which fails on both of its bad cases.
   * - P4
     - medium
     - CI took 17 min 5 s against an aim of 20 minutes, and a fourth
       flow through placement with early sign-off and equivalence would
       pass it.
     - The 1.2 GHz grade's placement, whose RTL and scripts are those of
       release 1.3, moves to the release run.
     - Clean-clone CI time in the README.
   * - P5
     - medium
     - A reviewer of the power section alone would lack the bank map and
       the stage table, and could not check the enable timing or the
       bank count.
     - The reviewer gets the requirements and the whole plan.
     - Findings P6 to P11.
   * - P6
     - medium
     - With gated clocks a bank that a read should have enabled but did
       not keeps a real word instead of returning an unknown one. A
       decode that drops the third row quad (rows starting at dy = 5)
       leaves banks 3 and 7 stale, and the lanes score a plausible but
       wrong SAD that flat content would not show.
     - The window test keeps its own copy of the banks and checks every
       word of the enabled banks and every held bank at every read.
     - ``make power-window`` (all 16 search read patterns, random start
       quads and groups across the wraps) and its bad case without the
       third quad, which fails.
   * - P7
     - medium
     - Without the 12.9 mW of macro clock pin energy the block would
       draw 123.7 mW, so the 116.0 mW goal rests on that estimate, and
       the plan's total was not marked as one.
     - The total is called an estimate, and the records give it with and
       without the macro clock pin part.
     - Run record Power 02.
   * - P8
     - medium
     - The plan cited a lead of the gated macro clock over the registers
       without stating it, and the read registers' margin counts from
       the macro's clock.
     - The Plan states the window for the macro's clock (50 ps of hold
       at its inputs, 196 ps before its outputs change) and how the gate
       is hung on the tree. The clock report prints each gate's and
       macro pin's arrival against the registers.
     - ``make own-checks-lp`` (clock report at both corners in both
       modes), and the sign-off's setup and hold.
   * - P9
     - medium
     - The hash table's gate enable was not named. A gate that followed
       the hash setting would skip the table clear of a tile with
       hashing off, and the next tile would hit stale entries.
     - Every gate takes the signal that drives its macro's chip enable.
       The table's enable includes its clear writes.
     - ``make power-edges``: the hash table's 3,008 edges on the
       workload include the 2,048 clear writes of the tile.
   * - P10
     - low
     - "No macro takes an edge during reset" is one edge off, since the
       enables reset at the first edge of the synchronized reset.
     - The Plan says so.
     - ``make power-window`` fails if a macro takes an edge while reset
       is held after that edge.
   * - P11
     - low
     - The section spoke of a search read's "eight references", and the
       specification's level table did not list ``ibc_search_lp``.
     - Both corrected.
     - Plan, section Power, and Specification, section Revisions.

The reviewer found these parts of the section sound: the choice of four
or six banks, at every start quad and across the row quad and column
group wraps, with no row taken from a held bank; the stage timing, with
no stage added; a read after a write and a write after a read of one
bank; the power arithmetic and both goals on the stated figures; the
edge counts against the bank scheme; scan shift with every gate open;
the gated register groups, which are written before they are read as
in revision B; and throughput and the 12-cycle latency.

Four lanes section
------------------

The Four lanes section of the Plan (``ibc_search_lp4``) changes the
architecture of the low-power base, so it had a review of its own.
Findings L1 to L5 were made on the job before its limits were locked,
and L6 to L11 by a reviewer who had no part in the section and read the
requirements and the whole plan with it. Severity is as for the Power
section.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - A design file carries defines only, and the testbench overrode
       the design's ``LANES`` under ``IBC_LANES``, which the sign-off
       bench does not allow and a netlist cannot take. All twelve
       gate-level runs of a four-lane level would fail, and without the
       define the model stays at three lanes (``FIGURE lanes 3``, 22,656
       candidates).
     - ``IBC_LANES`` sets both the RTL's default of ``LANES`` and the
       model's lanes, and the design is instantiated with no override.
       Nothing else in the testbench changed.
     - Sign-off of ``ibc_search_lp4`` (bench and gate-level runs at four
       lanes), and the three-lane levels' bench figures in the release
       run (release 1.5: the record check passed at all eight levels).
   * - L2
     - medium
     - The sign-off bench cannot bind the lane probe, so its
       ``sb_candidates`` is the model's count. A lane whose mask is
       wrongly cleared would pass the candidate goals.
     - The probed bench of the level runs in CI and in the release run
       and fails unless design and model are at four lanes with at
       least 30,000 candidates scored by the design's lanes.
     - ``make lp4-bench-figures`` (``lane-figures``, with its bad case),
       in CI and in the release 1.5 run; Run records, Lanes 02.
   * - L3
     - medium
     - A release run synthesizes every level from the new RTL and
       compares against that same build, so an edit for four lanes
       that changed a shared three-lane expression would pass every
       released level's checks.
     - The preprocessed RTL of each released design file must equal
       that of release 1.4 (ade87f3).
     - ``make frozen-rtl`` in CI, and ``frozen-rtl-case`` on an edited
       expression of the validity unit.
   * - L4
     - medium
     - "No vector repeated" was false. The list puts the PV groups first
       and the pattern repeats each PV's own group, so repeats remain at
       four lanes too.
     - The claim is dropped, and the distinct vectors are counted with
       the model at both lane counts.
     - ``make distinct-vectors`` (19,305.6 and 27,964.8 distinct vectors
       a superblock); Run records, Lanes 02.
   * - L5
     - medium
     - A fourth lane adds about 3.1 mW, so the total meets 116.0 mW only
       through the 12.9 mW clock pin estimate of the SRAM views (about
       126 mW without it).
     - The goal outside the macros is the characterized one, and the
       total without the estimate is given beside the goal and stands
       as an open item if the total needs the estimate.
     - Run records, Lanes 02, and the README's open items.
   * - L6
     - medium
     - The requirements speak of about 31,500 candidates a superblock at
       four lanes ((8,000 - 128) x 4). The schedule scores 7,552 x 4 =
       30,208, 472 an 8x8 block, because 320 cycles of a superblock
       score nothing new.
     - No change. The 320 cycles are the block and superblock changes,
       the refresh reads and the PV first reads of section Throughput,
       and the specification's goal is at least 30,000. Shortening the
       block change would change revision B's clamp of 118 and the
       released RTL.
     - Sign-off bench figures ``sb_candidates`` 30,208 and ``sb_cycles``
       7,818.
   * - L7
     - medium
     - The requirements fix the outline at a starting utilization of
       53%, and the section starts placement at 65.9% with no word on
       the rule. At 53% the die would be about 283 um, over the die
       goal.
     - The section derives the die that 53% would need and keeps the
       compact's outline by the level's goals, as the compact did.
     - Floorplan check (60% to 70%) and the sign-off goal
       ``die_area_um2``.
   * - L8
     - low
     - From 37,980 um2 after synthesis to 41,531 um2 after placement
       the section named the steps but gave no areas, and "the fourth
       lane adds 4,123 cells" counted the growth of the other lanes.
     - The section gives the area at each step from the layout log, and
       the lane growth as the new lane plus the other three.
     - Plan, section Four lanes, Cells.
   * - L9
     - low
     - The cut between the alignment and the lanes carries about 2,500
       signals against 2,420 horizontal tracks of the band, which the
       section did not count.
     - The section counts the cut and names M6 over the bank rows for
       the rest.
     - Global route of the first layout, no overflow (Run records,
       Lanes 01).
   * - L10
     - low
     - No register or result field tells the lane count, so a host that
       keeps its three-lane ``pat_cols`` searches 1.5 times as wide a
       pattern with no error.
     - The integration notes give ``pat_cols`` for each lane count and
       tell the host to set it for the level that the core is built
       with. No status field was added, since the ring's words are
       those of the released levels.
     - Integration notes, section Configuration.
   * - L11
     - low
     - In section Compact outline, "2c + e = 191.34 - 166.25 - g" gives
       20.77 um, not the 55.34 um that c = 27.67 um needs.
     - Corrected to 59.66 - g.
     - Plan, section Compact outline.

The reviewer found these parts of the section sound: the cell table and
its differences; the die, core and macro areas; the power estimate
(38.93 mW outside the macros, 113.08 mW in total and 125.95 mW without
the clock pin saving), with the 64 more strip flip-flops and the wider
compare bounded at about 0.3 mW; the 8 by 11 strip at every start; the
eight positions of the alignment and the six compares of the lanes;
the unchanged stage table and PV latency; the bank enables with an
11-column strip; the schedule of 8,000 cycles with 7,552 candidates a
lane; the home group of a negative ``dx``; the gates of the fourth
lane; and the lane count define. The section gave setup at the slow
corner alone; hold, drop, the SLVT share and slew at four lanes are
those of the sign-off (Run records, Lanes 02).
