##########################################################################
Release run of commit 4e820d0: runs emp_slice r21 and emp_top r24 (lost)
##########################################################################

``make signoff JOBS=8`` on a clean clone of commit 4073e64 with an empty
build folder, started at 04:31 UTC on 2026-12-23. The clone was moved on
to commit 873fa86 at about 04:38, before the top's build read any of its
files, and to commit 4e820d0 at about 06:14, while the top was in
detailed routing and before its first ECO round; the stamps of the ECO
and final stages were computed again (``make build/emp_top/final.stamp``)
so that those stages ran the moved files. The stages before the ECO
rounds had no changed input. ``signoff run --release`` ran on the slice
beside it, in a folder of its own.

The machine was replaced at about 08:45 UTC, while the top was in its
third ECO round's detailed routing. Its build folder went with it: no top
sign-off, flat timing or hand-off ran, and no database of this run is
left. The figures below are those its logs printed before the stop.

Slice, run emp_slice r21
========================

``slice_build`` passed in 3,329 s. Sign-off ``--release``::

    SIGNOFF PASS emp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` 19 of 19 and the figures of runs emp_slice r19 and r20
(setup +2.37 ps at SS, hold +13.6 ps, power 57.661 mW).

Top, run emp_top r24
====================

Stage figures on the flow's timing (setup at SS / hold at SS / hold at FF,
ps):

=====================  =======  =======  =======  =======================
Stage                  Setup    Hold SS  Hold FF  Note
=====================  =======  =======  =======  =======================
Global route           -45.1    -11.4    -27.5    as run r23, no overflow
ECO 1, before repair   -31.5    -32.9    -37.6
ECO 1, after repair    +7.9     +8.0     n/a      16,668 nets rerouted,
                                                  0 violations, first try
ECO 2, before repair   -49.3    -1.7     -11.9
ECO 2, after repair    +2.2     n/a      n/a      28 cells sized up,
                                                  16 slow nets split,
                                                  2,913 nets rerouted,
                                                  0 violations
ECO 3, before repair   +0.7     n/a      -1.8     links kept (4e820d0)
ECO 3, after repair    +8.1     n/a      n/a      3 cells sized up,
                                                  1,273 hold buffers,
                                                  15,540 nets in reroute
=====================  =======  =======  =======  =======================

The first round passed its detailed routing at the first attempt with the
neighbourhood reroute of commit 0e25ba8 (run r23 had stopped there on
DRT-1231, three times). The third round started at +0.7 ps, where the
continuation of run r23 had started at -32.5 ps before commit 4e820d0
kept the clock links (check r06).

What this run decided: the first two rounds and the last round's start
behave as checks r05 and r06 predicted, on a clean build. What it left
undecided: the last round's loss in its reroute, which check r06 had
measured at 9.1 ps against an 8 ps margin; commit 9582285 raises the last
round's margin to 15 ps, and the next release run is the first to read
its final stage.
