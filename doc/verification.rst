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
netlists. Together they take about 14 s of simulation.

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
                      equal-cost ties, hash hits in every lookup slot
lags                  reconstruction lag 0 to 5 superblocks, and reconstruction as early
                      as the interface allows
ring                  loads early, late and twice per tile, stale and early tags, load
                      while busy, ring reset and ring load in each cycle of a transfer
resets                each reset alone in mid-traffic, both together, minimum lengths,
                      first access after reset, core reset then ring reset and back
four more             backpressure, tiles, ring and resets with other seeds
===================== =================================================================

Figures of the workload run, from the sign-off run that the README
names:

======================== ======== ===================
Figure                   Value    Limit
======================== ======== ===================
cycles per superblock    7,818    at most 8,000
candidates per lane      7,552    at least 7,500
PV latency               12       at most 12
======================== ======== ===================

The candidate count is the model's count of valid 8x8 evaluations in
the main passes of the measured superblocks. The bench does not see the
lanes, so the figure rests on the RTL scoring each listed group, which
the result messages confirm only where a candidate wins.

Coverage and mutants
--------------------

Line and branch coverage of the RTL is 100% (1,266 lines, 398
branches). Of the mutants that the sign-off command draws, 29 of 30 and
19 of 20 in control logic are caught. Two survive, and no port can show
either of them:

* A clock gate of one source store word inverted. The word then takes
  the same data half a cycle early, and both of its readers (the lanes,
  through the bypass, and the hash lookup) never read it in that half
  cycle.
* The parity copies of the scheduler not toggled at a block's end. They
  are stale only between a block's last read and the next block start,
  when only PV reads are granted, and every start reloads them.

These two reasons come from reading the RTL. No proof was run.

Own checks
----------

These cover what the sign-off command does not measure. Each was seen
to fail on a planted fault.

================= ==================================================== ===================================
Check             What it does                                         Seen to fail on
================= ==================================================== ===================================
scan-check        flushes a walking one and random bits through all    an SI pin tied off, two flip-flops
                  eight chains of the routed netlist in shift mode     swapped
reset-check       four-state run of the RTL and the synthesized        a ring register without its reset
                  netlist from an unknown start; no control output
                  may be unknown after reset
clock-report      insertion delay and port register skew at the slow   a tightened skew limit
                  and the fast corner
floorplan check   utilization, halos, pin sides, macro orientation,    a bank turned, an SI pin cut
                  routing layers, scan chains
Vt mix            SLVT share of the instances in the final DEF         a limit of 5%
================= ==================================================== ===================================

Not verified
------------

Only four lanes are built, so the group shapes for three and six lanes
are not tested. A ring reset during a transfer is followed by a reload
of the same content, so the bench checks that the core never takes a
mix, not which of the two updates it keeps. The status word read within
a few ``ring_clk`` cycles of a core reset can show a mixed taken tag,
because the reset moves the Gray-coded tag by more than one step.
