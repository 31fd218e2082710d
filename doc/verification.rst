Verification of ibc_search
==========================

The testbench ``ibc_search_tb`` checks the design against a reference
model of the whole block. The model was written from the Specification
and the Interface of ibc_search, not from the RTL. It keeps the tile's
reconstruction image, judges validity, computes CRC-32C and keeps the
hash table with its insert order, forms the candidate lists and costs,
and predicts every result message. The scoreboard compares each message
kind in its own order and checks that every PV and every block gets
exactly one message.

Runs
----

The twelve runs below are those that the sign-off command builds with
its simulator and repeats for coverage, mutants and the gate-level
netlists. Together they take about 30 to 33 s of simulation. The bench and the
design are built with three lanes, the design's default. Defining
``IBC_LANES`` builds both at another lane count, and all twelve runs
also pass at four lanes.

===================== =================================================================
Run                   Cases
===================== =================================================================
workload              5 by 2 superblocks of screen content, group budget 118, 10 by 11
                      pattern, hash on, streams never starving; prints the figures
backpressure          random gaps on every input stream and random ``res_ready``
widths                tiles 1 to 8, 10 and 16 superblocks wide, heights and widths that
                      are not multiples of 64 (padded superblocks)
tiles                 back-to-back tiles with other bounds, lambda and pattern
directed              the review's vectors (-448, -68) and (-452, -60), rate deciding the
                      16x16 winner, repeated glyphs, every column phase, full PV rate,
                      equal-cost ties, hash hits in every lookup slot; then the group
                      budget case (below)
lags                  reconstruction lag 0 to 5 superblocks, and reconstruction as early
                      as the interface allows
ring                  loads early, late and twice per tile, stale and early tags, load
                      while busy, ring reset and ring load in each cycle of a transfer
resets                a tag-0 update loaded while the core is held in reset, then both
                      resets low together and each released after exactly its minimum,
                      the core first, with the streams offering tile 0: no PV or
                      reconstruction beat and no message for 2,000 cycles, then tile 0
                      loaded and checked; each reset alone in mid-traffic, both
                      together, minimum lengths, first access after reset, core reset
                      then ring reset and back
status                a core reset at 10 phases of ``ring_clk`` (assertion and release),
                      with a status load in each ring cycle from 3 before to 12 after
                      it, each taken tag checked to be one that the core held, then a
                      host that follows the tag rule; run together with resets
four more             backpressure, tiles, ring and resets with other seeds
===================== =================================================================

Figures of the workload run at three lanes:

======================== ======== ===================
Figure                   Value    Limit
======================== ======== ===================
cycles per superblock    7,818    at most 8,000
candidates per lane      7,552    at least 7,500
PV latency               12       at most 12
======================== ======== ===================

The group budget case loads 118, 119, 120 and 127 through the ring,
one 4 by 2 tile each, and reads the list length from the best vector of
a probe block whose best candidate is the last lane of the last group
in its list. The model and the design must both give the clamped budget,
which is the length in groups: 118, 119, 120 and 120 in revision A, and
118 at every setting in revision B (Specification of ibc_search,
section Revisions). The run prints the longest superblock of each tile
(``FIGURE budget_N_sb_cycles``) and, in revision B, fails on any above
8,000 cycles:

============ =========== ===========
Budget       Revision A  Revision B
============ =========== ===========
118          7,808       7,808
119          7,872       7,808
120          7,936       7,808
127          7,936       7,808
============ =========== ===========

