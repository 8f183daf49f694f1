####################################################################
Run emp_top r16: the trunk on M6, and slow sinks split beside their leaf
####################################################################

Run emp_top r16 starts from run r15's placement (the release run's, equal
to the digit) and builds the tree, routes and ECO rounds again with the
changes below. It ran in a clone of the repository with the release run's slice
(run emp_slice r16) and its views.

Cause
=====

On the extraction of run r15's detailed route the west slice pins came
42 ps after the east ones (301.1 and 302.9 against 258.9 and 260.5 ps,
nominal at SS from the clock port). Per segment, the two halves of the
trunk differed in their wires, not in their cells:

==========================================  ===========  ===========
Segment (r15, extraction of ``route``)      West         East
==========================================  ===========  ===========
Centre buffer to half-way buffer            44.6 ps      39.0 ps
Half-way buffer to end buffer (105 um)      51.5 ps      27.2 ps
End buffer, cell                            46.7 ps      39.6 ps
Layers of the half-way run                  M4 105 um    M6 102 um
==========================================  ===========  ===========

The global router had laid the west half of the trunk on M4 (20.3 ohm/um
in the platform's RC table) and the east half on M6 (11.9 ohm/um). Each ECO
round then brought every sink up to the latest pin with delay links, and
the split of slow clock sinks hung a new buffer below the leaf, so the
sinks that it moved gained a stage in each round. The release run's final
database had the top's flops at 560.9 to 670.7 ps (mean 593.9 ps).

Trials at global route
======================

Each trial restarted at the stage that it changed, and was judged on the
first full global route and the trunk's guides.

==========================================================  ==========================================  ===========================
Trial                                                       Slice pins, first full route (ps)           Trunk guides
==========================================================  ==========================================  ===========================
M4 taken out of the trunk's row (6 um band, region adj.)    257.3, 259.7, 269.8, 267.1                  end legs on M4
M4 taken out of a 16.7 um band to the pin buffers' row      307.3 to 353.6 (flops up to 635.1)          clock nets crossing it on M2
Pin buffers in the trunk's row, M4 out of that row only     279.1, 281.3, 279.2, 271.0                  374 um on M4, round the band
Clock nets on M5 to M7 (kept)                               282.7, 285.3, 266.5, 256.6                  M5 and M6 only
==========================================================  ==========================================  ===========================

A region adjustment changes capacity for every net, and the router routed
round it. The clock layer range is the one setting that the router held:
with clock nets on M5 to M7 every horizontal run of the trunk took M6, and
the first route put the top's flops at 472.5 to 529.9 ps against 495.1 to
540.3 ps on M4 to M7.

Fix
===

- ``flow/emp_top/global_route.tcl`` and ``eco.tcl``: clock nets on M5 to M7.
- ``flow/emp_top/cts.tcl``: the slice pin buffers stand in the trunk's row,
  so that the trunk's end legs run along it and each pin buffer drives one
  upright stub.
- ``flow/emp_top/global_route.tcl``: the core target on routes carries
  r15's measured difference of 50 ps between global routes and extraction
  (core 554.2 to 510.2 ps, slice pins 274.9 to 280.9 ps), capped at 550 ps.
- ``flow/emp_top/eco.tcl``: a slow clock sink moves to a copy of its leaf
  buffer, fed from the same net, so that it keeps its number of stages.
- ``flow/emp_top/eco.tcl`` (from the third round on, commit 49cd232): each
  slice pin's links are counted back out before the latest pin is found,
  links no longer needed are taken off, and a removed link's input net is
  routed again. The second round, with links that could only be added,
  had brought all four pins and then the core up to 284 ps, because the
  first round's two links on slice 3 were one too many on the next
  extraction.

Rounds
======

The detailed route (38 minutes) ended with no violation. The ECO rounds
ran on the extraction of the round before. The stages from global routing to the
second round ran the flow of commit 051143b (links added only); the build
was then stopped after the second round, and the third round, the final
stage and the views ran the script of commit 49cd232, from the second
round's database and extraction. The grid is run r15's: the north halo of
commit 9bbe3cf came after this run's power grid stage.

=====================================  ===========================  ===========================  ===========================
Figure                                 ECO round 1                  ECO round 2                  ECO round 3
=====================================  ===========================  ===========================  ===========================
Before: setup WNS at SS                -44.1 ps                     -47.3 ps                     +0.9 ps
Before: hold WNS at SS and FF          -28.6 ps, -39.2 ps           +4.5 ps, -10.9 ps            +19.3 ps, +1.6 ps
Slice pins on the extraction (ps)      282.8, 285.9, 267.6, 247.8   260.1, 258.9, 258.2, 283.9   287.2, 286.6, 283.4, 283.6
Links after the round (slices; core)   0, 0, 1, 2; 6                1, 1, 2, 2; 6                0, 0, 1, 1; 5
Slow clock sinks moved (leaves)        12, all beside their leaf    10                           7
Slow nets split                        none (first round)           38                           1
Repair and hold buffers                2,847 and 786                46 and 50                    0 and 1
After repair: setup, hold at SS        +3.9 ps, +8.0 ps             +2.0 ps, +8.0 ps             +4.1 ps, +8.0 ps
Nets routed again                      6,203                        344                          51
Router violations after iteration 0    32,495                       2,298                        283
Minutes (extraction to saved round)    36                           28                           26
=====================================  ===========================  ===========================  ===========================

Result
======

The final stage's own timing of the final extraction, both corners loaded:

==============================================  ==========================  ==========================
Figure (nominal at SS from the clock port)      Run r15, release run        Run r16
==============================================  ==========================  ==========================
Top flops                                       560.9 to 670.7 ps           488.0 to 545.9 ps
Top flops, mean                                 593.9 ps                    512.6 ps
Register file clock pins                        569.6 to 598.1 ps           495.5 to 529.0 ps
Slice clock pins                                327.0 to 332.0 ps           256.9 to 259.5 ps
Slice registers (pin plus the view's 252.6 ps)  579.7 to 584.7 ps           509.6 to 512.1 ps
Setup WNS at SS                                 -24.3 ps                    +1.9 ps
Hold WNS at FF                                  -16.9 ps                    -3.0 ps (one endpoint)
Cells                                           42,807                      42,098
==============================================  ==========================  ==========================

Every sink now lies at or below 545.9 ps nominal, 573.2 ps with the 5%
late derate, inside the 600 ps limit, and the four slice pins lie within
2.6 ps of each other. The build from the tree to the views took 2 h 56 min
of run time, against 3 h 45 min for run r15 from the floorplan.

Sign-off
========

``signoff run signoff/emp_top.toml --record -j 8`` on the final database
took about 55 minutes and ended::

    SIGNOFF FAIL emp_top (not signed off): 25 passed; failed: slack, clocks; open: ir;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

    fail hold/func/FF: -0.003005 ns (at least 0), u_port1.receive_data[95]$_DFF_P_/QN to
         u_port1.receive_data[99]$_DFF_P_/SI; 1 of 12211 endpoints miss
    fail slew/func/TT: 85.966 ps (at most 60), u_port2.receive_data[138]$_DFF_P_/CLK; 8 of 4841 pins over
    fail drop/VDD: 6.4651 % (at most 2.5), 45.3 mV at u_port1.u_handle_rf.u_macro (313.486, 194.304)

Setup passes at +1.9 ps, and DRC, LVS, routing, electrical, power, grid,
macros, crossings, corners, parasitics, constraints, levels and goals pass.
The clone holds no lock, so ``lock`` was not compared there. Every one of
the eight slow clock pins is on the net of a buffer that an ECO round added
for slow sinks: one buffer was placed at the centre of all the slow sinks
of a leaf, and they lay up to 130 um apart (``clkbuf_split_eco3_4_net``,
25.8 fF of wire for four loads). The flow now groups them by 25 um (commit
bfb1451); on the second round's extraction that makes 12 buffers from 7
leaves. The hold miss is the third round's reroute taking 11 ps from a
scan-stitch path that the round had repaired to +8 ps.

The IR check counts each register file at 7.09 mW (its typical Liberty's
internal power, leakage and the limits' 0.5 mW), where the requirements
assume 0.5 mW. ``make ir-spec`` on the same database, with 0.5 mW each,
gives::

    IR_SPEC PASS VDD  1.812%  12.68 mV at hold18061 VDD (309.123, 201.150) (limit 2.5%)
    IR_SPEC PASS VSS  1.715%  12.00 mV at FILLER_201_13433 VSS (725.409, 201.420) (limit 2.5%)

Flat timing
===========

``make flat-timing`` on the sign-off netlists and parasitics of this run
and of run emp_slice r16 ran the four corners and modes side by side in
29 minutes and failed::

    FLAT FAIL slow func: setup -38.1 ps, hold 10.0 ps, 706 over budget, 0 clock limits missed
    FLAT FAIL fast func: setup 195.9 ps, hold -3.0 ps, 302 over budget, 0 clock limits missed
    FLAT FAIL slow shift: setup 604.3 ps, hold 10.0 ps, 417 over budget, 0 clock limits missed
    FLAT FAIL fast shift: setup 715.8 ps, hold -3.0 ps, 320 over budget, 0 clock limits missed
    clock clk registers 24028 insertion_min_ps 518.8 insertion_max_ps 598.7 skew_ps 79.9 ok

The worst setup path launches at a top flop late in the window and captures
at an early slice register, with no common clock path but the port, so the
derate counts on both whole trees::

    Startpoint: u_lane_p3_s0.req_valid_out$_SDFF_PP0_
    Endpoint: u_slice0/u_lane3.body[4][21]$_DFFE_PP_
                   571.6  571.6   clock network delay (propagated)
                  1086.3 ^ u_slice0/input4400/Y (BUFx3_ASAP7_75t_L)
                  1305.2   data arrival time
                   476.7 1309.7   clock network delay (propagated)
                     0.0 1284.7   clock reconvergence pessimism
                   -38.1   slack (VIOLATED)

The boundary paths outside the present budgets are the lane outputs'
minimum (down to -121.4 ps against 0), the request inputs' maximum (up to
578.4 ps against 500), the write bus's maximum (631.3 ps against 500) and,
in shift, the scan inputs' maximum (2,906.6 ps against 2,000).
``scripts/slice_budgets.py`` derives a new set from them with 10 ps of
margin (``doc/plan.rst``, section 8); it is not yet in force.

Own checks and hand-off
=======================

=========================  =====================================================
Check                      Result on this run
=========================  =====================================================
``make slvt-check``        SLVT PASS, 0.00% of 156,019 cells in the pool
``make scan-shift``        SCAN PASS, 59 chains, 14,258 bits
``make ir-spec``           IR_SPEC PASS, 1.81% on VDD and 1.72% on VSS
``scripts/handoff.sh``     PASS, 34 files, slice cell equal to its own GDS
``check_floorplan_top``    14 of 14 pass on the final database (after a fix)
``make four-state``        FOUR-STATE PASS, outputs known for 200 cycles
=========================  =====================================================

The top's floorplan check had never read a routed database: it called
``odb::dbWire_getShapes``, which the installed OpenROAD does not have, and
stopped there. It now walks each wire's paths (commit 99450a2), passes on
this run's final database (nothing above M7 on 34,986 routed nets, only M7
over the slices) and fails on a copy with one M8 wire across slice 0
(``scripts/floorplan_top_bad_wire.tcl``)::

    FAIL route_layers: above M7: bad_wire_probe M8
    FAIL slice_layers: over a slice: bad_wire_probe M8
    12 passed, 2 failed, 0 not judged

A fourth round outside the flow
===============================

To try the grouped split (commit bfb1451) on the slew misses, a fourth ECO
round ran on a copy of the third round's database, with the final stage
from it (``FINAL_FROM=eco4``). The links did not change (pins 256.9 to
259.5 ps, core within half a link). Repair ended at +8.7 ps setup and
+8.0 ps hold, and 58 nets were routed again. The final stage's own timing
came out worse than the third round's:

======================================  =====================  =====================
Figure (final stage, nominal at SS)     After round 3          After round 4
======================================  =====================  =====================
Top flops                               488.0 to 545.9 ps      476.7 to 584.8 ps
Setup WNS at SS                         +1.9 ps                +7.7 ps
Hold WNS at SS and FF                   +10.0 ps, -3.0 ps      -11.9 ps, -4.7 ps
======================================  =====================  =====================

A copy of a leaf buffer is fed from the leaf's own input net, so placing it
at the centre of a distant group lengthens that upper net and moves every
leaf on it. That is the likely cause of the later flops and the new hold
misses, but it was not traced. A partial sign-off of this database
(``--only parasitics,slack,clocks,electrical``) ended::

    SIGNOFF FAIL emp_top (not signed off): 2 passed; failed: clocks; open: slack
    fail hold/func/SS: -0.011918 ns (at least 0), u_lane_p1_s0.rsp_data_out[1]$_DFF_P_/QN to
         u_port1.receive_data[1]$_DFF_P_/D; 3 of 12211 endpoints miss
    fail hold/func/FF: -0.004713 ns (at least 0), ...; 5 of 12211 endpoints miss
    fail pending/*: nothing fails under the pending row emp_top:clocks: remove the row

Every clock slew item passed there, so the grouped split removes the slew
misses, and electrical and parasitics passed. Its hold misses are on
flops whose clock it moved, with no round after it to repair them. The
``clocks`` failure is only the stale pending row. In a three-round build
the split runs in every round, so the last round's splits are the ones
that no later repair sees.

A second fourth round, on another copy of the third round's database, put
each 25 um group on a BUFx6f_ASAP7_75t_L below its leaf instead of a copy
of the leaf buffer. Its final stage gave the top's flops 488.1 to 551.3 ps,
setup +7.6 ps and hold +17.5 ps at SS, and hold -3.1 ps at FF on one
endpoint. The flow takes this form from commit 31dd910. A partial
sign-off of that database (same checks) ended::

    SIGNOFF FAIL emp_top (not signed off): 2 passed; failed: clocks; open: slack
    fail hold/func/FF: -0.003112 ns (at least 0), u_port1.receive_data[95]$_DFF_P_/QN to
         u_port1.receive_data[99]$_DFF_P_/SI; 1 of 12211 endpoints miss
    fail pending/*: nothing fails under the pending row emp_top:clocks: remove the row

Every clock slew item and every electrical item passed, setup was +7.6 ps,
and the one hold miss is the scan-stitch path of the third round, by
3.1 ps.

Not done in this run
====================

- No fourth ECO round was run for the hold and slew misses, and the
  clock-slew fix (bfb1451) and the grid change (9bbe3cf) have not run.
- ``make top-check`` with the final database, run from the build's
  Makefile, started the top again from its grid stage, because the grid
  script had changed since (commit 9bbe3cf), and was stopped. The check was
  then run by hand on the final database, as above.

- The first two ECO rounds ran with links that could only be added, so
  the flow as committed (49cd232) has not run all three rounds in one
  build. The release run will.
- The centre net's west branch of the trunk took a detour on the detailed
  route: up 25 um on M5 to an M6 track at y = 192.7 um and back, where the
  east branch ran straight on M6 at y = 167.9 um. On the extraction of the
  detailed route it took 59.2 ps against 40.9 ps (late derate). The links
  absorb it, but its cause in the router was not looked into.
