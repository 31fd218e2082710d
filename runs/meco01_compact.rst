Meco 01: revision B on the compact base in metal alone
======================================================

``ibc_search_compact_meco`` is the routed database of
``ibc_search_compact`` (Base 01, B03) with revision B wired onto its
spare cells (``make compact-meco``). The stage synthesizes revision B
with the compact's settings (62,730 cells), writes the netlist of the
base's routed database, and compares the two netlists register by
register. Random simulation found no difference in 4,096 patterns, so
the proof decided it:

    meco: base_revision: the proof finds reg:u_ring.active_q[47] different
    meco: base_revision: ABC proves the other 21213 endpoints equal
    meco: 4 endpoints changed: u_ring.active_q[47] to [50]
    meco: cut 1: 17 gates of the revision above 15 cut points, proved
    meco: ABC proves the mapped patch on the routed base equal to the revision at 4 registers

The four registers are the low bits of the active group budget, as
expected from the clamp: a loaded 119 or 120 (1110111 and 1111000 in
binary) now becomes 118 (1110110), which differs in bits 0 to 3 only. The cone of revision B was cut at
15 nets of the base with the same function, mapped on the spare cell
types and proved equal to the revision's cone before any wire was
touched. The patch drives the D pins of the four scan flip-flops, so the
chains are untouched, and the old cone stays in place driving a net
without loads.

================================ ===============================
Figure                           Compact meco
================================ ===============================
registers changed                4 (``u_ring.active_q[47..50]``)
patch                            24 gates: OR2 6, AND2 5, OAI21 4,
                                 NOR2 3, AOI21 3, INV 2, NAND2 1
spare clusters used              6, within 19.3 um of the registers
nets rerouted                    49, no route violation
cells added, removed, resized,   0, 0, 0, 0 (sign-off frozen check)
moved
setup at SS, router, before and  +101.3 ps, +101.3 ps
after
u_ring class, router, before     +225.4 ps, +168.7 ps
and after
patched registers, router        +313.6 ps, +168.7 ps
hold at FF, router               +3.3 ps, +3.3 ps
================================ ===============================

The frozen check of sign-off compares the final DEF with the base's:
``base_layers``, ports, pins, pin order, outline, the clock tree and
the M8 and M9 layers all hold. The router's figures are its extraction
of the final database (``make compact-meco-meco-path-classes``), before
and after the change. Sign-off passed the level with 29 checks
(``runs/signoff_excerpt_compact_meco.txt``): setup +111.6 ps at SS, hold
+1.9 ps at FF, 49 nets rerouted, equivalence with revision B's netlist,
the rtl check and gate simulation against revision B.

Not run: the bench on the patched netlist beyond sign-off's gate
simulation, and a second patch on the remaining spares.