Revision B's bench fails on revision A's RTL on the list length (119
and 120 groups against the model's 118). The cycle limit alone would
not: the tile runs with the hash off and no block or superblock change
takes its full time, so revision A stays under 8,000 cycles here even
at 120, below the 8,128 cycles of the Plan (section Lanes).

The candidate count can be taken at two places. With ``IBC_PROBE``
defined, a probe bound into the result unit counts the candidates that
the design's lanes score and that are valid at the compare in the main
passes, the bench asserts for every superblock that this count equals
the model's, and the figure is the design's count. ``make bench`` runs
all twelve runs so. The sign-off command's bench may not bind into the
design, so its runs and the gate-level runs print the model's count,
which the probe runs have shown equal to the design's in every
superblock. The figure in the README comes from the sign-off run.

Coverage and mutants
--------------------

Line and branch coverage and the mutant scores are those of the
sign-off run that the README names. Two mutants survived the mutant
run of the four-lane RTL, and no port showed either of them in the
bench:

* The parity copies of the scheduler not toggled at a block's end. This
  mutant is proved equal to the design at the ports of the candidate
  generator by k-induction at depth 4, with the window address compared
  while a read is requested, and a second proof that the window then
  gives its macros the same pins (``tests/mutant_parity_copy_proof.py``
  on ``tests/cases/mutant_parity_copy.patch``). The proof holds with
  ``scan_en`` low, as in the bench.
* A clock gate of one source store word inverted (word 13, rows 4 to 7
  of store entry 6). The word then takes the same data at the falling
  edge before the rising edge that writes it in the design, so only a
  read of the word at that rising edge can show the mutant. The lanes
  make no such read, because at that edge they take the second word of a
  loading entry from the macro output. A hash lookup reads both words of
  its entry at one edge, and at the edge that writes word 13 entry 6
  holds rows 0 to 3 of the new block and rows 4 to 7 of the old one. No
  lookup of such a mix exists in the Specification of ibc_search
  (section Hash table), where each lookup hashes the 64 samples of one
  source block, and no stimulus at the ports makes the design read one.
  A block is looked up two or more cycles after its second word is
  written. The next block of the same entry lies two 16x16 blocks later,
  and its PV beat is taken only after the main pass of the earlier 16x16
  block has ended. That pass starts only when its four lookups have
  answered, because the hits precede the pattern in its list (section
  Candidate list), and it makes at least 32 reads at the smallest
  budget. Stream gaps, ``res_ready``, inserts, clears, tile starts and
  resets only lengthen these gaps. With ``scan_en`` low, a read at the
  write edge therefore needs a fault in the design itself.

  A monitor bound into the design over all twelve runs of either
  revision counted 53,752 second-word writes (6,716 of word 13) and
  42,808 lookups (5,348 of entry 6). None fell on a write edge of its
  own entry. Each lookup came at least 2 cycles after the write of its
  block, and the next write of the entry at least 47 cycles after the
  lookup. With the mutant, all twelve runs pass in the simulator and in
  Verilator, and with ``tests/cases/mutant_store13_clock_bad.patch``
  (word 13 takes the enable of word 12) the first run fails.

  Two decided proofs now make the argument complete for ``scan_en``
  low, as in every functional run and in the bench (``scan_en`` is the
  scan shift enable, Specification of ibc_search, section Scan).

  1. ``tests/mutant_store13_clock_proof.py`` proves the source buffer
     part by k-induction (depth 8 half cycles, both clock edges): every
     output of the mutated source buffer equals the design's, the lookup
     block at every edge where it is read, under the assumption that
     entry 6 is not looked up at the edge that writes word 13. It finds
     the half-cycle difference at once without that assumption, and
     fails within seconds, with a counterexample, on the bad patch. Its
     second step, a search without invariants for the lookup property
     on a model that keeps the hash table and the source store as
     registers, holds ``cfg_hash_en`` constant and builds four lanes,
     stays undecided at its 20-minute limit, so that script still ends
     FAIL. It is kept as it is and is a listed miss.
  2. ``tests/mutant_store13_lookup_proof.py`` (``make lookup-proof``)
     proves that assumption: the hash unit takes no lookup of entry 6
     in a cycle where word 13 is written. Its model joins the scheduler
     with the design's three lanes, the hash unit and the source
     buffer, lets ``hash_en`` change at every tile start, and leaves
     every other input free. It cuts only what does not order loads,
     lookups and answers, each cut making the model freer than the
     design: the table contents, the store data, the list end, the end
     of the hash clear, the last beat and last load of a source
     superblock, the tile end, the written count test, the insert plan,
     the superblock's last PV beat (any beat of a block whose index ends
     in 7) and the insert hold until a superblock's first lookup. The
     property is proved by k-induction at depth 8 together with 33
     invariants, the chief of which: loaded blocks not yet looked up
     are at most the loads of the outstanding 16x16 blocks, and each
     record's answers plus its lookups in the hash pipeline equal the
     lookups taken of its block, so that a main pass starts only after
     its block's four lookups and the intake takes a block only after
     the block eight before it has been looked up. A cover run then
     reaches a lookup of entry 6, a write of word 13 and a lookup of
     another entry at such a write within 40 cycles, which shows that
     the assumptions leave those events possible. On
     ``tests/cases/lookup_intake_unbounded.patch`` (the intake no
     longer waits for a main pass) the induction fails, and the search
     without invariants (``--pdr``) finds a counterexample to the
     property at step 48 (``make lookup-proof-case``, run in CI). On the
     design the same search stayed undecided: without the phase cuts it
     ran to its 50-minute limit, and with all of them it was stopped
     after 43 minutes, which is why the invariants are written out.

  The hash unit reads ``lookup_source`` only at the edge that takes a
  lookup (its first slot takes ``lk_block`` only then), and no other
  unit reads it, so the two proofs together show that with ``scan_en``
  low no stimulus at the ports makes the mutant differ from the design.
  The mutant still counts as a survivor in the sign-off mutant score.
  With ``scan_en`` high every store clock gate is open and the mutant
  takes each read at the other clock edge, but scan mode has no
  functional result to compare.

