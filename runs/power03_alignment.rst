Power 03: activity of the alignment unit
========================================

The Plan (section Power, Techniques) expected the held read registers of
the low-power base to save 0.5 mW of combinational power in the
alignment unit, since a bank that a search read leaves out keeps its
word. Power 02 found none: ``u_align`` rose from 4.845 to 4.970 mW. This
record traces why from the activity of the unit's buses.

``make align-activity`` runs the bench's workload (``+test=workload``,
1.0 ns) in the simulator on the RTL of revision B and of the low-power
base, with ``tests/align_activity_probe.sv`` beside the bench, and counts
the bit changes of each bus of ``u_align`` at the unit's clock. Both runs
take 82,276 core cycles, pass the bench and load the strip in 76,800 of
them. Revision A, the compact's RTL, gives the same table as revision B.
``make align-activity-cases`` shows the probe failing on a copy of the RTL
whose alignment instance is renamed and on one whose alignment unit takes
no clock. The figures are those of commit 140642b.

Bit changes in 1,000 core cycles:

================================= ===== ========== ========= =======
Bus                               Bits  Revision B Low power Change
================================= ===== ========== ========= =======
``read_data``                     2,048 582,982    359,348   -38.4%
rows in the strip's window        1,024 294,647    250,065   -15.1%
rows outside it                   1,024 288,336    109,283   -62.1%
``row_offset``, ``column_offset`` 8     1,804.5    1,804.5   0
select copies (400 registers)     400   93,908.7   93,908.7  0
``rows_by8``                      1,920 648,642    579,414   -10.7%
``rows_by4``                      1,408 478,418    466,278   -2.5%
``rows_by2``                      1,152 392,114    388,149   -1.0%
``rows_by1``                      1,024 348,938    348,938   0
``columns_by8``                   960   416,537    416,537   0
``columns_step``                  640   277,453    277,453   0
``strip``                         640   277,118    277,118   0
================================= ===== ========== ========= =======

The held read registers do their part at the unit's inputs: the rows
that a read leaves out change 62% less often. But those are the rows
that the shifter does not pass on, and a multiplexer's output does not
follow its unselected input. The aligned rows (``rows_by1``) are the
same eight rows in both designs, so they and every stage after them
change exactly as before. The held words reach only the first three row
stages, whose extra rows a later stage drops: 85,333 of 2,562,103 bit
changes, or 3.3%. Most of the shifter's activity comes from its
selects. Bit 3 of the row offset changes in 45% of cycles and bit 3 of
the column offset in 83%, and the selects are the same in both designs.

The sign-off's gate-level activity of the low-power base agrees with the
probe (read registers 175.47 changes a bit in 1,000 cycles against the
probe's 175.46, strip 432.95 against 433.00). Its instance table gives
the unit's 8,737 combinational cells 2.549 mW for 2,446,421 output
changes in 1,000 cycles, about 1.04 fJ each, so the saving is about
0.09 mW, with about 0.02 mW more on the first stage's inputs. The
switching of the read bus and of the multiplexer inputs is charged to
the read registers of ``u_window``, where Power 02 found the 1.320 mW of
the held read registers. The relayout's +0.066 mW of registers, with
unchanged register activity, and +0.061 mW of combinational power cover
the 0.1 mW. The Plan's 0.5 mW counted the unit's inputs as if every
stage followed them.

Not checked: the compact's instance table was not kept, so the unit's
rise was not split by cell, and no gate-level activity of revision B was
run. Glitches are left out, as in the sign-off.
