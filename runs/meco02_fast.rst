Meco 02: revision B on the grade's base in metal alone
======================================================

``ibc_search_fast_meco`` applies the same stage to ``ibc_search_fast``
(Base 01, B02 and B03, which gave the same layout), from revision B
synthesized at 833 ps and the highest effort (``make fast-meco``). The
same four registers changed (``u_ring.active_q[47..50]``), and the cone
was cut at 16 nets of the base (14 gates of the revision).

Two runs of the stage were made before the one recorded here. In the
first, five patch inputs that a weak NOR4xp25 of the base drives took
two or more spare loads each, and the net missed the slew limit (409 ps
against 320 ps). The patch mapper now puts a spare buffer on any such
input that the patch reads twice or more. A trial that chose the spares
by the centroid of the patch's signals instead of the registers' gave
26 ps of setup on the patched path, against 32.5 ps, and was dropped.

================================ ===============================
Figure                           Grade meco
================================ ===============================
registers changed                4 (``u_ring.active_q[47..50]``)
patch                            26 gates: OAI21 7, INV 5, AND2 4,
                                 NAND2 3, BUF 2, NOR2 2, OR2 2,
                                 AOI21 1
spare clusters used              7, within 19.3 um of the registers
nets rerouted                    53, no route violation
cells added, removed, resized,   0, 0, 0, 0 (sign-off frozen check)
moved
setup at SS, router, before and  +60.5 ps, +32.5 ps
after
u_ring class, router, before     +167.1 ps, +32.5 ps
and after
patched registers, router        +196.1 ps, +32.5 ps
hold at FF, router               +3.9 ps, +3.9 ps
================================ ===============================

The patched path is now the worst of the grade:
``u_candgen.stage_valid_q[5]`` to ``u_ring.active_q[47]`` at +32.5 ps
in the router's timing. It runs from the candidate generator in the
southwest through the load condition of the active configuration and
the patch, whose spares stand up to 19.3 um from the registers. The
change spent 28 ps of the base's margin and leaves about 30 ps for a
later one on these registers. Sign-off, on its own extraction, puts
the same path at +41.0 ps and passed the level with 29 checks
(``runs/signoff_excerpt_fast_meco.txt``): hold +4.1 ps at FF, port
register skew 24.5 ps, 53 nets rerouted and no cell added, removed,
resized or moved.