The mutant run of ``ibc_search_lp`` draws its own mutants from the
low-power RTL. In the release 1.4 run two survived: the parity copy
mutant above, among the control mutants, and, in the new logic, the
third-quad flag of a PV read (``pv_vector[17:16] != 2'd0`` in
``rtl/ibc_candgen.sv``) stuck at 1. With it, every PV search read
enables the six banks of three row quads, where a read whose rows start
on a quad boundary needs the four banks of two. No stimulus at the ports
shows it, for these reasons, read from the RTL:

* ``search_third_quad`` goes from the candidate generator to the window
  alone, where it only forms the set of banks that a search read enables
  (``search_banks``). The set sets each bank's chip enable and clock
  gate at the read edge, and so which read registers load after it.
* The extra banks, those of the third quad in both column groups, make a
  read at the read's address. A read changes no word of a macro, and the
  window grants one access per cycle, so no write to them is lost.
* Their read registers then hold other words, but the read selects rows
  only from the two quads that hold its eight rows, which the mutant
  leaves enabled. Any later read that selects rows of those banks
  enables them itself and loads their registers at its own read edge. A
  hash read enables all eight banks. Revision B, whose window enables
  all eight banks at every search read and loads every read register,
  passes the same twelve bench runs.

So the mutant changes only the clock edges and power of those banks,
which the bench cannot see. The edge probe does not catch it either: on
the mutant the workload run passes with banks 0 and 4 at 647.0 edges
per 1,000 cycles against 646 planned (+0.1%, tolerance 5%), since few PV
reads start on a quad boundary. The bank probe below was written for
it: it checks each search read's enables against the rows that the
read takes, and fails on the mutant
(``tests/cases/power_banks_pv_third_quad.patch``) at each of the 344 PV
reads of the workload that start on a quad boundary, while the bench
passes. The sign-off's mutant run uses the bench alone, so the mutant
still counts as a survivor in the level's score (29 of 30, control 19
of 20).

The mutant run of ``ibc_search_lp4`` draws its own mutants from the
four-lane RTL, and the same two survived its first run (commit 8abbf18,
without the release bars) and its run at the release bars (29 of 30,
control 19 of 20, ``runs/signoff_excerpt_lp4_release.txt``): the PV
third-quad flag, which the bank probe catches at four lanes as at three
(``make power-tests-lp4``), and the parity copy mutant.

Both proof scripts take ``--design`` with a design file. They read the
RTL with its defines and give the candidate generator, which they
elaborate on its own, the lane count that ``ibc_search`` would give it.
Without the option the RTL is read with no define, and the candidate
generator then takes its own default of four lanes, so the parity proof
of the three-lane freeze had in fact been made at four lanes. Under
``IBC_LOW_POWER`` the candidate generator clocks its record fields
through three more clock gates. The proof replaces each gate, like the
one of stage 1, by its enable on ``clk``, which is exact, because the
gate's latch holds the enable through the high phase of the clock, and
the script fails if a gate drives anything but its registers or another
clock remains. ``search_third_quad`` is compared while a search read is
requested, and the window proof takes it equal from both sides under
that condition. The store word 13 mutant's gate construct is unchanged
under ``IBC_LOW_POWER``.

=============================== ===== ================= ================
Design file                     Lanes Parity proof      Lookup proof
=============================== ===== ================= ================
``design.json``                 3     pass, 110 s       pass, 8 s
``designs/ibc_search_lp.json``  3     pass, 122 s       pass, 10 s
``designs/ibc_search_lp4.json`` 4     pass, 89 s        pass, 10 s
=============================== ===== ================= ================

