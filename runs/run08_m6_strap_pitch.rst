Run 08: M6 strap pitch over the macros
======================================

In Run 07 (floorplan of the compact outline), trial T4 differed from T3
only in the pitch of the M6 straps over the macros (21.6 um, not 10.8 um)
and read setup +99.6 ps at global route against +59.8 ps. The power grid
script now reads that pitch from ``IBC_MACRO_M6_PITCH`` (10.8 um when it
is unset), so both trials could be rebuilt from the compact outline's
synthesized netlist. Each trial ran through global route in its own side
folder, at 4 threads. Setup is the worst slack at the slow corner on the
global routes of the saved database, as the route gate reads it. The
netlist and scan pin order are those of the signed-off derivative, not
those of Run 07, so T3 and T4 now read +60.9 ps and +75.4 ps. The
compact settings themselves (10% M6 reserve, 10.8 um) give +52.9 ps,
which is the route gate figure of the derivative.

The gain of T4 is placement noise, not a property of the grid. The
placement of a trial follows from the grid, because the routability
pass of global placement counts the straps. After that pass the two
placements differ by less than a micron per cell on average. The setup repair
after the clock tree and after global route then turns these small
differences into as much as 45 ps of worst slack, either way. No path that
crosses the macros sets the worst slack, and the read and write buses
are routed the same way at both pitches.

T3 against T4
-------------

============================================ ============ ============
Figure                                       T3 (10.8 um) T4 (21.6 um)
============================================ ============ ============
placement HPWL (um)                          1,045,387    1,044,889
setup after placement, ideal clocks (ps)     +1.9         +4.8
clock buffers, clk                           1,330        1,076
clock latency and skew, clk (ps)             324 to 358,  323 to 356,
                                             34.1         33.3
setup after the clock tree (ps)              +60.5        +53.4
setup at the first global route (ps)         +41.1        +48.5
cells resized by repair at global route      7,791        5,269
buffers inserted, removed                    399, 358     366, 459
setup at global route (ps)                   +60.9        +75.4
overflow, first and last route               7, 6         26, 18
M6 resource, demand (global router)          1,245,341,   1,266,663,
                                             465,878      468,082
============================================ ============ ============

T4 is ahead only after the repair at global route. Before that
repair it leads by 7.4 ps, and after the clock tree it trails by 7 ps.
With more M6 tracks over the macros it still has more overflow.

The worst paths of both are adder-tree paths (cycle 6 of the table in
the Plan of ibc_search, section Pipeline and latency). These are chains
of ten full adders of fanout 1 and 2 inside one lane, in the band
between the bank rows, with no macro along them:

::

    T3  g_lane[0].u_lane.difference_q[353] -> row_sum_q[64]   +60.9 ps
        launch clock 416.2 ps, capture 370.3 ps, CRPR 28.6 ps
    T4  g_lane[1].u_lane.difference_q[66]  -> row_sum_q[20]   +75.4 ps
        launch clock 427.7 ps, capture 372.1 ps, CRPR 23.3 ps

The read path classes that use M6 over the macros keep far more margin
in T3 and T4 alike. The worst read register to strip path reads
+101.1 ps and +119.9 ps, a write bit into a bank +238.1 ps and +250.4 ps,
and a bank into its read register +622.6 ps and +602.7 ps. The clock
reaches the bank clock pins at 418.7 ps and 413.7 ps and the read
registers at 355.9 ps and 368.0 ps. The 2,048 read registers moved by
0.71 um on average between the two placements, and the alignment cells
by 0.46 um. The read buses (nets driven by a macro) take 117,249 um and
116,971 um of global route, 39.4% and 38.8% of it on M6. Over the ten
macros the global routes fill 29.6% and 29.7% of the M6 tracks, while
the straps take about 7% of them at 10.8 um and 3.5% at 21.6 um.

Grid and placement exchanged
----------------------------

The power grid of each clock tree database was rebuilt at the other
pitch, and global route with its repair was run again. Rebuilding at the
same pitch gave back T3 and T4 exactly.

=================== ================== ==================
Placement and tree  10.8 um grid       21.6 um grid
=================== ================== ==================
T3                  +60.9 ps           +77.3 ps
T4                  +79.4 ps           +75.4 ps
=================== ================== ==================

On the T3 placement the wider pitch gains 16.4 ps, and on the T4
placement it loses 4.0 ps. The clock tree and the placement are the same
within each row, so neither explains the change. On the T3 placement
the wider pitch rerouted 13,945 of 83,097 nets and changed the total
wire by 0.1%. It moved the setup slack of the 620 endpoints under 150 ps
by -17 to +24 ps (median +0.5 ps) before any repair.

Placement draws
---------------

The same trials were run with other seeds of global placement
(``-random_seed``, seed 1 being the default, which rebuilt T3 and T4
exactly):

====== ============== ============== ============== ==============
Seed   15% reserve,   15% reserve,   10% reserve,   10% reserve,
       10.8 um        21.6 um        10.8 um        21.6 um
====== ============== ============== ============== ==============
1      +60.9 ps       +75.4 ps       +52.9 ps       +71.6 ps
2      +66.1 ps       +80.2 ps       +78.1 ps       +89.2 ps
3      +74.2 ps       +56.6 ps       +63.9 ps       +46.9 ps
4      +60.3 ps       +105.7 ps
5      +60.0 ps       +68.0 ps
6      +57.9 ps       +98.0 ps
7      +92.4 ps       +64.2 ps
8      +66.4 ps       +72.2 ps
9      +80.0 ps       +60.2 ps
mean   +68.7 ps       +75.6 ps       +65.0 ps       +69.2 ps
====== ============== ============== ============== ==============

One setting spans 35 to 49 ps across seeds, with a standard deviation of
11.5 ps at 10.8 um and 16.7 ps at 21.6 um. The wider pitch is ahead by
6.9 ps on average over the nine draws at 15% reserve, with a standard
error of 6.8 ps. A permutation test gives p = 0.32. It wins six draws
of nine, and the pairwise change by seed runs from -28.2 to +45.4 ps.
The mean gain of 6.9 ps is therefore not established, and the 95%
interval of a real effect of the pitch runs from -7 to +21 ps.

In the 18 draws at 15% reserve the worst path lies in the adder tree
(16 draws), the hash unit (1) or the result ports (1), never in an
SRAM access or alignment path. Averaged over the draws, the
worst slack of each class moves by -8 to +10 ps with the pitch, against
a spread of 8 to 34 ps across draws. The SRAM access class is 7.9 ps
worse at 21.6 um, and the alignment 9.9 ps better. Run 07's +99.6 ps
for T4 was one such draw, and today's netlist gives +75.4 ps for the
same settings.

Consequences
------------

The M6 straps over the macros stay at 10.8 um. The wider pitch gives no
slack that a new draw keeps, and it halves the M6 straps over the banks,
whose drop was last measured at 10.8 um. A floorplan or grid change
must be judged over several placement seeds, because the spread of one
setting at global route is larger than most of the effects that Run 07
compared. One seed that reads better is a draw and not a margin, and
it may not hold through detailed routing.

Not checked: detailed routing and sign-off of any draw, the static drop
at 21.6 um, and the 833 ps grade on this comparison. Run 07's own T3 and
T4 databases are gone, so its +59.8 ps and +99.6 ps were not rebuilt.
Draw 5 at 21.6 um missed hold by 1.4 ps at global route, and draw 2 of
the 10% reserve at 21.6 um left one edge of overflow, which the route
gate refuses.
