Runs
====

Each row is a layout run that decided something. Slack is at the slow
corner for setup and the fast corner for hold, as the layout flow
reports it. ``signoff.csv`` holds the figures of the last full sign-off
run, written by the sign-off command.

===== ========================= ============== ========== ======== ======== ========= ===== ==========
Run   Change                    Stage reached  Setup WNS  TNS      Hold     Overflow  DRC   Area um2
===== ========================= ============== ========== ======== ======== ========= ===== ==========
01    first RTL, first          GDS (forced    +37.0 ps   0        +4.7 ps  13        0     41,320
      floorplan                 past the gate)
02    pipelined RTL, corridor,  GDS            +77.7 ps   0        +5.7 ps  0         0     42,278
      res_ready east
03    scan reorder fix,         GDS, full      +121 ps    0        +5.8 ps  0         0     42,278
      full sign-off             sign-off
===== ========================= ============== ========== ======== ======== ========= ===== ==========

Records:

.. toctree::

   run01_first_netlist
   run02_pipelined_rtl
   run03_scan_reorder
