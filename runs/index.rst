Runs
====

Each row is a layout run that decided something. Slack is at the slow
corner for setup and the fast corner for hold, as the layout flow
reports it, but for runs 06, E01, 1.0, C01, 1.1, F01, F06, 1.2, B02, B03, M01, M02, 1.3, L02, L06, 1.4, Q04, 1.5, R16a to R16c, 1.6r and 1.6, whose
figures are the sign-off command's. Run 04's area is that of the three-lane netlist, macros
included. From R16b on, the area is the standard cells' area of the
sign-off run, without the macros. ``signoff.csv`` holds the figures of the last full sign-off
run, written by the sign-off command. In rows B01 to B03, (C) marks the
compact's figures and (G) the grade's.

===== ========================= ============== ========== ======== ======== ========= ===== ==========
Run   Change                    Stage reached  Setup WNS  TNS      Hold     Overflow  DRC   Area um2
===== ========================= ============== ========== ======== ======== ========= ===== ==========
01    first RTL, first          GDS (forced    +37.0 ps   0        +4.7 ps  13        0     41,320
      floorplan                 past the gate)
02    pipelined RTL, corridor,  GDS            +77.7 ps   0        +5.7 ps  0         0     42,278
      res_ready east
03    scan reorder fix,         GDS, full      +121 ps    0        +5.8 ps  0         0     42,278
      full sign-off             sign-off
04    trial synthesis at 3      synthesis      n/a        n/a      n/a      n/a       n/a   37,516
      and 4 lanes
05    M8 and M9 mesh (4 lanes,  GDS, drop and  n/a        n/a      n/a      0         0     n/a
      side run)                 DRC checks
06    three lanes, tree step    GDS, full      +114.6 ps  0        +1.4 ps  0         0     41,325
      after reorder, new grid   sign-off
E01   kit-update ECO on run 06  GDS, full      +127.9 ps  0        +1.9 ps  n/a       0     41,881
                                sign-off
1.0   release run of 0d3e2d6,   GDS, release   +114.6 ps  0        +1.4 ps  0         0     41,325
      clean clone, both         sign-off PASS  (ECO       (ECO
      databases                 for both       +127.9)    +1.9)
07    compact outline trials    global route   +59.8 to   n/a      +3.0 to  0 to      n/a   n/a
      T1 to T15 (side folders)                 +99.6 ps            +8.1 ps  1,058
C01   compact derivative,       GDS, full      +59.7 ps   0        +5.6 ps  0         0     41,785
      254.88 um die             sign-off PASS
1.1   release run of d546d80,   GDS, release   +114.6 ps  0        +1.4 ps  0         0     41,325
      clean clone beside the    sign-off PASS
      locked limits, all three  for all three
      levels; ECO and compact
      figures equal E01 and C01
08    M6 strap pitch of run 07  global route   +46.9 to   n/a      n/a      0 to 26   n/a   n/a
      T3 and T4 again, nine                    +105.7 ps
      placement seeds each
F01   grade at 833 ps, compact  GDS, full      +28.6 ps   0        +3.3 ps  0         0     n/a
      settings                  sign-off FAIL
                                (4 checks)
F02   repair without SLVT, Vt   global route   +30.7 ps   0        +6.2 ps  0         n/a   n/a
      plan, port buffers held
F03   plan on ports and hash,   global route   +45.3 ps   0        +6.2 ps  1         n/a   n/a
      repair aimed at 55 ps
F04   F03, 8% M6 reserve        global route   +45.3 ps   0        +6.2 ps  1         n/a   n/a
F05   F03, no M6 reserve        GDS, full      +58.9 ps   0        +6.7 ps  0         0     n/a
                                sign-off FAIL  (global
                                (2 checks)     route)
F06   F05, inner nets named     GDS, full      +72.1 ps   0        +1.9 ps  0         0     41,327
      after ports renamed       sign-off PASS
1.2   release run of 9d6d4ba,   GDS, release   +114.6 ps  0        +1.4 ps  0         0     41,325
      clean clone beside the    sign-off PASS
      locked limits, all four   for all four
      levels; ECO, compact and
      grade figures equal E01,
      C01 and F06
B01   product bases: port       global route   +63.2 ps   n/a      n/a      1 (C),    n/a   n/a
      registers held, spares    (C), final     (C)                          0 (G)
      (Base 01)                 report (G)
B02   supply pins free, split   GDS, full      +111.6 ps  0        -6.1 ps  0         0     n/a
      share 40%                 sign-off FAIL  (C),                (C),
                                (C), PASS (G)  +66.5 ps            +4.1 ps
                                               (G)                 (G)
B03   delay cells after         GDS, full      +111.6 ps  0        +1.9 ps  0         0     41,453
      detailed routing on       sign-off PASS  (C),                (C),                     (C),
      ends under 3 ps of hold   both           +66.5 ps            +4.1 ps                  41,319
                                               (G)                 (G)                      (G)
