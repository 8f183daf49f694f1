########################################################################
Run emp_top r26: late gated clock branches, taken off on the extraction
########################################################################

Why
===

The flat timing of release run r25 (commit 3efefd5) missed the ``clk``
insertion and skew limits (625.1 ps against 600, 116.7 ps against 100, at
SS in the functional mode) on the flops behind ``u_lane_p1_s1``'s request
gate. Their clock came through two leaf delay links (36 ps) that the tree
step had put below the gate, and ended at 571.2 ps nominal, 74 ps after
the register mean (``scripts/clock_path.tcl`` on r25's final database).

What was run
============

A development run on a 15-core machine (AMD EPYC), not a release run.

- Slice: run emp_slice r23, ``make slice-final slice-views`` at commit
  2cc5f47 (the merged procedures) in this checkout's build folder. A clone
  of commit b48917b built the same slice beside it: both gave the same
  floorplan, placement and tree databases byte for byte, the same slow and
  fast Liberty views and abstract, and logs that differ only in the ECO's
  message text (``nets rerouted`` against ``nets to route again``) and
  elapsed times. The first build's stamps were taken before three scripts
  of the ECO stage were edited at 20:49 UTC, so ``make`` saw a new stamp
  and started the slice's ECO again; that restart was stopped, and the
  ECO and final databases and the views' done mark (not the view files) were
  touched in order, since the scripts they
  ran with are the ones that the new stamps hash (the restart's log
  replaced the first ECO log; the clone's ECO log stands for it).
- Top: the clone of commit b48917b ran ``make signoff`` through the top's
  floorplan, placement, tree, global route, detailed route and route
  extraction (old clock steps; its global route is the baseline below).
  Those databases were copied into this checkout's build folder, whose
  scripts for those stages act the same (the merge of commit 2cc5f47 moved
  two procedures and a ``clear_clock_sources`` call); the stamps were
  written by ``make`` and the databases placed after them. The top's ECO
  rounds, final stage, views, both sign-offs, flat timing and the own
  checks then ran in one ``make signoff`` of this checkout.

Wall times on this machine: the slice's build 70 minutes (20:44 to 21:54
UTC, views included, in the clone); the top's floorplan to detailed
placement 6 minutes, tree 5 minutes, global route 17 minutes, detailed
route 29 minutes (12 threads) and route extraction 1 minute, in the clone;
then in this checkout ``top_build pass 7112 s`` for the three ECO rounds
(35, 27 and 50 minutes, round 3 with two attempts), the final stage and
the views.

Trials on the global route (not kept)
=====================================

Two changes to the global-route stage were tried on the same tree and
stopped in the stage's repair; neither was kept.

a. Each gated branch brought to the mean of the free-running sinks on
   incremental routes: a late gate sized up, and where at its largest, the
   delay buffer ahead of it taken off. The gates feed from four leaves of
   the builder (``clkbuf_leaf_0`` to ``3_clk``) whose nets run up to
   112 um to the gates, and the router laid the nets of every resized gate
   again on the signal layers: ``u_lane_p2_s2``'s branch went from
   520.8 ps to 567.2 ps against 478.5 ps for the free sinks, and the
   repair started at -131.2 ps on the lanes into the slices.
b. Only the delay buffers ahead of late gates taken off, each round judged
   on a full route: 13 buffers came off in the first round, the branches
   spread from 445.0 ps to 530.4 ps after it (from 498.5 to 543.8 ps), and
   after the leaf step the flops ran from 516.4 ps to 583.7 ps, against
   517.0 ps to 567.1 ps with the old steps; the repair started at
   -210.8 ps, against -140.2 ps.

The tree-stage logs of trial b and of the clone differ in one line (12,243
against 12,244 mirrored cells); their first global routes put the slice
pins up to 13.5 ps apart. A branch's lateness is therefore not judged on
the global route.

The routed tree on the extraction
=================================

On the extraction of the detailed route (``clock_path.tcl``'s steps on
``route.odb`` and ``route.spef``, slow corner, nominal), every gated
branch came after the free-running sinks (3,165 flops, mean 494.4 ps):

- the core control's command and bus branches (265 and 266 flops) at
  534.8 ps and 529.6 ps;
- the sixteen lanes' request branches (55 flops each) at 504.6 ps to
  548.9 ps.

The latest, ``u_lane_p0_s2``'s, ran from ``clkbuf_leaf_2_clk`` (a BUFx8
with four gates on its net, out at 373.5 ps) 72 um to the delay buffer
ahead of the gate (in at 397.2 ps), through that buffer (45.7 ps), the
gate (ICGx1, 34.6 ps), the branch root (23.4 ps), one leaf delay link
(``clkleafdelay_37``, 24.6 ps) and the leaf (23.1 ps) to flops at 548.8 to
550.8 ps. The flops ran from 478.2 ps to 550.8 ps (mean 505.5 ps) and the
slice pins from 226.9 ps to 254.7 ps.

