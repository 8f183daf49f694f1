##########################################################
emp_top r14: clock across both levels, grid and hold
##########################################################

Run r14 places and routes the top again from its power grid, with the
procedures that the two levels shared moved to ``flow/common`` (each level's
commands unchanged: the top's ``pdn.odb`` and ``scan.odb`` came out equal
byte for byte to those of run r12). It changes three things that runs r12
and r13 showed to be wrong at their cause.

Clock
=====

In run r13 the top's registers were clocked about 25 ps before the slice
registers at SS (490.2 ps against 504 to 522 ps, nominal, flat timing of
the extraction), because the global-route stage aimed the core at the slice
registers as its routes gave them, and those routes laid 135 um of the
trunk's west end on M2. The guides of r12's global route show it::

   clock: 1116.6 um of upper tree guides on M2 and M3
   clock:   clk_trunk_west_end 152.2 um on M2 and M3

The incremental router gives every net that it routes again the signal
layers, so each clock move on global routes put trunk nets back on M2.
Run r14 changes the stages as follows:

- The slice pin buffers are placed with the trunk at the tree stage, so the
  first global route lays them on M4 to M7.
- After repair, after the leaf moves and after every trunk or root chain
  move, the whole design is routed again (2.5 minutes a route).
- The SDC is read again once the clock moves are done, so the port budgets
  count from the routed tree.
- The core target is the slice registers plus 15 ps, the difference between
  global routes and extraction in runs r12 and r13, at most 550 ps.
- The first ECO round brings the slice pins to the latest of them and the
  core to the slice registers, by whole delay links, on the extraction.

The full routes kept the upper tree off M2 (889.8 um of upper-tree guides
on M2 and M3, none on the trunk). They did not hold the slice pins
together: one route gave 290.5, 292.1, 287.3 and 286.1 ps, and the route
after the core chain's moves 295.9, 292.0, 249.6 and 262.0 ps, because
congestion moved the trunk's wires. That is why the pins are brought
together on the extraction.

=====================================  =====================  =====================
Global route, SS, nominal from port    run r12                run r14
=====================================  =====================  =====================
Core flops, mean                       514.5 ps               554.2 ps
Slice pins                             265.3 to 317.0 ps      249.6 to 295.9 ps
Slice registers (pins + view)          515.9 to 567.5 ps      502.2 to 548.5 ps
Stage port registers, per stage mean   not measured           548.7 to 557.0 ps
=====================================  =====================  =====================

Power grid
==========

Run r13's sign-off measured the top's drop for the first time: 16.77% on
VSS and 16.34% on VDD at worst, at the register files, and 3.6% and 3.8% on
average, against a share of 2.5%. The band draws about 2 W/mm2, and the
register files' typical Liberty alone gives them 131.75 mW of internal
power. OpenROAD's grid analysis of r13's placement (slices unpowered, bumps
50 um apart) compared pitches before the run:

====================================================  ==========  ==========
Grid                                                  Average     Worst
====================================================  ==========  ==========
M5 and M6 at 10.8 um, M7 and M8 at 25 um (r13)        9.2 mV      95.9 mV
M5 and M6 at 5.4 um, M7 and M8 at 12.5 um             2.0 mV      32.1 mV
Same, register file taps at 1.35 um (run r14)         2.0 mV      27.2 mV
====================================================  ==========  ==========

An M6 layer added to the register file grid left the macros' M4 pins
unconnected (PSM-0069) and was dropped.

Hold
====

The hold buffers of run r13, by the class of path that they sit on
(``scripts/hold_buffers.tcl`` on its final database):

==================================  ======
Class                               Count
==================================  ======
Scan stitching (flop to SI)          5,997
Core flop to flop                    2,162
Stage inputs                         1,907
Into the register files                684
Into the slices                         21
Total                               10,771
==================================  ======

The tree and global-route stages repaired hold to 20 and 25 ps, a margin
that had been set for the slice boundary. The stage inputs' buffers sat on
the setup path too: ``stage3_rsp_ready`` carried three of them to its
+0.4 ps. Run r14 repairs to 8 ps at every stage, as the ECO does on the
extraction. Its tree stage inserted 3,732 hold buffers and ended at
36,930 cells, against 40,704 in run r12, and its global route at 38,196
cells, against 43,504.

Tries
=====

- The first tree stage stopped at the resizer's buffer limit (RSZ-0060,
  6,645 hold buffers, 3.8 ps left on a management scan input) with the
  old margin. The limit is now 30% of the instances.
- The second was stopped for the new grid.
- The third global route ended on a report that used ``all_fanout``, which
  OpenROAD does not have; its figures showed the incremental routes'
  error above (slice pins at 290 to 313 ps on incremental routes, 264 to
  290 ps on the full route after them, and a core aimed at the former).
- Global placement, given the same scan database at the same four threads
  as run r12, came out different (31,728 cells after detailed placement
  against 31,769), so placements do not repeat exactly.
