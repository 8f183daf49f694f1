####################################################################
Release run: emp_slice r16 and emp_top r15 from a clean clone
####################################################################

``make signoff`` (``scripts/signoff_all.sh``) ran on a clean clone of
commit a18e174 with an empty build folder, started at 13:07 UTC. It builds
the slice, signs it off beside the top's build, then builds and signs off
the top and runs the own checks. The slice is run emp_slice r16 and the top
run emp_top r15, the flow of run r14 (``runs/emp_top_r14_clock.rst``) with
its three ECO rounds.

Slice, run emp_slice r16
========================

======================================  ===========  =========
Stage                                   Ended (UTC)  Minutes
======================================  ===========  =========
Synthesis to detailed placement         13:10        3
Clock tree and repair                   13:19        9
Global route and repair                 13:27        8
Detailed route                          13:49        22
ECO (one retry after DRT-1231)          14:14        25
Fill, final files, three views          14:18        4
Sign-off, all checks (beside the top)   14:48        30
======================================  ===========  =========

The build took 4,275 s. ``signoff run signoff/emp_slice.toml --record``
ended ``SIGNOFF PASS emp_slice: 27 passed`` on the locked limits of this
issue of the specification, the die-area goal included (29,162 um2). Every
figure equals run r15's to the last digit: setup +2.6 ps at SS, hold
+14.4 ps at FF, 57.66 mW, static drop 0.34% (2.37 mV), clock skew 42.0 ps,
34,389 cells routed. ``runs/signoff.csv`` did not change.

Top, run emp_top r15
====================

Up to detailed routing the top repeated run r14 to the digit: the tree
stage ended at setup +6.3 ps and hold +6.2 ps with 36,930 cells, the last
full global route put the slice pins at 290.5, 292.1, 287.3 and 286.1 ps,
and detailed routing ended with no violation (14:55 to 15:44). On the
extraction the slice pins came out 301.1 and 302.9 ps (west) and 258.9
and 260.5 ps (east), the core at 510.1 ps and the slice registers at
543.7 ps (nominal, SS, from the clock port).

=====================================  ==============================  ==============================
Figure                                 ECO round 1 (15:45 to 16:36)    ECO round 2 (16:36 to 17:18)
=====================================  ==============================  ==============================
Before: setup WNS, SS                  -26.6 ps                        -71.0 ps
Before: hold WNS, SS and FF            -53.1 ps, -54.8 ps              -3.5 ps, -20.2 ps
Slice pins on the extraction           301.1, 302.9, 258.9, 260.5 ps   280.5, 275.7, 331.9, 306.2 ps
Delay links (slices 0 to 3; core)      0, 0, 2, 2; 1                   2, 2, 0, 1; 1
Slow nets split (over 288 ps)          739                             43
Repair buffers                         2,518 in 2,268 nets             36 in 60 nets
Hold buffers                           1,118                           71
After repair: setup, hold (SS)         +1.3 ps, +8.0 ps                +2.1 ps, +8.0 ps
Nets routed again                      7,018                           519
Router: violations after iteration 0   28,874                          3,681
Cells after the round                  42,608                          42,772 (with fill removed)
=====================================  ==============================  ==============================

Both rounds converged to no violation. Two faults showed.

- The first round's links moved the slices they did not aim at. They stood
  ahead of each slice pin buffer, on the trunk end's net, so the ECO's
  incremental global route laid the trunk's east end again: its extracted
  capacitance went from 41.4 to 49.3 fF, and slice 2's pin from 258.9 to
  331.9 ps with two links. The west end's wire changed too (45.6 to
  36.8 fF), though none of its cells changed, and its slices came 21 to
  27 ps earlier; the cause of that was not found. A link adds about
  24.6 ps: three of them placed below the pin buffer on round 1's
  extraction took slice 2's pin from 258.9 to 332.8 ps, the new nets
  unwired. The links now go between the pin buffer and the slice, so that
  the trunk keeps its wires (commit bf1c777).
- The first round split 739 slow nets ahead of a repair that bounds every
  wire to 100 um anyway, and routed 7,018 nets again, against 3,718 in run
  r13's first round; its detailed route took 51 minutes. The split now runs
  only in later rounds (commit a707392).

A final stage from round 2's database, outside the release run (run
emp_top r15, ``FINAL_FROM=eco2``), gave the following clock at SS,
nominal, from the clock port: the four slice pins 327.1 to 332.1 ps, the
slice registers 579.7 to 584.7 ps with the views' 252.6 ps, the top's
flops 536.6 to 625.4 ps (mean 569.6 ps) and the register files 545.4 to
573.8 ps. Its own timing read setup -11.4 ps at SS and hold -11.5 ps at FF
on that extraction. The links bring every sink up to the latest, so the
insertion grows with each round: the latest flop at 625.4 ps nominal lies
over the 600 ps limit before the late derate.

