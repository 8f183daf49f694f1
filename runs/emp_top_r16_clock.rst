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

Not done in this run
====================

- The first two ECO rounds ran with links that could only be added, so
  the flow as committed (49cd232) has not run all three rounds in one
  build. The release run will.
- The centre net's west branch of the trunk took a detour on the detailed
  route: up 25 um on M5 to an M6 track at y = 192.7 um and back, where the
  east branch ran straight on M6 at y = 167.9 um. On the extraction of the
  detailed route it took 59.2 ps against 40.9 ps (late derate). The links
  absorb it, but its cause in the router was not looked into.
