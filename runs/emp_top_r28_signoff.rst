######################################################################
Runs emp_slice r25 and emp_top r28: sign-off of the hold-off layout
######################################################################

Run emp_slice r25 repairs the slice of run r24, whose sign-off failed on
one setup path, and run emp_top r28 is the top of run r27 repaired again
on that slice's views. Both were built in a clean clone of the repository
on a machine with 15 cores, on the build folder of runs r24 and r27, whose
stages up to the changed ones were taken as they stood (content stamps).

Slice: cause and fix
====================

Run r24's sign-off failed setup at SS by 3.94 ps on the path from
``rst_n`` to ``_34581_/D`` (2 of 10,833 endpoints). Read on the detailed
route's extraction and on the ECO round's, with the SDC read as sign-off
reads it (a probe outside the flow):

=================================  ============  ============
Path point                         Routed        After ECO
=================================  ============  ============
Input reference clock              265.96 ps     272.25 ps
``_19113_`` (BUFx2, 8 fF)          37.8 ps       39.0 ps
``net4290`` wire to ``_21783_``    49.7 ps       50.0 ps
``_21783_`` (OA211x2)              84.8 ps (B)   88.8 ps (C)
Slack                              +4.6 ps       -3.94 ps
=================================  ============  ============

The ECO round repaired to +4.1 ps on its own estimate. Its reroute and the
clock root buffer that it adds moved the input's reference register
6.3 ps later and the capturing flop 3.5 ps later, and a pin swap moved the
reset from pin B to the slower pin C of the OA211x2. The 56-sink reset net
``net4290`` reaches that gate over a long branch (150 ps of slew at its
pin), which no round had shortened.

