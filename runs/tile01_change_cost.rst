Tile 01: cycles of a tile change
================================

The Specification's Throughput section gives no figure for what a tile
start adds, the hash table clear and the drain of the lanes, which the
2% of frame and tile overhead in the Plan's Clocking section must cover.
Three runs measured it on the RTL of commit aab91a6.

Each run used a copy of the bench with one added test, ``tilechange``,
run by the simulator with seed 1 and ``clk`` at 1.0 ns. The test loads
three tiles of 48 by 8 units (6 by 1 superblocks) with lambda 4, a
pattern of 10 by 11 and the budget and ``hash_en`` of the table below,
all loaded early, and prints the cycles between the last best message of
each superblock and that of the one before. The model checked every
message, and each run ended in BENCH PASS. The added test was:

.. code-block:: systemverilog

   "tilechange": begin
     new_session();
     for (int i = 0; i < 3; i++) add_tile(gen.make_tile(48, 8, 4, 10, 11, 118, 1));
     run_session("tile change");
     foreach (sb_done_cycle[i])
       if (i > 0) $display("tilechange: superblock %0d done %0d cycles after the one before", i,
                           sb_done_cycle[i] - sb_done_cycle[i - 1]);
   end

The copy is not kept in the tree, since it adds nothing that the bench
checks.

====== ======== ==================== ================= ==============
Budget hash_en  Inside a tile        Across a change   Added
====== ======== ==================== ================= ==============
118    1        7,792 to 7,824       9,747             1,923 to 1,955
8      1        768 to 781           2,707             1,926 to 1,939
118    0        7,792 to 7,808       7,835             27 to 43
====== ======== ==================== ================= ==============

The clear takes 2,048 writes from the tile start, and with ``hash_en``
set the first lookups of the new tile wait for it, less about 100 to
125 cycles that the runs show hidden behind the superblock's other work
(not traced further). The Specification now bounds a tile change at 2,100 cycles with
``hash_en`` set and 100 with it clear. The bound rests on this structure
and on these three runs; no other tile size, budget or stream pace was
measured.
