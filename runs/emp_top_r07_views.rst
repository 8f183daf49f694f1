######################################################
emp_top r07: routed slice views and bump-aligned grid
######################################################

The slice's routed views were written at 17:31 to 17:33 (abstract from its
final database, Liberty one corner a session on its extracted parasitics).
Two figures of the slow view change the top: the clock pin's capacitance
fell from 1,255.6 fF (the whole unbuffered clock net of the placed view) to
7.1 fF, and its ``max_clock_tree_path`` from 923.6 ps to 221.6 ps. The top
was rebuilt from the floorplan on these views.

Grid under the bumps
====================

Before this run the two rails' M9 straps stood side by side every 50 um, so
a VSS bump 25 um away from the VDD bump (the plan's bump pattern) had no VSS
strap under it. The M9 straps of each rail now lie 50 um apart and 25 um
from the other rail's (VSS at x = 12.5 + 50i um, VDD at 37.5 + 50i um), so
that every bump stands on a strap of its own rail. The sign-off
configuration feeds each rail at its bumps, three points 6 um apart on the
strap under each pad (80 VDD bumps, 68 VSS bumps).

Slices on the M5 tracks
=======================

The slices stood at 208.116 um steps, so that the pins of slices 1 to 3 lay
off the top's M5 tracks (0.048 um pitch), by 0.036, 0.024 and 0.012 um
(DRT-0418 on all 667 pins of each). The channel is now rounded down to the
track pitch, 8.064 um in place of 8.100 um, and every slice's pins lie on
the tracks. The die is 824.256 um x 235.440 um (3.501:1).

Placement
=========

The figures at detailed placement, with ideal clocks and the placement
estimate, are listed below (``make top-place``).

=============================  ============  ============
Figure                         r06           r07
=============================  ============  ============
Die width                      824.364 um    824.256 um
Setup WNS, func, SS            +54.2 ps      +66.4 ps
Hold WNS (before the tree)     -13.8 ps      -12.3 ps
Cells of the top's own         31,958        32,089
Cell area                      3,699.7 um2   3,766.6 um2
Utilization of the core        63.6%         63.69%
=============================  ============  ============

The stage times with four threads were 20 s for the floorplan and grid,
9 s for the scan swap, 4 min for global placement and 5 min for detailed
placement and repair.

Floorplan check
===============

``scripts/check_floorplan_top.tcl`` (``make top-check``) holds the top to
its targets: 24 macros (slices R0 in a row on the south edge, flush with
the west and east edges, channels of at most 12 um, register files R0 above
them), keep-outs of 1.08 um, signal pins on M7 or below and on their edges
(stage groups in stage order on the north edge, control and management on
the west, test on the east), supply pins on M9 alone, nothing routed above
M7 and nothing but M7 over the slices, 11 chains of at most 500 flops,
utilization between 55% and 70% of the core (the slices alone take 60.6%),
an aspect ratio of 3.5:1 +/- 0.1, and the flow's own settings. On the
placed database every check passed:

.. code-block:: text

   PASS slice_row: slices 0 to 3 west to east on the south edge, channels 8.06, 8.06, 8.06 um
   PASS pins: 743 signal pins on M7 or below, stage groups 0 to 3 west to east on the north edge, ...
   PASS scan_chains: 11 chains of 453/453/453/453/453/453/453/453/453/453/299 flops, 4829 of 4829 scan flops stitched
   SKIP route_layers: the database holds no routed net
   12 passed, 0 failed, 2 not judged

A copy of the placed database with slice 3 mirrored (MY) and moved 4 um
west, and ``stage1_req_valid`` moved to the west end of the north edge,
failed three checks:

.. code-block:: text

   FAIL macro_placement: u_slice2 overlaps u_slice3; u_slice3 is MY, not R0; u_slice3 is not fixed; ...
   FAIL slice_row: channel -195.92 um west of u_slice3; u_slice3 is not on the east edge
   FAIL pins: stage 1 overlaps stage 0
   11 passed, 3 failed (before the SKIP rule, the routed checks passed on no nets)

The good run above is that of the global-route database of run r10, whose
floorplan is this run's. On a database without detailed routing the two
routed-layer checks print SKIP and are counted as not judged. The bad copy
was made from the placed database before the channel change.
