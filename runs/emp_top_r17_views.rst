####################################################################
Runs emp_top r17 and r18: the slice view's missing OCV, and budgets
####################################################################

Both runs build the top from its floorplan, with the grid's north halo of
commit 9bbe3cf, on the release run's slice (run emp_slice r16, its final
database unchanged). Each ran in a clone of the repository, the stages up
to synthesis copied from run r16's build. The slice's views of run r17 are
run r16's; run r18 wrote them again with the change below.

Cause
=====

In run r16, flat timing missed setup by 38.1 ps at SS on
``u_lane_p3_s0.req_valid_out`` to slice 0, where the top's sign-off read the
same path at +1.9 ps. On r16's routed top, each of the 108 slice inputs
that flat timing put under 30 ps of setup slack read 17 to 49 ps better at
the top (36 ps on average). Two causes were found:

- OpenSTA's ``write_timing_model`` leaves ``set_timing_derate`` out. The
  slice's slow view came out byte for byte the same with the SDC's 5%
  derates and without them, where the slice's own path from
  ``lane3_req_valid`` had 14.3 ps of slack with them and 48.7 ps without.
  The top derates the view's clock-to-output arcs as its own cells, but not
  its setup and hold arcs.
- The view's setup and hold values are single numbers, taken with an ideal
  edge at each input. The top drove the slice inputs of run r16 with
  104 ps at the median, 183 ps at the 90th percentile and up to 272 ps, at
  SS.

Two fixes were run side by side.

====  =======  ===============================================================================
Run   Commit   Change
====  =======  ===============================================================================
r17   b174b3c  The flow (never sign-off) asks 50 ps more setup margin at the slices' clock
               pins; ECO hold margin 15 ps (8 before), since r16's last reroute took 11 ps
               from a repair at 8 ps
r18   ef24f64  The slice views carry OCV (``flow/common/view_ocv.tcl``): each input's setup
               and hold values take the slack that the derates take inside the slice, setup
               timed at a 160 ps input transition, which each data input gets as its
               ``max_transition``; no flow margin; ECO hold margin 15 ps
====  =======  ===============================================================================

On r16's routed top, views written so from slice r16 read the same 108
inputs 2.6 to 32.1 ps worse than flat timing (13.1 ps on average), and put
359 of the 2,024 slice input pins over the new 160 ps limit.

Stages
======

Figures at SS on the flow's own timing, as its logs give them. Run r17's
setup figures include its 50 ps margin on slice inputs; ECO rows give the
figures before the round on its extraction, then after its repair.

===================================  ==================================  ==================================
Stage                                r17 (flow margin)                   r18 (OCV views)
===================================  ==================================  ==================================
Tree (setup / hold, cells)           +7.1 / +6.3 ps, 36,761              +25.3 / +7.2 ps, 38,825
Global route                         -67.5 / -31.7 ps, 38,017            -52.2 / -14.7 ps, 40,443
ECO 1, before and after repair       -82.2 / -47.3, then +0.1 / +15.0    -36.9 / -28.1, then +1.5 / +15.0
ECO 2, before and after repair       -127.1 / +13.3, then -22.8 / +15    -71.6 / +0.8, then -5.1 / +15.0
ECO 3, before and after repair       -24.2 / +22.7, then -9.6 / +15      see below
Final (setup SS / hold FF, cells)    -16.1 / +14.9 ps, 43,631            see below
===================================  ==================================  ==================================

Run r17 ended its build at 04:06 UTC, 3 h 06 min after it started from the
floorplan. In both runs the first ECO round repaired hold to 15 ps with
2,481 hold buffers in r17 (r16: 786 at 8 ps) and routed about 9,200 nets
again, and the next round's extraction read setup 70 to 130 ps worse than
the round's own repair had left it. Run r18's first round stopped twice on
a pin without access (DRT-1231) and passed on its third attempt.

Run r17's final clock, nominal at SS from the port: flops 484.1 to
575.6 ps (mean 516.6 ps), register files 483.3 to 519.4 ps, slice pins
268.1 to 284.8 ps, slice leaves 520.7 to 537.4 ps with the view's
252.6 ps (r16: flops up to 545.9 ps, slice pins within 2.6 ps).

Sign-off of run r17
===================

``signoff run signoff/emp_top.toml --record`` (sign-off 1.6d, in the
clone, 04:06 to 05:11 UTC beside the flat run) ended::

    SIGNOFF FAIL emp_top (not signed off): 25 passed; failed: clocks;
    open: ir, slack; not applicable: lock, frozen, antenna, rebuilt,
    faults, record

- ``slack``: 41 of 42 items. Setup -12.9 ps at SS in func from
  ``stage3_rsp_ready`` to ``u_port3.u_output.entry0[6]``, 3 of 12,478
  endpoints, 34.6 ps in all. Hold passes (+11.9 ps); run r16's scan-stitch
  miss of -3.0 ps is gone with the 15 ps ECO margin.
- ``clocks``: every clock item passes, the slew at TT included (run r16:
  86 ps at 8 pins). The check failed only because the pending row
  ``emp_top:clocks`` had nothing left under it; the row is removed.
- ``ir``: 6.46% on VDD and 4.48% on VSS, the ``tool:`` row. ``make
  ir-spec`` on the same database: 1.96% and 1.85%, passes.
