ECO 01: kit update on the routed baseline
=========================================

The kit update bans the weakest-drive variant of every AOI and OAI
function whose pull-up or pull-down holds a series stack of three or
more transistors, in the L, R and SL cells, and it raises the wire
capacitance by 8% on M1 to M5 and by 5% on M6 and M7 at unchanged
resistance. The layout takes it by an ECO on the routed baseline
database, so the outline, the macro placement and the pins stay as they
are.

The figures below come from the ECO on the three-lane baseline of
run 06 (RTL frozen at 34e8ac5) and from the full sign-off of both
databases. The scripts were first tried on a copy of the earlier
four-lane layout, whose figures are left out here.

Running the ECO
---------------

``make eco`` derives the banned list, the replacements and the scaled
RC from the installed kit into ``build/ibc_search_eco/``, runs the ECO
on the baseline database and writes ``ibc_search.def``,
``ibc_search.gds`` and ``ibc_search.v`` there. ``ECO_BASE`` names the
folder of the baseline database (default
``build/ibc_search/pnr/results/asap7/ibc_search/base``). The target
also proves the ECO netlist against the baseline netlist, cell by cell.
``make eco-check`` fails on any banned instance in the final netlist
(``ECO_CHECK_NETLIST`` names another netlist), and sign-off reads
``signoff/ibc_search_eco.toml``.

Banned cells
------------

The derivation found 24 banned cells in each of the three Vts, 72 in
all (Plan of ibc_search, section Kit update). The baseline's final
netlist held 3,892 instances of them. Four of the functions have a
stronger variant (AOI211, AOI221, AOI31 and OAI31), and their 358
instances were swapped to it. The other 3,534 instances were split into
an inner cell and an outer cell of the same Vt, each pair proved equal
to the banned cell on every input row. The proof of the ECO netlist
against the baseline's then found 67,964 cells unchanged, 358 swapped,
3,534 split and 1,563 resized or with pins swapped by the repair. Where
the repair resized a cell that Liberty gives no function for (the full
adders), the proof accepts only another Vt of the same cell on the same
nets, and where it resized the outer cell of a split, only a cell of
the same function.

``make eco-check`` on the baseline netlist and on the ECO netlist:

::

  check_banned: 73419 instances in build/ibc_search/pnr/results/asap7/ibc_search/base/6_final.v
  check_banned:     36 AOI211xp5_ASAP7_75t_L
  check_banned:      1 AOI211xp5_ASAP7_75t_SL
  check_banned:    104 AOI221xp5_ASAP7_75t_L
  ...
  check_banned: 3892 banned instances
  check_banned: FAIL

  check_banned: 76953 instances in /work/main/build/ibc_search_eco/ibc_search.v
  check_banned: 0 banned instances
  check_banned: PASS

Wire capacitance
----------------

The scaled rules add 7.1% of wire capacitance to the nets on the
earlier four-lane layout (228.2 pF against 213.1 pF). On the three-lane
baseline the router's setup slack at the slow corner went from +101.9 ps
before the edit to +96.5 ps after it, with the scaled capacitance, and
the hold slack at the fast corner stayed at +3.6 ps.

Route
-----

The first route left 111 end-of-line violations on M2 (92 of the
end-of-line keep-out rule and 19 of end-of-line spacing). Each lay where
a new OAI31xp67 abutted a locked flip-flop (SDFHx1) or another
OAI31xp67. The cells that the ECO adds or resizes now keep one free site on each
side during legalization, and the route closes with no violation.
Unchanged cells stay locked.

Results
-------

Slack and cell counts are the sign-off command's, from the full runs of
both configurations (the baseline's with the kit's extraction rules,
the ECO's with the scaled ones).

=============================== ============ ============
Figure                          Baseline     ECO
=============================== ============ ============
banned instances                3,892        0
setup slack, SS                 +114.6 ps    +127.9 ps
hold slack, SS                  +12.7 ps     +12.0 ps
setup slack, FF                 +360.2 ps    +334.2 ps
hold slack, FF                  +1.4 ps      +1.9 ps
setup and hold TNS              0            0
cells added                     n/a          3,534
cells resized                   n/a          5,453
cells moved                     n/a          3,565
cells removed                   n/a          0
nets rerouted                   n/a          21,918
route violations                0            0
VDD drop                        1.28%        1.28%
power, workload                 126.9 mW     128.2 mW
cell area                       12,545 um2   13,100 um2
=============================== ============ ============

Seven unchanged cells moved in the legalization of their neighbours.
The full sign-off of the ECO configuration passed every check, frozen
(outline, ports, pins and pin order unchanged) included, but
``record``, which had no rows for the ECO yet:

::

  PASS  frozen       4 of 4 items passed
  PASS  slack        36 of 36 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for ibc_search_eco: run once with --record, and commit it
  SIGNOFF FAIL ibc_search_eco (not signed off): 29 passed; failed: record

The figures were then recorded with ``--record`` from the checks that
give them. The own checks of the ECO passed: no banned instance, scan
shift through all eight chains with the baseline's chain order, the
clock report (port register 24.9 ps from the mean at the slow corner)
and the Vt mix (SLVT 4.98%).

Not run
-------

The ECO netlist is proved against the baseline's netlist cell by cell,
and by the sign-off equivalence check against the synthesized netlist,
but the project's own equivalence run against the RTL was not made on
it. The replacements use cells such as OAI31xp67 that are legal under
the kit rule but on the platform's own don't-use list (``*xp*``), so
later repair will not resize them. Three-level cells such as A2O1A1I
stay legal under the rule as written.
