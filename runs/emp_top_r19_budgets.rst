###################################################################
Runs emp_top r18 to r20: budget views, ECO margins, the split trunk
###################################################################

Three runs from the session of 2026-12-22 morning, none of which reached
sign-off: the machine that held their build folders was replaced while
they ran, and their databases and logs were lost with it. The figures
below are those read off the flow's logs while the runs went on; none
can be read again.

Run r18, resumed
================

Run r18 (commit ef24f64, slice views with OCV) was resumed from its first
ECO round's database alone on the machine. Its second round read -71.6 ps
before its repair; its third round read setup -7.2 ps and hold +19.9 ps
before, and setup -3.1 ps and hold +15.0 ps after its repair. Its third
detailed route was stopped by hand at 07:03 UTC, when its memory beside
run r19's route approached the machine's 47 GB; only one detailed route
of the top runs at a time since.

Run r19: budget views (commit 9114047)
======================================

The top read the slice through budget views (``flow/common/view_budget.tcl``):
each lane output at the earliest and latest arrival that the slice's
budgets allow, read with ``read_liberty -min`` and ``-max``, and no top
derate on the slice instance. On run r17's final database, so timed, the
top read its worst capture of a slice output at SS at -47.7 ps
(127 pins), against -51.0 ps in flat timing, where the actual views had
hidden all 279 output-minimum misses. ECO hold margin 8 ps in the first
two rounds and 15 ps in the third.

Built from run r18's routed database on the views of slice r16: the first
ECO round read setup -36.9 ps and hold -59.5 ps at SS before its repair
(the output minima, now visible), and setup +2.1 ps and hold +8.0 ps after
it. Its detailed route stopped once on pins without access (DRT-1231,
78 pins) and was started again; the run was lost with the machine during
that retry.

Run r20: the split clock trunk
==============================

Cause: in run r17 the one centre buffer of the slice trunk drove both
105 um runs (50.5 fF); its stage took 78 ps at SS, 52 ps of it in the
wire, and handed the repeaters a 166 ps edge. Each end buffer drove two
104 um runs (42.2 fF, 65 ps). The slice pins came at 293 to 310 ps from
the clock port and the latest slice register at 630.6 ps at the late
derate, over the 600 ps limit.

Fix (``flow/emp_top/clock_tree.tcl``, commit 48da610): each fork lies at
the input of two buffers. The root buffer drives a centre buffer for each
side, 2 um either side of the centre; each side's repeater drives one end
buffer for each slice pin.

Run r20 took the stages up to detailed placement from run r19 and the
slice of run r19. At global route, against run r18 at the same stage:

============================  ==================  ==================
Item (SS, nominal)            r18                 r20
============================  ==================  ==================
Slice clock pins              254 to 326 ps       224 to 249 ps
Tree's own insertion estimate 242.3 ps            228.5 ps
Trunk guides                  --                  M5 and M6 only
Setup / hold at global route  -52.2 / -14.7 ps    -57.4 / -6.1 ps
============================  ==================  ==================

Two what-ifs on the same database were slower or not possible: larger
trunk buffers (x16f, x24) gave later pins, and a wider wire rule on the
trunk has no width between 0.032 and 0.16 um in the M6 and M7 width
tables. Run r20 waited for run r19's flat run before its detailed route,
and was lost with the machine before it began.

Not done
========

- No sign-off of runs r19 and r20; the release run of commit 48da610 is
  the first to sign off the budget views and the split trunk.
- The split trunk's gain is a global-route figure; the detailed route's
  is in the release record.