The parity proof runs at depth 4 (``make parity-proof-base``,
``parity-proof-lp`` and ``parity-proof-lp4``), the lookup proof with its
33 invariants at depth 8 (``make lookup-proof``, ``lookup-proof-lp`` and
``lookup-proof-lp4``). On ``tests/cases/mutant_parity_copy_bad.patch``,
where the main read takes its block position from the other record, the
base case fails at once on ``search_cg``. On
``tests/cases/mutant_parity_copy_gate_open.patch``, where the hit
vectors' gate is always open, the proof finds the hit vectors apart
after one step. On its bad case at four lanes the lookup search without
invariants finds a counterexample (``make lookup-proof-lp4-case``). CI
runs the four-lane parity and lookup proofs and the parity bad case.
The source buffer half of the store word 13 argument
(``tests/mutant_store13_clock_proof.py``) has been run without
``IBC_LOW_POWER`` only.

Low-power logic
---------------

The power changes of ``ibc_search_lp`` and its four-lane derivative
``ibc_search_lp4`` (Plan of ibc_search, sections Power and Four lanes)
have five own tests beside the bench. ``POWER_DESIGN_FILE`` picks the
level (``designs/ibc_search_lp.json`` by default, or
``designs/ibc_search_lp4.json``), and each level keeps its logs in its
own folder (``build/power_tests`` or ``build/power_tests_lp4``).
``make power-tests`` runs all five on one level, ``make power-tests-lp4``
on the four-lane level and ``make power-tests-levels`` on both, in about
45 s. ``make power-tests-cases`` runs the bad cases on either level in
about 25 s. CI and the release run run all of them on both levels.

``make power-window`` runs the window alone, with its gates and the
macro models, and keeps its own copy of the eight banks. It fills the
banks, reads every bank in the first cycle after its write, writes every
bank while its read is in flight, makes a main and a PV search read of
each of the eight enable patterns (the row offset modulo 4 and the
third-quad flag), a hash read of all banks, a write of each bank
followed by a read that leaves it out, and 4,000 cycles of random
traffic. It then makes 27 directed reads: a main and a PV read from
each start quad over two and over three row quads, a main and a PV read
across the column group wrap (group 63 to group 0), across the row quad
wrap (from quad 31 over two quads, and from quads 30 and 31 over three)
and across both, and a hash read across both. Each directed read first
writes fresh words to the row quads and column groups that its rows
cover, found from the rows and not from the window's address decode.
Every bank of those quads must then return its word after one macro
edge, and every other bank must hold its word without an edge. Last
come 1,000 cycles of random traffic with ``scan_en`` high, where each
bank's macro clock and read register clock must rise at every edge, and
200 cycles with the reference checks back on. The test fails unless all
27 directed reads ran clean and every gate was opened by ``scan_en``
with its own enable low. The window has no lane parameter, and both
levels give the same result.

``make power-banks`` checks, at every granted search read of the
bench's workload, that the window enables exactly the banks of the row
quads that hold the read's eight rows, in both column groups, and fails
unless main and PV reads both occur from a quad start and from inside a
quad.

``make power-edges`` counts each macro's clock edges on the workload and
compares them per 1,000 core cycles with the level's estimates, within
5%. The bench must pass in the same run. Four lanes take the same
82,276 cycles and make the same 76,800 search reads, 80 hash reads and
1,280 window writes, since the scheduler issues 118 main and 2 PV reads
a block at either lane count. ``tests/cases/power_edges_estimate_lp4.txt``
therefore holds the three-lane figures: 646 edges per 1,000 cycles for
banks 0, 2, 4 and 6, 641 for banks 1, 3, 5 and 7, 31 for the source
buffer and 37 for the hash table.

``make power-access`` checks, at every core cycle of the workload, that
each of the ten macros takes a clock edge exactly when its chip enable
is high, for a read or a write.

``make power-scan`` drives ``scan_en`` high from the release of the core
reset to the end of the workload run. A checker in every clock gate
requires a gated edge at every core edge, keyed on the design's
``scan_en`` and not on the gate's own test enable, and each macro pin
must take every edge. ``scan_en`` reaches nothing but the gates' test
enables, so every gated register group then loads at every edge, and
the groups that hold their value by the gate alone (the best-vector
slots, the PV queue, the scheduler's records, the source buffer's store)
are overwritten. The bench therefore fails: its first error is best
message 0 at cycle 4,628, which carries block 8 for block 0, and it
stops after 20 errors at cycle 6,080. The run checks the gates only and
requires that the bench end.

