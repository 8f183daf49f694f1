#########################################################################
Release run of commit 1ca78f4: runs emp_slice r20 and emp_top r23 (failed)
#########################################################################

``make signoff JOBS=8`` on a clean clone of commit 6d28237 with an empty
build folder, 22:42 to 02:22 UTC on 2026-12-22/23 (3 h 40 min). At about
00:00, while the top was in detailed routing and before any sign-off step had run, the
clone was moved on to commit 1ca78f4, which changes only
doc/integration.rst, runs/ and signoff/pending against 6d28237; no stage
reads those files. ``signoff run --release`` ran on the slice beside it
(23:41 to 00:00 UTC), in a folder of its own.

Steps and wall times (``build/release/steps.txt``)
====================================================

::

    four_state       pass       5 s
    slice_build      pass    3108 s
    top_build        FAIL    8969 s
    slice_signoff    pass    1096 s
    slice_check      pass       1 s

Verdict lines::

    SIGNOFF PASS emp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff_all: FAIL, 1 steps failed: top_build

The steps that need the top (top sign-off, flat timing, scan shift, SLVT,
own drop, hand-off) did not run.

Slice, run emp_slice r20
========================

The slice rebuilt to the same figures as run emp_slice r19: sign-off
``--release``::

    SIGNOFF PASS emp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` 19 of 19 (setup +2.37 ps at SS, hold +13.6 ps, power
57.66 mW, 20,799 cells synthesized), and the release run's own sign-off
left runs/signoff.csv unchanged. Its views now hold setup tables over the
input transition (commit 6d28237), written in three sessions of about
4 minutes each.

Top, run emp_top r23
====================

Stage figures on the flow's timing (setup at SS / hold at SS / hold at FF,
ps), against run emp_top r22 on the old views:

====================  =======  =======  =======  =====================
Stage                 Setup    Hold SS  Hold FF  r22 (setup/hold SS/FF)
====================  =======  =======  =======  =====================
Global route          -45.1    -11.4    -27.5    -71.6 / -2.1 / -22.7
ECO 1, before repair  -31.5    -32.9    -37.6    -37.4 / -22.7 / -30.5
ECO 1, after repair   +7.9     +8.0     n/a      (round's own figure)
====================  =======  =======  =======  =====================

The global route ended with no overflow (13.1% usage). Detailed routing
ended with 0 violations in 33 min.

The first ECO round repaired the timing (1,882 buffers on 1,766 nets, 742
hold buffers, 2,653 cells legalized) and then stopped in detailed routing,
three times, each time in the second optimization iteration::

    attempt 1  [ERROR DRT-1231] Pin u_lane_p0_s2.req_data_out\[20\]$_DFF_P_/SI does not have access point
    attempt 2  [ERROR DRT-1231] Pin u_lane_p2_s2.req_data_out\[48\]$_DFF_P_/SI does not have access point
    attempt 3  [ERROR DRT-1231] Pin u_lane_p2_s3.req_data_out\[54\]$_DFF_P_/SE does not have access point
    eco_run: three attempts stopped on pins without access

Diagnosis: ``flow/common/eco_run.sh`` reruns the round with each named
flop's nets and the small nets within a micron of it routed afresh. That
worked for each pin it named, which never came back, but the router stops
at the first such pin, so each attempt found one more, and three attempts
(about 30 minutes each) were not enough. All pins are scan pins of lane
register flops, where the round inserts hold buffers; the pin access
report of each attempt counted no pin without access
(``#stdCellPinNoAp = 0``) among the 3,283 pins of changed cells it
analysed. In run r22 the same mechanism had named one pin in round 1 and
two in round 3 and then passed.

Fix (commit after this record): each round takes the small nets within a
micron of every new, moved or resized cell from the start, found through
5 um bins, as the retry did for a named cell (``flow/emp_top/eco.tcl``).
See runs/checks_r05_eco_access.rst for the round run again on this
release's routed database.

Against runs/signoff.csv: the slice's figures are equal; the top made no
figures.