M01   revision B on the compact GDS, full      +111.6 ps  0        +1.9 ps  n/a       0     41,453
      base, metal only          sign-off PASS
M02   revision B on the grade's GDS, full      +41.0 ps   0        +4.1 ps  n/a       0     41,319
      base, metal only          sign-off PASS
1.3   release run of e705d48,   GDS, release   +114.6 ps  0        +1.4 ps  0         0     41,325
      clean clone beside the    sign-off PASS
      locked limits, all six    for all six
      levels
L01   low-power base, compact   GDS, clock     +69.4 ps   0        +6.1 ps  0         n/a   n/a
      settings (LP 01)          report FAIL
L02   macro gate at the row end GDS, full      +79.4 ps   0        +6.1 ps  0         0     n/a
      nearest its pin           sign-off FAIL
                                (2 checks)
L03   two-drive macro gates,    GDS            +110.5 ps  0        +5.4 ps  0         n/a   n/a
      no slow pull of port
      registers
L04   L03, west and east pins   GDS            +98.7 ps   0        +6.8 ps  0         n/a   n/a
      at the compact's places
L06   L04, every pin as in the  GDS, full      +83.7 ps   0        +1.2 ps  0         0     41,581
      compact                   sign-off PASS
1.4   release run of ade87f3,   GDS, release   +114.6 ps  0        +1.4 ps  0         0     41,325
      clean clone beside the    sign-off PASS
      locked limits, all seven  for all seven
      levels; low-power figures
      equal L06
Q01   four lanes, the base's    GDS, full      +85.3 ps   0        +3.8 ps  0         0     n/a
      settings                  sign-off FAIL
                                (structure)
Q02   Q01, port-named inner     GDS, full      +85.3 ps   0        +3.8 ps  0         0     n/a
      nets renamed              sign-off FAIL
                                (electrical)
Q03   Q02, two-drive hold       GDS, sign-off  +85.3 ps   0        +3.8 ps  0         0     n/a
      buffer                    FAIL (stopped
                                after
                                electrical)
Q04   Q02, four-drive buffer    GDS, full      +94.6 ps   0        +1.4 ps  0         0     42,273
      for the hold step         sign-off PASS,
                                also with the
                                release bars
R15   release runs of b46ba40,  layouts of all n/a        n/a      n/a      n/a       n/a   n/a
      92fafb4 and 2c9fd15,      levels; sign-
      2 or 3 levels side by     off runs
      side                      killed for
                                memory
1.5   release run of 4dce839,   GDS, release   +114.6 ps  0        +1.4 ps  0         0     41,325
      clean clone beside the    sign-off PASS
      locked limits, all eight  for all eight
      levels one step at a
      time; four-lane figures
      equal Q04
R16a  repaired ring aab91a6,    GDS, power     +81.6 ps   0        +5.3 ps  0         0     n/a
      first baseline layout     check FAIL
                                (final
                                netlist)
R16b  1a01bf0, port-named nets  GDS, sign-off  +81.6 ps   0        +5.3 ps  0         0     12,746
      renamed at every level    FAIL (clock
                                slew)
R16c  3979c39, pull bound       GDS, sign-off  +77.8 ps   0        +5.8 ps  0         0     12,712
      50 ps at every level      FAIL (port
                                skew); grade
                                FAIL (frozen
                                pin order),
                                low power
                                FAIL (frozen
                                pins)
1.6r  record runs of the        GDS, sign-off  +129.2 ps  0        +3.0 ps  0         0     12,586
      repaired ring, e872814    PASS for all
      (grade rev. B 3979c39,    eight levels
      four lanes 7328874), one
      level at a time; figures
      of the baseline
1.6   release run of cb5a09e,   GDS, release   +129.2 ps  0        +3.0 ps  0         0     12,586
      clean clone beside the    sign-off PASS
      locked limits, all eight  for all eight
      levels one step at a      levels
      time; figures equal 1.6r
===== ========================= ============== ========== ======== ======== ========= ===== ==========

Records:

.. toctree::

   run01_first_netlist
   run02_pipelined_rtl
   run03_scan_reorder
   run04_trial_synthesis
   run05_power_grid
   run06_three_lanes
   eco01_kit_update
   run07_compact_floorplan
   compact01_derivative
   run08_m6_strap_pitch
   fast01_grade
   fast02_against_compact
   base01_spares_ports
   base02_against_release12
   meco01_compact
   meco02_fast
   power01_breakdown
   lp01_trials
   power02_against_compact
   lanes01_first_layout
   power03_alignment
   lanes02_against_lp
   release15_attempts
   ring01_stale_request
   tile01_change_cost
