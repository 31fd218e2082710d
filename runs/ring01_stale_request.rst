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

All eight databases were laid out again from the repaired RTL, and three
settings changed on the way. Each finding below is from a sign-off run of
the baseline, and each fix from the layout that followed.

=========== ======================================= =======================================
Commit      Sign-off of the baseline                Fix that followed
=========== ======================================= =======================================
aab91a6     power check: the workload fails on the  rename port-named inner nets at every
            final netlist from cycle 42,600 (PV     level (1a01bf0); the repair had left
            costs of superblock 5 off by 16 to 64), functional loads on an inner net named
            the synthesized netlist passes          ``scan_out[6]``
1a01bf0     clocks: 28 clock pins over 60 ps at     bound the pull of port registers at
            TT, up to 77.2 ps at                    50 ps of clock edge at every level
            ``u_candgen.pv_data_q[7]``; 27 other    (3979c39), as the grade and the
            checks pass                             low-power levels had it
3979c39     clocks: 41 of 742 port registers over   a copy of the driver above the leaf
            50 ps from the mean at SS, up to        for a register that the bound keeps
            88.2 ps at ``u_candgen.pv_read_q[7]``   off that net (d302dfd); the fast
                                                    grade's frozen check then showed that
                                                    the new baseline had its own scan pin
                                                    order, so the baseline now takes the
                                                    interface's order (c209799)
=========== ======================================= =======================================

Without the bound one net above a leaf took 43 pulled registers and gave
153 ps in the estimate before routing. Upsizing its BUFx12 driver to
BUFx16f or BUFx24 changed that by 1 to 3 ps, so the wire sets it, and the
copy of the driver at the registers was the fix. With the copies and the
interface's scan order the baseline pulls 50 registers with 10 copies,
and ``signoff run --only clocks,slack`` on that layout passed (16 of 16
clock items) with +129.2 ps of setup at SS and +3.0 ps of hold.

The layouts of the levels on the compact outline are the same at
3979c39 and c209799 (equal final DEF files for the compact, the grade,
the low-power base and the four-lane level), since their settings did not
change. The layout of the repaired RTL moved the main figures beyond the
record check's 2% (the baseline's setup slack from +114.6 to +81.6 ps in
its first layout), so each level was signed off with ``--record``, which
writes the record instead of comparing with it.

Seven of the eight levels ended in SIGNOFF PASS with their own checks
and views in their first step (``runs/signoff_excerpt_record16.txt``).
The four-lane level's sign-off stopped when the machine's disk filled (No
space left on device) after 16 checks had passed, with four build
folders of these rounds still on the disk. With those folders removed,
its step ran again in the same clone brought to 7328874, whose changes
over e872814 are documents, pictures and the record only, so the build
kept its layouts. It ended in SIGNOFF PASS with 29 checks, +62.1 ps of
setup at SS, +1.7 ps of hold at FF and 114.3 mW (40.0 mW outside the
macros), and its own checks, views and probed bench passed.

Release 1.6 then ran ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of cb5a09e beside the locked limits, one step at a time, and all
eight levels ended in SIGNOFF PASS with the release bars, their record
checks passing against the record written by the runs above, in 200
minutes (``runs/signoff_excerpt_release16.txt``). The own checks, views,
probed bench and the cases step passed.
