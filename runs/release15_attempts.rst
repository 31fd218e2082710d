Release 1.5 attempts and release run
====================================

The release run now builds each level as a pipeline of steps in
``build/release`` (layout, then sign-off, own checks and views), so that
``SIGNOFF_JOBS`` steps can run side by side. Each attempt ran ``make
signoff SIGNOFF_FLAGS=--release`` from a clean clone placed beside the
locked limits. The first three did not end and give no verdict; the
fourth, one step at a time, is release 1.5:

======= ========= ============ ============================================================
Attempt Commit    Steps side   End
                  by side
======= ========= ============ ============================================================
1       b46ba40   3, with CI   the baseline's sign-off killed for memory after 8 minutes,
                  beside it    past its corner check; stopped
2       92fafb4   3            the baseline's sign-off killed for memory after 8 minutes,
                               past LVS; stopped
3       2c9fd15   2            the ECO's sign-off killed for memory after 5 minutes, at its
                               crossing check, beside the baseline's; stopped
4       4dce839   1            all 14 steps passed in 229 minutes; SIGNOFF PASS for all
                               eight levels (release 1.5)
======= ========= ============ ============================================================

The kernel's log gives the sign-off's own process at 7.7 to 10.7 GB of
memory when it was killed, on a machine of 47 GB, and the sign-off's
tools run beside it. Every layout of the attempts passed (in 3 to 6
minutes each at three side by side), so the layouts are not the limit.
A release sign-off of the baseline alone, run afterwards in the third
attempt's folder with its memory sampled every 5 s, took the machine's
used memory to 30.3 GB about four minutes in, and ended in SIGNOFF PASS
(29 checks) after 30 minutes, so two such runs cannot share this
machine. The default is now one step at a time, which repeats the serial order of
release 1.4 (221 minutes for seven levels), and the pipelines stay for a
machine with more memory. The four-lane level alone took about 27
minutes of sign-off (Lanes 02).

The fourth attempt ran alone on the machine. Its layouts took 2.5 to
4 minutes each (16 minutes for the five), each level's sign-off with
its own checks and views 24 to 32 minutes (the revision B levels
include their metal-only stage, the ECO level its ECO stage), and the
bad cases, the power tests at both low-power levels and the frozen-RTL
check 2 minutes. Six readings of the machine's used memory, 20
to 24 minutes apart, gave 1 to 19 GB; no finer sampling was made. Every level ended in SIGNOFF PASS
with the release bars and the lock and record checks passing
(``runs/signoff_excerpt_release15.txt``): 29 checks for the baseline
and 30 for each of the other seven.
