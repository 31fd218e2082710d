Ring 01: a stale request taken at power-up
==========================================

A start state with the ring's request high and the shadow's tag at 0 was
taken by the core as the tag-0 update when ``rst_n`` rose before the
ring's reset had cleared the request. The ring clears its request from
its synchronized reset, at the third ``ring_clk`` edge after
``ring_rst_n`` falls, while the core synchronized the request under its
own reset alone and copied the shadow whenever its tag was due. With both
resets at their minimum, the core out of reset at 6 ns and the request
cleared only at 26.7 ns, the core opened tile 0 on a configuration that
nobody had loaded and the status showed taken 0 instead of FF. About one
random start state in 512 has it, and so does the state that scan shift
or a load just before both resets leaves.

Fix
---

Commit aab91a6 passes ``ring_rst_n`` through a two-stage synchronizer on
``clk``, reset by the core's reset, into a flag that the core's reset
clears and that is set once the synchronized input is high. The
acknowledge and the copy into pending wait for it. A ring reset of the
minimum length clears the request at least one ``ring_clk`` cycle before
``ring_rst_n`` rises, so no request left from before it reaches the
core, also when the core leaves reset before ``ring_clk`` runs. The flag
stays set through a ring reset alone, so an update loaded just before
such a reset is still taken, and after a core reset alone it is set two
``clk`` cycles after the core leaves reset, so a tag-0 update loaded
while the core is held in reset is still taken, one cycle later than
before.

Tests
-----

The bench cannot set a start state, so the resets test makes it at the
ports: a tag-0 update with a 745 by 919 geometry is loaded while the
core is held in reset, then both resets go low together and each rises
after exactly its minimum, the core first, while the streams offer tile
0 and the host loads it only after 2,000 cycles.

================================ =========================================== ==================
Run (seed 1)                     RTL before the fix (3a14387)                RTL of aab91a6
================================ =========================================== ==================
bench, test resets               tile 0 opened before its configuration;     BENCH PASS
                                 128 reconstruction and 8 PV beats taken
                                 and 16 messages sent before any update
reset check, RTL                 pass (see below)                            pass
reset check, synthesized         fail: rec_ready, pv_ready from 1,629 ns,    pass, all three
netlist, core first              src_ready 1,630 ns, res_valid 1,640 ns      orders
                                 unknown
reset check, synthesized         fail: pv_ready and rec_ready unknown        pass
netlist, ring_clk late
================================ =========================================== ==================

The reset check's RTL run passes on the RTL before the fix, because in
RTL simulation an unknown condition of an if statement takes the else
branch, so the unknown request never reaches the pending flag. The
netlist's multiplexer passes the unknown, and the netlist run fails.

Layout
------

The first layout of the baseline with the fix routed with no violation,
but the power check's workload run failed on its final netlist from
cycle 42,600 (PV costs of superblock 5 off by 16 to 64) at three random
starts and from zeros, while the synthesized netlist passed the same run
in the simulator. The repair had moved the ``scan_out[6]`` port onto a
new net and left functional loads on the old net of that name, which the
final netlist tied to the port. The grade and the four-lane level
already renamed such nets before detailed routing, and commit 1a01bf0
does so at every level. The same layout gave +81.6 ps of setup at SS,
against +114.6 ps for the layout of the previous RTL, outside the
record's 2% of the period, so the sign-off run after it writes the
record instead of comparing with it.