Fix
===

``flow/emp_top/eco.tcl``: the first two ECO rounds take the delay link off
each leaf whose sinks come more than 30 ps after the free-running sinks on
the round's extraction (``trim_late_leaves``), and reroute the link's input
net, which is the gated branch's own. The last round changes no link, so
that the change is timed on wires by a later round.

ECO rounds
==========

Figures of each round's own extraction, read at the start of the next
round, nominal at SS from the clock port (``build/emp_top/logs/eco*.log``):

==============================  ===================  ===================  ===================
Figure                          Detailed route       After round 1        After round 2
==============================  ===================  ===================  ===================
Top flops                       478.2 to 550.8 ps    473.6 to 548.6 ps    474.8 to 540.2 ps
Mean of the top flops           505.5 ps             500.5 ps             501.6 ps
Free-running sinks (mean)       494.4 ps             491.0 ps             not reported
Gated branches (means)          504.6 to 548.9 ps    493.9 to 535.1 ps    not reported
Leaf means (5% to 95%)          482.3 to 537.0 ps    479.2 to 530.0 ps    not reported
Slice pins                      226.9 to 254.7 ps    239.3 to 250.8 ps    239.6 to 251.6 ps
Leaf links taken off            54 (round 1)         16 (round 2)         none (round 3)
Setup WNS at SS before repair   -31.5 ps             -57.6 ps             -16.5 ps
Repaired to (setup, hold)       +7.9 ps, +8.0 ps     -12.7 ps, +8.0 ps    +8.2 ps, +15.0 ps
==============================  ===================  ===================  ===================