Round 3 and the final stage
===========================

The third round (17:19 to 17:58) read setup -11.4 ps at SS and hold
-11.5 ps at FF on round 2's extraction. The slice pins lay at 327.1 to
332.1 ps and got no link; the core sinks (569.5 ps) lay 12.7 ps under the
slice registers (582.2 ps) and got one more link on the root chain. Repair
added one buffer and 30 hold buffers and could not win back the setup that
the link cost (-17.2 ps after repair); 260 nets were routed again. The
top's build ended at 18:04 after 13,561 s.

On the final extraction the flow's own timing read setup -24.3 ps at SS
and hold -16.9 ps at FF, with 42,807 cells. The clock at SS, nominal from
the port: flops 560.9 to 670.7 ps (mean 593.9 ps), register files 569.6 to
598.1 ps, slice pins 327.0 to 332.0 ps and slice registers 579.7 to
584.7 ps. The core link moved every top sink 24 ps later, and the latest
flop lies 71 ps over the window's end (571 ps), before the derate.

Sign-off of round 2's database (outside the release run)
========================================================

``signoff run signoff/emp_top.toml --only`` on the final stage from round
2's database (structure, placement, grid, power, macros, electrical,
parasitics, slack, corners, ir and the rest but the function, layout-deck
and LVS checks) gave the flow's own figures to the digit::

   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.011392 ns (at least 0), u_core_ctl.wr_data[173]$_DFF_P_/QN to u_slice3/wr_data[173]; 4 of 12478 endpoints miss
         fail hold/func/FF: -0.01146 ns (at least 0), u_port0.receive_data[87]$_DFF_P_/QN to u_port0.receive_data[88]$_DFF_P_/SI; 5 of 12211 endpoints miss
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  grid         7 of 7 items passed

The slew limit that runs r12 and r13 missed now holds. The setup miss is
the write bus into slice 3, whose pin lies among the latest after the
links; the hold miss, a scan stitch inside port 0's receive register at FF,
was not looked into.

Hold buffers by path class (``scripts/hold_buffers.tcl`` on the final
database from round 2):

============================  ==============================  ==========================
Class                         Run r13, fourth ECO round       Run r15, second ECO round
============================  ==============================  ==========================
Scan stitching                5,997                           1,082
Core flop to flop             2,162                           2,347
Stage inputs                  1,907                           1,512
Register files                684                             497
Into the slices               21                              6
Out of the slices             not counted                     6
Total                         10,771                          5,450
============================  ==============================  ==========================

The scan stitching needs a fifth of what it did, because run r14's tree
builds the top's leaves out to the slice registers at the tree stage and
repairs hold to 8 ps on its own estimate, and no longer meets a tree that
global routing has moved by tens of picoseconds. The stage inputs still
take 1,512 buffers: their budgets allow 0 ps of outside delay at minimum
(section 8 of the specification), so each input path covers its port
register's hold time and the 8 ps hold uncertainty with buffers alone.

The IR check of the same run read the new grid's drop: 6.42% (45 mV) on
VDD at ``u_port1.u_handle_rf`` and 4.49% (31.4 mV) on VSS at
``u_port2.u_result_rf2``, against 16.34% and 16.77% on run r13's grid and
the top's share of 2.5%. The worst points are still the register files.

Flat timing of round 2's database (outside the release run)
===========================================================

``scripts/flat_timing.py`` (one thread a corner and mode) ran on the
slice's sign-off of run r16 and the top's sign-off run of round 2's
database. The shift mode ended at both corners; the functional mode had
not ended when this record was written::

   FLAT FAIL slow shift: setup 609.1 ps, hold 12.2 ps, 425 over budget, 0 clock limits missed
   FLAT FAIL fast shift: setup 717.8 ps, hold -11.5 ps, 316 over budget, 0 clock limits missed

At SS the slices' mean register clock lay at 543.6 to 549.6 ps early and
623.1 to 629.2 ps late, so the slice registers' late arrival is over the
600 ps insertion limit, as the final stage's nominal figures foretold. The
hold miss at FF is the scan stitch inside port 0 that the sign-off run
reported. Of the boundary paths at SS, the lane outputs' min side reaches
-111.3 ps against 0 and their max side 537.2 ps against 450, and the scan
inputs' max side 2,870.5 ps against 2,000 ps in shift. No new slice budget
was derived from these figures, because the clock that they rest on is
outside its window.

Sign-off of the release run's top
=================================

``signoff run signoff/emp_top.toml --record`` on run r15's final database
had passed these checks when this record was written (18:52 UTC, 47
minutes in): size, structure, design, equiv, bench, rtl, coverage, gatesim,
crossings, mutants, placement, lvs, power, grid and drc (no violation).
Slack, electrical, ir, clocks and the rest had not reported, so the run has
no verdict here.
