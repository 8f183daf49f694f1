##########################################################################
Release run of commit 3efefd5: runs emp_slice r22 and emp_top r25
##########################################################################

``make signoff JOBS=8`` on a clean clone of commit 9582285 with an empty
build folder, started at 08:38 UTC on 2026-12-23, on a machine of the same
kind with 15 cores at 2.0 GHz. The slice's build took 6,172 s, where the
release runs r21 to r24 took 2,947 to 3,329 s, so a release run at the
flow's thread counts would take about 10 hours here, more than a session.
At 10:23, while the top was in global placement, the run was stopped and
``make signoff JOBS=8`` started again in the same clone at commit
3efefd5, which gives the top's detailed routes and ECO rounds 12 threads
instead of 8 (``flow/emp_top/rules.mk``) and changes no stage input. Every
stage before the top's global placement kept its database: their stamps,
hashes of the stage inputs, were unchanged, and the log of the second
start reads ``slice_build pass 0 s``. ``signoff run --release`` ran on the
slice beside it, in a folder of its own (10:21 to 11:00 UTC).

Slice, run emp_slice r22
========================

Sign-off ``--release``::

    SIGNOFF PASS emp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` 19 of 19 and the figures of runs emp_slice r19 to r21:
setup +2.37 ps at SS, hold +13.6 ps, power 57.661 mW, 20,799 cells
synthesized, wire length 254,430 um. The layout picture
runs/emp_slice_final.png is of this run.

Top, run emp_top r25
====================

Stage figures on the flow's timing (setup at SS / hold at SS / hold at FF,
ps), from the stage logs:

=====================  =======  =======  =======  =======================
Stage                  Setup    Hold SS  Hold FF  Note
=====================  =======  =======  =======  =======================
Clock tree             +5.6     +6.7     n/a      39,109 cells
Global route           -39.1    -27.5    -27.6    no overflow, 13.11%
ECO 1, before repair   -5.4     -63.9    -59.8    after detailed routing,
                                                  0 violations, 59 min
ECO 1, after repair    +5.1     +8.0     n/a      1,824 buffers on 1,697
                                                  nets, 1,291 hold
                                                  buffers, 18,927 nets
                                                  rerouted, 0 violations,
                                                  first attempt
ECO 2, before repair   -64.3    +4.4     -8.4
ECO 2, after repair    +2.6     +8.0     n/a      12 slow nets split,
                                                  2,432 nets rerouted in
                                                  the second attempt, 0
                                                  violations, 65 min
ECO 3, before repair   +0.4     +11.4    +6.7
ECO 3, after repair    +4.7     +15.0    n/a      20 cells resized, 1
                                                  cloned, 1,359 hold
                                                  buffers, 17,435 nets
                                                  rerouted, 0 violations,
                                                  first attempt, 70 min
Final stage            +5.7     +25.1    +11.4    47,153 cells, 895,112 um
=====================  =======  =======  =======  =======================

The global route read -39.1 ps of setup and -27.5 ps of hold at SS, where
runs r23 and r24 read -45.1 ps and -11.4 ps on the same inputs; hold at FF
is the same (-27.5 and -27.6 ps). The cause was not found: no database of
run r24 is left to compare, and the machine and the restart of global
placement are the only known differences.

The detailed routing took 59 minutes at 12 threads (9 h 30 min of
processor time) and ended with 0 violations, 860,767 um of wire. The first
ECO round took 77 minutes. Before each round the slice clock pins read
243.0 to 267.2 ps (round 1) and 245.5 to 276.4 ps (round 2), nominal at
SS, against 243.0 to 260.9 ps at the final stage of run r22.

The second round's detailed route stopped once on a pin without access
(DRT-1231, in ``u_lane_p1_s2.rsp_data_out[18]``, a lane register flop) at
about 14:18, and ``flow/common/eco_run.sh`` started it again with that
flop's neighbourhood routed afresh. The run was in that second attempt
when the session ended at 14:30 UTC; the third round, the final stage,
both levels' views and sign-off of the top, flat timing and hand-off did
not run. The clone and its build folder hold every stage database through
``eco.odb``, and a ``make signoff`` started again in that clone keeps them
where the stamps match.

Continuation in a second session
================================

The clone and its build folder survived. At 14:52 UTC ``make signoff
JOBS=8`` was started again in the clone, still at commit 3efefd5; every
stage through ``eco.odb`` and ``eco.spef`` kept its database, and the log
reads ``slice_build pass 1 s``. ``flow/common/eco_run.sh`` starts each
stage with an empty access list, so the second round began again with its
first attempt, which had stopped on DRT-1231 after 50 minutes, and would
have stopped there again. That make was stopped 7 minutes in (14:59), and
the second attempt was run by hand: the same ``openroad -threads 12
flow/emp_top/eco.tcl`` command, with the environment of the stopped
process and the access list that ``eco_run.sh`` writes after the first
attempt (``u_lane_p1_s2.rsp_data_out\[18\]$_DFF_P_``). It ran from 14:59
to 16:04 UTC (65 minutes): 2,432 nets rerouted (80 pins around that flop
and 59 around ``u_port3.u_reorder.done[16]``), 0 violations after the
fourth guide iteration, 0 antenna violations. ``make signoff JOBS=8`` was
then started again at 16:04 and kept ``eco2.odb``. This release run is
therefore not one uninterrupted ``make signoff``: the second round's
database comes from that hand-run attempt, whose command is the one the
flow runs.

Weakness found: because ``eco_run.sh`` empties the access list at the start
of each stage, a release run started again inside an ECO stage repeats
every attempt that had already stopped. It was not changed, since the
script is an input of the top's ECO stages.

Steps of the last start (``build/release/steps.txt``), 16:04 to 19:24 UTC.
The top's build time covers only the part after the hand-run attempt
(extraction of the second round, the third round, final stage and views)::

    slice_build      pass       0 s
    four_state       pass       6 s
    top_build        pass    4758 s
    slice_signoff    pass    3124 s
    slice_check      pass       3 s
    flat_timing      FAIL    4209 s
    scan_shift       pass     424 s
    slvt             pass       1 s
    ir_spec          pass    1018 s
    top_signoff      pass    6817 s
    top_check        pass      46 s
    handoff          pass     331 s
    SIGNOFF PASS emp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN emp_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff_all: FAIL, 1 steps failed: flat_timing

Top sign-off
============

Every check of the top passes except ``ir``, which stays open as the
``tool:`` item of signoff/pending, tried again as the tool's notes ask.
All 42 ``slack`` items pass: setup +5.7 ps at SS (func), hold +25.1 ps
at SS and +11.4 ps at FF, 25,612 endpoints timed. The write-bus path
into slice 3 that failed run r22 by 14.5 ps now meets setup on the
slice's view with setup tables (commit 6d28237). From the log::

    PASS  slack        42 of 42 items passed, 3761 s
    PASS  clocks       16 of 16 items passed, 5499 s
    PASS  drc          3 of 3 items passed, 5258 s
    PASS  lvs          7 of 7 items passed, 2907 s
    OPEN  ir           0 of 2 items passed, 6087 s
            fail drop/VDD: 6.4779 % (at most 2.5), 45.3 mV at u_port1.u_handle_rf.u_macro (313.486, 194.304)
            fail drop/VSS: 4.4889 % (at most 2.5), 31.4 mV at u_port2.u_result_rf2.u_macro (538.45, 193.536)

Power at sign-off is 386.07 mW (four slices at 57.66 mW each, the
register files at their typical Liberty power). ``make ir-spec``, with
each register file at the specification's 0.5 mW, reads 1.809% on
``VDD`` and 1.805% on ``VSS`` and passes. The top has 17,525 cells
synthesized, 38,822 placed at sign-off and 47,153 in the final database,
893,777 um of wire.

The top's ``signoff run --release`` was started beside the run twice
(17:25 and 18:39 UTC). Both times a memory guard stopped it, at 2.9 GB
and 3.0 GB free, to keep the release run's own sign-off and flat timing
alive on this machine's 47 GB. It did not run on this build.

Flat timing
===========

The make step failed on a time-out, not on a figure: the script waited
3,600 s for the functional SS session, which beside both levels'
sign-off on this machine had not ended, and killed it (``func slow: no
verdict (exit time-out)``). The other three sessions passed::

    FLAT PASS fast func: setup 201.7 ps, hold 11.4 ps, 5120 boundary paths within budget
    FLAT PASS slow shift: setup 614.1 ps, hold 27.9 ps, 1272 boundary paths within budget
    FLAT PASS fast shift: setup 722.3 ps, hold 8.0 ps, 1272 boundary paths within budget

``scripts/flat_timing.py`` now takes one deadline for all sessions,
7,200 s by default. The functional SS session was run again with it on
the same sign-off netlists and parasitics (18:46 to 19:18 UTC, alone
beside the top's sign-off), and fails the clock limits::

    FLAT FAIL slow func: setup 4.5 ps, hold 25.1 ps, 0 over budget, 1 clock limits missed
    clock clk registers 24028 insertion_min_ps 508.4 insertion_max_ps 625.1 skew_ps 116.7 OVER

Setup, hold and every one of the 5,120 boundary paths meet their
figures. The ``clk`` insertion of 625.1 ps and skew of 116.7 ps at the
late derate miss the specification's 600 ps and 100 ps (run r22:
596.6 ps and 89.6 ps).

Diagnosis
---------

The latest sinks are the 17 request-lane flops of lane port 1 to slice 1
on one leaf (``u_lane_p1_s1.req_data_out[*]``, 571.2 ps nominal at SS
from the clock port, where the top's flops average 496.8 ps). Walking
their clock back to the port on the final database with
``scripts/clock_path.tcl`` (OpenROAD, slow corner, final extraction),
arrivals at each cell's input and output::

    clkbuf_2_0__f_u_lane_p1_s1.request_clk  BUFx4   in 533.4  out 569.8  at 276.75 151.74
    clkleafdelay_998                         BUFx2   in 515.3  out 533.3  at 277.51 151.47
    clkleafdelay_304                         BUFx2   in 497.3  out 515.3  at 277.24 151.47
    clkbuf_0_u_lane_p1_s1.request_clk        BUFx12f in 476.3  out 497.0  at 277.78 154.71
    u_lane_p1_s1.u_request_gate.u_icg        ICGx2   in 423.9  out 476.1  at 277.51 154.98
    clkbuf_leaf_3_clk                        BUFx8   in 305.7  out 372.9  at 169.94 153.63

The lane's clock gate hangs on a register-tree leaf 108 um to its west,
whose wire takes 51 ps to the gate, and two leaf delay links (36 ps) that
the tree's balancing put below the gate stay in place. The gated branch
is not balanced against the free branches after routing, so it ends
75 ps after the top's mean. The fix is in the tree step and the ECO
rounds: take leaf delay links off a branch whose sinks lie beyond the
window's end on the routed extraction, and hang each clock gate on a
leaf near it. Neither was made in this session, since it needs a new
top build.

Hand-off
========

``make handoff`` passed (40 files), after the rerun of flat timing had
written its reports, so that the flat reports in the hand-off folder are
those of the rerun.

Against runs/signoff.csv
========================

The slice's figures equal those of r19. The top's recorded figures moved
against run r22: setup from -14.5 ps to +5.7 ps, hold at FF from
+10.35 ps to +11.44 ps, power from 385.47 mW to 386.07 mW, cell area from
5,095.9 um2 to 5,154.7 um2 and wire length from 888,666 um to
893,777 um. The setup change follows from the slice views with setup tables
(commit 6d28237). The third ECO round added 1,359 hold buffers in this
run; the record of run r22 gives no count to compare. Sign-off's
``record`` check wrote the figures and compared none (``N/A record 18
figures were written to runs/signoff.csv, not compared``).