Round 1 took links off 39 leaves of the core control's two branches (27
of the command branch and 12 of the bus branch, 33.4 to 44.6 ps after the
free sinks), the four of ``u_lane_p0_s2``'s branch (53.6 to 56.2 ps) and
eleven of four other lane branches (``p1_s3``, ``p2_s1``, ``p2_s2``,
``p3_s1``). Round 2 took 16 more (11 of the command branch, 2 of
``p2_s2``, 3 of ``p3_s1``). ``u_lane_p3_s0``'s branch stayed at 532.3 ps,
41 ps after the free sinks, since none of its leaves had a link. On its
extraction the latest flop was no longer a gated one:
``u_port2.receive_data[63]`` at 548.6 ps sat behind ``clkbuf_split_8``, a
buffer that the same round's split of slow clock pins put 84 um from its
leaf (26.8 ps of wire and 28.3 ps of buffer after the leaf's 493.4 ps);
the latest gated flops, of ``u_lane_p1_s0`` and ``u_lane_p0_s1``, read
536.3 ps. Round 2's repair stopped at -12.7 ps on ``u_slice3/wr_data[14]``
(RSZ-0062), a write-bus path into slice 3; round 3 asked 15 ps and reached
+8.2 ps.

Round 3's first attempt stopped after 17 minutes on a pin without access
(DRT-1231, ``u_lane_p2_s2.req_data_out[48]``'s SI); ``flow/common/eco_run.sh``
named that flop in the round's access list and started the second
attempt.

Final stage
===========

``flow/emp_top/final.tcl`` on round 3's database, nominal at SS from the
clock port (``build/emp_top/logs/final.log``), against the final stage of
release run r25:

==============================  ===================  ===================
Figure                          Run r25              Run r26
==============================  ===================  ===================
Top flops                       468.2 to 571.2 ps    474.9 to 542.4 ps
Mean of the top flops           496.8 ps             502.0 ps
Register-file clock pins        not kept here        479.5 to 508.4 ps
Slice pins                      238.4 to 259.0 ps    239.4 to 251.3 ps
Slice registers (pin + view)    not kept here        486.8 to 498.7 ps
Setup WNS at SS                 +5.7 ps              +2.8 ps
Hold WNS at SS and FF           +25.1 ps, +11.4 ps   +19.5 ps, +2.4 ps
Cells, wire                     47,153, 893,777 um   45,453, 901,124 um
Hold buffers (rounds 1 to 3)    1,359 in round 3     714, 147 and 1,290
==============================  ===================  ===================

The slice of this run (run emp_slice r23) has every final figure of run
emp_slice r22: setup +0.2 ps and hold +19.2 ps at SS, hold +13.8 ps at FF,
35,025 cells.

Sign-off and flat timing
========================

``make signoff`` went on after the build (``build/release/steps.txt``)::

    slice_signoff    pass    1182 s
    slice_check      pass       1 s
    flat_timing      FAIL    1815 s
    scan_shift       pass     262 s
    slvt             pass       0 s
    ir_spec          pass     598 s
    top_signoff      pass    3113 s
    top_check        pass      28 s
    handoff          FAIL       0 s
    signoff_all: FAIL, 2 steps failed: flat_timing handoff

- Slice (run emp_slice r23): ``SIGNOFF PASS emp_slice: 28 passed``.
- Top (run emp_top r26): ``SIGNOFF OPEN emp_top (not signed off): 28
  passed; open: ir``. All 42 ``slack`` items pass. ``ir`` reads 6.469% on
  VDD and 4.4806% on VSS, the ``tool:`` row, tried again with sign-off
  1.6d; ``make ir-spec`` reads 1.824% on VDD and 1.864% on VSS (limit
  2.5%).
- The hand-off stopped before building anything: the slice's budget
  views were older than the slice's final database. That is the touch
  described under "What was run" (the final database's date was moved
  after its views were written); the step's check is right, and the hand-
  off was not built for this run.
- Flat timing (``scripts/flat_timing.py``, ``build/flat``)::

    FLAT FAIL slow func: setup 4.5 ps, hold 19.5 ps, 3 over budget, 0 clock limits missed
    FLAT PASS fast func: setup 204.3 ps, hold 2.4 ps, 5120 boundary paths within budget
    FLAT PASS slow shift: setup 617.1 ps, hold 30.3 ps, 1272 boundary paths within budget
    FLAT PASS fast shift: setup 721.6 ps, hold 8.3 ps, 1272 boundary paths within budget

  The clock limits now hold: ``clk`` insertion 511.2 to 594.9 ps with
  83.7 ps of skew at SS (run r25: 508.4 to 625.1 ps, 116.7 ps) and 310.2
  to 369.2 ps with 59.0 ps at FF, at the late derate, over 24,028
  registers and the 72 macro pins. Three boundary paths at SS exceed the
  slice's input budgets::

    u_slice0/lane3_req_key[2]   input max figure_ps 538.8 budget_ps 525.0 OVER
    u_slice0/lane3_req_key[30]  input max figure_ps 527.8 budget_ps 525.0 OVER
    u_slice3/wr_data[155]       input max figure_ps 620.2 budget_ps 620.0 OVER

  The lane into slice 0's lane 3 is port 3's, whose request branch
  (``u_lane_p3_s0``) stayed 41 ps after the free sinks with no link to
  take off; a later launch clock puts its data later against the slice
  registers that the budget counts from. That is the likely cause of the
  first two; it was not traced path by path. The write-bus path misses
  by 0.2 ps.

What is left
============

- A gated branch that is late with no leaf link below its gate
  (``u_lane_p3_s0`` here) has no correction after the tree step. The
  branch's lateness comes from the gate-level nets and the gate's own
  delay buffer, which on global routes could not be judged (trials a and
  b); on the extraction, the delay buffer ahead of such a gate is the
  next thing to take off, with the gate-level net left on its wires.
- The split of slow clock pins adds a buffer stage below the leaf, 55 ps
  after it in round 1 (``clkbuf_split_8``); hanging a far sink on a nearer
  leaf of its own branch would keep the stage count.
- This run is not a release run, and no ``--release`` ran on it.

Picture
=======

``runs/emp_top_r26_final.png``: the final top of this run, written by
``flow/common/picture.tcl`` with the commands of ``make top-picture-final``
but under its own name, so that the README keeps the release run's picture.
The clock's routes are drawn; the four slices are the blocks along the
south edge.