A second ``repair_timing`` round on the first round's database, as the top
has, stopped with ``RSZ-0074`` (no global route to 7 of the 8 pins of a
net that the first round had cloned), with or without its buffering move.
Without the incremental global route it stopped with a segmentation fault.
The flow therefore got a sizing round of its own (``eco2``,
``flow/emp_slice/eco_last.tcl``, commit 4cc02fc). It tries each drive
strength of the combinational cells on the paths under 8 ps, keeps the one
that helps the worst setup slack most without lowering hold below 10 ps,
and reroutes the nets of the cells that it changed. The first round was run
again unchanged and wrote the same database (``eco2_before`` read -3.7 ps
as run r24's final stage had). The sizing round's log::

    eco2: _19113_ BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, _34581_/D from -3.7 ps, worst setup 3.4 ps
    eco2: _21745_ BUFx12f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, u_lane0.body[4][34]$_DFFE_PP_/D from 3.4 ps, worst setup 4.4 ps
    eco2: _19785_ OR5x2_ASAP7_75t_L to OR5x1_ASAP7_75t_L, u_result.rsp_action[33]$_DFF_P_/D from 4.4 ps, worst setup 6.1 ps
    eco2: _19113_ BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, _34581_/D from 6.1 ps, worst setup 6.4 ps
    eco2: clone12563 BUFx16f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, u_lane0.body[4][34]$_DFFE_PP_/D from 6.4 ps, worst setup 7.1 ps
    eco2: 4 cells resized, setup 7.1 ps at SS, hold 11.1 ps
    eco: 12 nets rerouted

The reroute of those 12 nets took most of the margin back. The final stage
read setup -0.7 ps at SS (hold +22.3 ps at SS, +11.0 ps at FF, 35,027
cells), on the same reset path: the wire from ``net4290`` to ``_21783_``
now reads 55.3 ps and 166 ps of slew, though that net was not among the
rerouted ones. The cause of that change was not traced. Sign-off, which
picks its input reference register on the final extraction, reads the
path at +0.26 ps.

Slice sign-off
==============

``signoff run signoff/emp_slice.toml`` on the final database, started as
soon as the slice's views were written (19:16 UTC, its own ``--out``)::

    PASS  slack        36 of 36 items passed, 281 s
    SIGNOFF PASS emp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +0.26 ps at SS, hold +10.5 ps at FF, power 57.66 mW, static drop
0.29% (2.05 mV). The setup room is a quarter of a picosecond.

``signoff run --release`` on the same database (its own ``--out``,
20:08 to 21:00 UTC) also ended ``SIGNOFF PASS emp_slice: 29 passed``.

Top
===

The top's stages through the detailed route are run r27's. Its ``eco``
stamp takes in the slice's timing views, so the three ECO rounds, the
final stage, the GDS and the views ran again, in ``make signoff JOBS=8``
(top build 7,620 s, 19:17 to 21:24 UTC). Stage figures on the flow's
timing, from the stage logs:

===================  ==========  ==========  ==========  ==============
Stage                Setup SS    Hold SS     Hold FF     Cells
===================  ==========  ==========  ==========  ==============
ECO 1, before        -46.4 ps    -7.3 ps     -23.8 ps    42,404
ECO 2, before        -52.2 ps    -3.5 ps     -19.8 ps    44,564
ECO 3, before        -42.2 ps    +16.8 ps    +2.3 ps     44,680
Final                -54.3 ps    +19.7 ps    +12.9 ps    45,924
===================  ==========  ==========  ==========  ==============

The rounds repaired to +2.1 ps, +3.2 ps and +9.5 ps of setup on their
estimates (the last against its 15 ps, ``RSZ-0062``) and rerouted 15,628,
3,023 and 16,372 nets. Run r27 ended the same stages at +11.8 ps on run
r24's slice views. The final stage's worst paths all start at
``stage2_req_valid`` and end in ``u_port2.u_input.entry1``; the worst::

    stage2_req_valid (in)                          5.12   881.19
    input_stage2_req_valid/Y (BUFx6f)             23.90   905.09
    ...
    load_slew26735/Y (BUFx24, 68 loads)           34.04  1093.69
    clone28921/Y (BUFx4, 8 loads)                159.44  1253.13
    ...
    u_port2.u_input.entry1[70]$_DFFE_PP_/D              1308.35
    slack (VIOLATED)                                     -54.34

``clone28921``, a clone that the last round made, stands at
(482.6, 207.1) um, within 5 um of its eight loads, and drives 7.5 fF. The
159 ps counts the wire into it. Read again on the final database with its
SS parasitics and the pins' own lines (a probe outside the flow), the
68-load net ``net26734`` of ``load_slew26735`` (25 um away) reaches
``clone28921/A`` after 75.3 ps of wire with 227 ps of slew, and the BUFx4
then takes 84.2 ps. Why the routed branch to that pin is so resistive
(layer, detour or extraction) was not traced.

Drop check on the routed top
============================

The script run by hand, as ``make ir-spec`` runs it, on the final database
and its SS parasitics, with the slices' power from the slice's sign-off
above (21:26 UTC)::

    IR_SPEC 4 slices at 57.661 mW each (build/signoff_early/emp_slice/report.json), design 282.21 mW
    IR_SPEC PASS VDD  2.295%  16.07 mV at u_slice0 VDD (100.008, 73.257) (limit 2.5%)
    IR_SPEC PASS VSS  1.919%  13.43 mV at u_slice0 VSS (100.008, 72.873) (limit 2.5%)

The figures equal run r27's: the ECO rounds leave the grid as it was.

Sign-off and own checks
=======================

``make signoff JOBS=8`` in the clone (``build/release/steps.txt``, from
19:16 UTC; the slice's build was up to date)::

    slice_build      pass       0 s
    four_state       pass       5 s
    top_build        pass    7620 s
    slice_signoff    pass    1612 s
    slice_check      pass       2 s
    flat_timing      FAIL    2462 s
    scan_shift       pass     312 s
    slvt             pass       1 s
    ir_spec          pass     729 s

The slice's sign-off in the run ended ``SIGNOFF PASS emp_slice: 28 passed``
with the figures above, and wrote ``runs/signoff.csv``. The top's sign-off
fails one slack item on the final stage's path::

    FAIL  slack        41 of 42 items passed, 2096 s
            fail setup/func/SS: -0.054823 ns (at least 0), stage2_req_valid to u_port2.u_input.entry1[70]$_DFFE_PP_/D; 9 of 12482 endpoints miss, by 0.4368 ns in all

Every other check that had ended by 22:18 UTC passed: lock, size,
structure, design, equiv, bench, rtl, coverage, gatesim, mutants,
placement, lvs, electrical, parasitics, corners, crossings, grid, power,
macros, drc, clocks, constrained, exceptions and sdc. Flat timing on the
sign-off netlists and parasitics::

    FLAT FAIL slow func: setup -54.8 ps, hold 19.7 ps, 0 over budget, 0 clock limits missed
    FLAT PASS fast func: setup 130.8 ps, hold 12.9 ps, 5120 boundary paths within budget
    FLAT PASS slow shift: setup 655.0 ps, hold 23.2 ps, 1272 boundary paths within budget
    FLAT PASS fast shift: setup 741.6 ps, hold 12.5 ps, 1272 boundary paths within budget

``clk`` reaches the registers at 508.8 to 588.6 ps (skew 79.8 ps) at SS
and 306.8 to 357.1 ps (50.4 ps) at FF, within 600 ps and 100 ps. The scan
shift passed (59 chains, 14,256 bits) and the SLVT check read 0.00% at both
levels. The run's own drop step, with the slices' power from this run's
slice sign-off, gave the figures above again (2.295% and 1.919%).

Not done
========

The top's sign-off (its ``ir`` check and the checks after it) and the
hand-off had not ended when the session closed, so
the top has no verdict from this run, and the top's
``signoff run --release`` was not started. No ECO was made for the setup
miss.