========== ================================================================ =========
Test       Checked on the workload (both levels unless given)               Time
========== ================================================================ =========
window     13,412 read words, 50,076 held words and 63,488 edge counts in   7 s
           8,945 cycles; 27 of 27 directed reads; 16,080 gate edges in
           1,005 cycles with ``scan_en`` high
banks      76,800 search reads (main 19,276 from a quad start and 56,244    10 s
           inside one, PV 344 and 936)
edges      every macro within 0.0% of its estimate but the source buffer    10 s
           (+0.4%) and the hash table (-1.2%)
access     82,273 of 82,276 core cycles; source buffer 2,560 accesses       10 s
           (1,280 reads, 1,280 writes), hash table 3,008 (640 reads,
           2,368 writes)
scan       6,044 cycles with ``scan_en`` high; 84 gates and 507,696 gate    9 s
           edges (89 and 537,916 at four lanes), none missed
========== ================================================================ =========

Each test fails on a bad case in ``tests/cases/``, applied to a copy of
the RTL:

================================== =========================================================
Case                               Fails with
================================== =========================================================
revision B (``power_edges_revb``)  all ten estimates missed, bench passing
``power_window_no_third_quad``     a bank's macro edge count
``power_window_load_all``          a held word that changed
``power_banks_pv_third_quad``      each PV read from a quad start, bench passing
``power_window_quad_wrap``         the directed reads across the row quad wrap
``power_window_group_wrap``        the directed reads across the column group wrap
``power_window_scan_ignored``      a bank without an edge with ``scan_en`` high
``power_scan_slot_ignored``        the best-vector slot gates without an edge
``power_access_source_stuck``      every source buffer edge without an access, bench passing
``power_access_hash_stuck``        every hash table edge without an access, bench passing
================================== =========================================================

What these tests leave out: the workload never reads across either wrap,
so the wraps are checked in the window test alone; no functional result
is checked with ``scan_en`` high, and that run lasts only until the
bench stops (scan shift of each level is the own scan check's); and the
edge estimates are measured on the same RTL, so a fault that keeps a
macro within 5% of its rate shows only in the access and bank probes.
The figures are those of commit 9a7ecf8.

Own checks
----------

These cover what the sign-off command does not measure. Each was seen
to fail on a planted fault.

================= ==================================================== ===================================
Check             What it does                                         Seen to fail on
================= ==================================================== ===================================
scan-check        flushes a walking one and random bits through all    an SI pin tied off, two flip-flops
                  eight chains of the routed netlist in shift mode     swapped
reset-check       four-state runs of the RTL and the synthesized       a ring register without its reset;
                  netlist from an unknown start, both resets held      the netlist of the RTL before the
                  exactly their minimum and released in three          ring repair (commit 3a14387)
                  orders (core first, together, core before
                  ``ring_clk`` runs), then each reset alone and
                  both overlapping; after each reset a configuration
                  through the ring and one superblock on all three
                  streams; no control output may be unknown after
                  reset
clock-report      insertion delay and port register skew at the slow   a tightened skew limit
                  and the fast corner
floorplan check   utilization, halos, pin sides, macro orientation,    a bank turned, an SI pin cut
                  routing layers, scan chains
Vt mix            SLVT share of the instances in the final DEF         a limit of 5%
================= ==================================================== ===================================

Not verified
------------

Six lanes are not built. The status run cannot make a simulator sample
a mix of bits, so it gives the filter a tag that lives for less than one
``ring_clk`` cycle in its place, and a separate run of the ring alone
planted mixed samples. A ring reset during a transfer is followed by a
reload of the same content, so the bench checks that the core never
takes a mix, not which of the two updates it keeps. A load of tag 0
that the ring accepts during a core reset alone, and its take after the
reset, was not exercised, since each such load found the ring busy; the
resets test loads one during a core reset only before a ring reset
clears it. The bench cannot set a start state, so it makes the state
that the ring repair is about (request high, shadow tag 0) by a load.
The RTL run of the reset check passes on the RTL before the ring repair,
because in RTL simulation an unknown condition of an if statement takes
the else branch and the unknown request never reaches the pending flag.
Only the netlist run, whose multiplexer passes the unknown, catches that
fault.
