########################################################################
Check run r06: the top's last ECO round with scan flop sizes and fixed links
########################################################################

What was run
============

Input: the second ECO round's database and extraction of the top from the
continuation of run emp_top r23 after check r05 (the release clone moved
to commit 0bab0d7, round 1 taken from check r05, rounds 2 and 3 run with
that commit's flow), and the slice views of run emp_slice r20. That
continuation is not a release run. Its third round had repaired to
-3.3 ps and its final stage read setup -8.3 ps at SS on
``u_slice0/wr_data[56]``.

Each variant ran the third round (``ECO_FROM=eco2 ECO_STAGE=eco3``) at 4
threads on 2026-12-23, one after another on the same input:

=====  ========================================================  ==========================
Run    ``flow/emp_top/eco.tcl``                                   Steps
=====  ========================================================  ==========================
A      commit 4073e64, with the setup repair allowed SDFHx2 to   to the end of the repair
       x4 (margin 2 ps), stopped after the setup repair
B      as A with an 8 ps margin, stopped after the setup repair  to the end of the repair
C      commit 873fa86 (scan sizes, last round 8 ps)              round, final stage
D      commit 4e820d0 (C, and the last round changes no link)    round, final stage
=====  ========================================================  ==========================

A and B are the committed script cut after ``repair_timing -setup``, with a
list of the scan flops whose cell changed; C and D are the committed
script through ``flow/common/eco_run.sh`` and then ``flow/emp_top/final.tcl``.

Scan flop sizes
===============

The write-bus and lane registers that drive the slice pins are scan
flops (SDFHx1). Every scan flop is dont_use, so the repair could not size
them, and it placed no buffer at their outputs either (RSZ-0075 on each
``QN``). With the three larger scan flops allowed during the setup repair::

    before (4073e64)  -32.5 ps -> -3.3 ps   81 cells up, 0 scan flops
    A  margin 2 ps    -32.5 ps -> +2.6 ps   40 cells up, 21 scan flops (20 to x2, 1 to x4)
    B  margin 8 ps    -32.5 ps -> +8.0 ps   57 cells up, 30 scan flops

Run C, the whole round and the final stage: repair +8.0 ps, hold +15.0 ps,
16,404 nets rerouted, 0 violations; final stage setup -4.0 ps at SS on
``u_slice0/wr_data[71]`` (before: -8.3 ps), hold +19.5 ps at SS and
+10.5 ps at FF, 45,436 cells. The round's own extraction gives the same
-4.0 ps, so the fill of the final stage does not move it.

The clock links of the last round
=================================

Run C's miss comes from the round's own clock step. On the second
round's extraction the slice pins were::

    u_slice0 261.6 ps (1 link)   u_slice1 241.7   u_slice2 246.9   u_slice3 256.5 (1 link)

Less the link's nominal 24 ps, slice 0 stood at 237.6 ps against 246.9 ps
for the latest pin without links, 0.39 of a link, so the round took its
link off. Slice 0's clock pin then came 28 ps earlier (1095.3 to
1067.5 ps), and every write-bus path into slice 0 started the repair at
down to -32.5 ps. On the same input, the second round's extraction times
``u_slice0/wr_data[83]`` at -3.2 ps with the link in place.

Run D keeps the links in the last round::

    clock: the last round keeps the links of the round before
    repair: -3.2 ps -> +8.1 ps, 7 endpoints, 7 cells up; hold +15.0 ps

The whole round then rerouted 15,559 nets with 0 violations, and the
final stage read setup -1.0 ps at SS, on ``u_slice3/wr_data[137]``
(from an SDFHx1 that the round did not size, since its estimate stood
above the margin), hold +24.3 ps at SS and +10.5 ps at FF, 45,438 cells.
Against run C the miss is 3 ps smaller and moves from slice 0 to
slice 3; against the continuation's -8.3 ps, 7.3 ps smaller.

Where the last 9.1 ps went: the path timed on the second round's
extraction and on the third round's own extraction (made here for this
comparison), same cells::

                                      eco2 extraction   eco3 extraction
    launch clock at wr_data[137] CLK       575.7 ps          580.7 ps
    data arrival at u_slice3/wr_data[137] 1140.2 ps         1149.5 ps
    capture clock at u_slice3/clk          1090.9 ps         1091.1 ps
    slack                                    +8.1 ps           -1.0 ps

5.0 ps is the launching register's clock (its leaf of the bus clock,
``clkbuf_leaf_20_u_core_ctl.bus_clk``, 13 sinks) and 4.3 ps the data
wires that the round rerouted (``wire18247``, ``wire25627``, 2.6 and
2.9 ps). The repair sees neither, as it times the round's changes on
the previous extraction.

Not run here: sign-off of either final database, and rounds 1 and 2 with
the new script (the release run of commit 4e820d0 runs them).