- DRC, LVS, routing, electrical, power, grid and the rest pass.

The third round's extraction listed only slice inputs among its worst
paths (-24.2 ps with the margin), and its repair ended at -9.6 ps with the
margin. The final extraction read ``u_slice0`` at -16.1 ps with the margin
and the stage-port path at -12.6 ps on the flow's timing. The round's
reroute and its 45 hold buffers came after the repair, and no later round
looked at the path.

Own checks on the run: scan shift passes (59 chains, 14,258 bits), SLVT
0.00% of 157,552 cells, four-state passes, the top's floorplan check
passes 14 of 14. The hand-off stopped, as it should, because the slice's
sign-off had been run again after the flat run (below).

Flat timing of run r17
======================

``make flat-timing`` on run r17's sign-off netlists and parasitics with
slice r16, against the budgets of commit b174b3c (one set for all ports):

============================  ================  ================
Item                          r16               r17
============================  ================  ================
Setup, func, SS               -38.1 ps          -12.9 ps
Worst setup path              request lane      ``stage3_rsp_ready`` to
                              into slice 0      ``u_port3.u_output``
Boundary slack below 0, SS    33 of 5,120       0 of 5,120
Hold, func, FF / SS           -3.0 / +10.0 ps   +2.7 / +33.1 ps
Insertion at SS, late         518.8 to 598.7    532.2 to 630.6 ps
Skew at SS, late              79.9 ps           98.4 ps
Over budget, func SS / FF     706 / 302         769 / 318
Over budget, shift SS / FF    417 / 320         379 / 308
============================  ================  ================

The top delivered every slice input inside what the slice meets: no
boundary path into or out of a slice has negative slack in flat timing.
The one setup miss is a stage port path inside the top, the same that
sign-off reports. The latest slice register rose to 630.6 ps at the late
derate, over the 600 ps limit, with the slice pins 16.7 ps apart on the
final extraction.

Capacity and budgets
====================

``make slice-capacity`` on slice r16 against run r17's flat run leaves 14
of 60 port-field rows with negative room, all of them output minima (6
fields in both modes, and the credits). Every input maximum now has room:
request key 5.4 ps (522.1 ps delivered against 527.5 ps met), request
valid 46.5 ps, write data 32.4 ps, against -44.9 and -7.8 ps in run r16's
flat run. The output minima are worst at SS in flat timing (-105.9 ps on
``lane1_rsp_action[6]`` of slice 1) and at FF in the slice (it holds its
outputs for -59.7 ps there), so no single figure fits both corners.

From this table the budgets became one for each port field (commit
fefff10): each input and output maximum between run r17's flat figure and
what slice r16 meets, the input minima at 5 or 20 ps, and the output minima
at what the slice holds, -35 to -60 ps.

``signoff run signoff/emp_slice.toml --record`` with these budgets, on
slice r16's unchanged database (05:01 to 05:20 UTC), ended::

    SIGNOFF PASS emp_slice: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

with setup +1.9 ps at SS and hold +2.0 ps at FF (+2.6 and +14.4 ps with
the old budgets). Flat timing of run r17 again, against these budgets
(the slice's sign-off netlist and parasitics are the same, their SPEF
equal but for its date line):

===================  ===============  ==================================
Mode and corner      Over budget      Worst
===================  ===============  ==================================
func, SS             279              output minima, -106.0 ps
func, FF             0                ``FLAT PASS``, 5,120 paths
shift, SS            261              output minima, -101.9 ps
shift, FF            0                ``FLAT PASS``, 1,272 paths
===================  ===============  ==================================

Every input and every output maximum now lies inside its budget in both
modes and at both corners. What stays over are the output minima at SS,
the stage-port setup path and the insertion limit. The hand-off then
passed, with 34 files, on run r17 and the slice signed off with these
budgets.

Run r18
=======

Run r18 wrote the slice's views again (504 inputs each got their
derates, setup 32.5 to 55.6 ps at SS, hold 14.3 to 18.1 ps) and built the
top from its floorplan with no flow margin. The tree stage needed 2,064
more cells than run r17's, for the 160 ps slew limit on the slice inputs.
At global route the worst path was the write bus to slice 3, -52.2 ps,
launched from ``u_core_ctl.wr_data[232]`` at 609.7 ps on a gated leaf with
two delay buffers. The first ECO round stopped twice on a pin without
access (DRT-1231) and passed on its third attempt. The second round read
-71.6 ps before and -5.1 ps after its repair; its detailed route was
killed by the kernel at 05:02 UTC for memory (19.3 GB resident, beside run
r17's sign-off, flat run and capacity run on 47 GB). It was not started
again, since no sign-off could have followed it in this session.

Not done
========

- No release run; run r17 is not a product of the committed flow, which
  since commit ef24f64 writes the slice views with OCV instead of the
  flow margin.
- The ECO's hold margin of 15 ps in every round doubled the first round's
  hold buffers and cost the next extraction 70 to 130 ps of setup in both
  runs. Only the last round needs it.
- The output minima of the slice budgets need either hold delay on the
  top's capture of slice outputs (about 50 ps at SS on some 500 paths) or
  a budget per corner, which sign-off's ``[[timing.port]]`` does not have.
