######################################################################
Run emp_top r29: the last round's far loads
######################################################################

Run emp_top r29 is run r28 with a fourth ECO round (``eco4``,
``flow/emp_top/eco_last.tcl``, commit 5c55437) after the third. It was
built by ``make signoff JOBS=8`` in the clean clone of run r28 (15 cores),
on its build folder: the stages through the third ECO round and the slice
(run emp_slice r25) stood by their content stamps.

Cause of run r28's miss
=======================

Run r28's sign-off failed setup at SS by 54.8 ps on 9 endpoints, from
``stage2_req_valid`` into ``u_port2.u_input.entry1``, behind
``clone28921``, a BUFx4 that the third round's repair had cloned next to
eight of the flops. Its input is on ``net26734``, which a BUFx24
(``load_slew26735``, at x = 509 um) drives to 68 loads between x = 483
and 503 um. Read on the final SS SPEF (a probe outside the flow, a
shortest-resistance walk over the net's resistor list), the route runs
from the driver to ``clone28921/A`` through 75 resistor segments, pin to
pin past the other loads, 2.39 kOhm in all, with the net's other loads
hanging off that chain. The pin saw 75.3 ps of wire and a 227 ps edge.

The resizer times a net that it changes with no wire at all
(``EST-0027``), so the third round read the clone as sound (+9.5 ps on
its estimate), and no round repairs after the third.

The round
=========

The new round reads the third round's extraction (``eco3.spef``). On each
setup path under 8 ps at SS it takes the stage with the most wire delay;
over 20 ps, the loads of that net whose edge is slower than halfway
between the driver's and the path's load move, in runs of at most 16
along the longer side of their box, to new buffers at their centres,
driven from the net. Each buffer takes the drive (BUFx4f to BUFx12f) that
leaves the worst setup slack best without taking hold below 10 ps. A
single far load, or a net whose every load is far, is not split. Only the
new buffers move in legalization, and the nets on them are routed again.
The round's log::

    eco4_before slow: setup wns -54.3 ps, tns -432.5 ps; hold wns 19.7 ps, tns 0.0 ps; 45924 cells, 5267.6 um2
    eco4_before fast: setup wns 130.8 ps, tns 0.0 ps; hold wns 12.9 ps, tns 0.0 ps; 45924 cells, 5267.6 um2
    eco4: 14 loads of net26734 moved to split_eco4_0 (BUFx4f_ASAP7_75t_L) at (484.0, 207.2)
    eco4: 15 loads of net26734 moved to split_eco4_1 (BUFx4f_ASAP7_75t_L) at (489.1, 208.5)
    eco4: 14 loads of net26734 moved to split_eco4_2 (BUFx4f_ASAP7_75t_L) at (493.3, 207.7)
    eco4: 15 loads of net26734 moved to split_eco4_3 (BUFx4f_ASAP7_75t_L) at (498.1, 208.2)
    eco4: u_port2.u_input.entry1[70]$_DFFE_PP_/D at -54.3 ps, 75.3 ps of wire to clone28921/A: 58 of 68 loads of net26734 on 4 buffers, worst setup 7.8 ps
    eco4: u_slice3/wr_data[193] at 7.8 ps: 1 of 1 loads of net18650 are far, not split
    eco4: 1 nets split on 4 buffers, setup 7.8 ps at SS, hold 12.9 ps
    eco: 5 nets rerouted

Legalization moved the new cells by 0.6 um at most. The detailed router
ended with 0 violations and the antenna check found none. The round took
26 minutes, most of it the router's passes over the whole top. The
third round's extraction was made ahead of the make run by the new rule's
own command (``flow/emp_slice/extract.tcl`` with ``EXTRACT_STAGE=eco3``),
and make took it as up to date.

Final stage
===========

===================  ==========  ==========  ==========  ==============
Stage                Setup SS    Hold SS     Hold FF     Cells
===================  ==========  ==========  ==========  ==============
ECO 4, before        -54.3 ps    +19.7 ps    +12.9 ps    45,924
Final                +7.4 ps     +19.8 ps    +13.1 ps    45,928
===================  ==========  ==========  ==========  ==============

The worst setup path at the final stage is the one that the round left at
+7.8 ps, from ``u_core_ctl.wr_data[193]`` to ``u_slice3/wr_data[193]``
(no wire changed on it). Read again on the final database (a probe outside
the flow), the path of run r28's miss now reads +11.29 ps::

    load_slew26735/Y (BUFx24)         33.51  1096.19
    split_eco4_0/Y (BUFx4f)           46.24  1142.44
    clone28921/Y (BUFx4)              49.20  1191.64
    slack (MET)                                 11.29

The top's layout picture in ``runs/emp_top_final.png`` is this run's.

Sign-off and own checks
=======================

``make signoff JOBS=8`` in the clone at commit 5c55437
(``build/release/steps.txt``, 23:00 to 00:42 UTC)::

    slice_build      pass       0 s
    four_state       pass       3 s
    top_build        pass    1930 s
    slice_signoff    pass    1764 s
    slice_check      pass       2 s
    flat_timing      pass    2545 s
    scan_shift       pass     330 s
    slvt             pass       1 s
    ir_spec          pass     712 s
    top_signoff      FAIL    4025 s
    top_check        pass      33 s
    handoff          pass     171 s
    SIGNOFF PASS emp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL emp_top (not signed off): 27 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    signoff_all: FAIL, 1 steps failed: top_signoff

The top's ``slack`` check passed all 42 timing items (setup +7.4 ps at SS,
hold +19.8 ps at SS and +13.1 ps at FF, 25,620 endpoints timed) and
failed the one item that sign-off adds for a pending row::

    FAIL  slack        42 of 43 items passed, 2567 s
            fail pending/*: nothing fails under the pending row emp_top:slack: remove the row

That row had been written for run r28's miss; it was removed in commit
3e3689a. The ``ir`` check stays open as the ``tool:`` row
``emp_top:ir``, tried again::

    OPEN  ir           0 of 2 items passed, 3704 s
            fail drop/VDD: 6.4784 % (at most 2.5), 45.3 mV at u_port1.u_handle_rf.u_macro (313.486, 194.304)
            fail drop/VSS: 4.5079 % (at most 2.5), 31.6 mV at u_port2.u_result_rf2.u_macro (538.45, 193.536)

Every other check passed. Power at sign-off is 385.38 mW, with 899,075 um
of wire and 17,633 cells synthesized. The slice's sign-off in the same
run ended ``SIGNOFF PASS emp_slice: 28 passed`` with run r25's figures.

Flat timing on the sign-off netlists and parasitics::

    FLAT PASS slow func: setup 8.1 ps, hold 19.8 ps, 5120 boundary paths within budget
    FLAT PASS fast func: setup 215.1 ps, hold 13.1 ps, 5120 boundary paths within budget
    FLAT PASS slow shift: setup 655.0 ps, hold 21.2 ps, 1272 boundary paths within budget
    FLAT PASS fast shift: setup 741.6 ps, hold 13.2 ps, 1272 boundary paths within budget

``clk`` reaches the registers at 508.8 to 591.4 ps (skew 82.7 ps) at SS
and 309.7 to 356.7 ps (47.0 ps) at FF, within 600 ps and 100 ps. The scan
shift passed (59 chains, 14,256 bits), the SLVT check read 0.00%, and the
own drop check read::

    IR_SPEC 4 slices at 57.661 mW each (build/signoff/emp_slice/report.json), design 282.21 mW
    IR_SPEC PASS VDD  2.295%  16.07 mV at u_slice0 VDD (100.008, 73.257) (limit 2.5%)
    IR_SPEC PASS VSS  1.919%  13.43 mV at u_slice0 VSS (100.008, 72.873) (limit 2.5%)

Release sign-off of the top
===========================

``signoff run signoff/emp_top.toml --release -j 3`` on the same database,
with its own ``--out``, at commit 3e3689a (the pending row gone; the build
inputs are those of 5c55437), 00:26 to 02:17 UTC, beside the end of the
make run::

    PASS  slack        42 of 42 items passed, 3244 s
    FAIL  ir           0 of 2 items passed, 3092 s
            fail drop/VDD: 6.4784 % (at most 2.5), 45.3 mV at u_port1.u_handle_rf.u_macro (313.486, 194.304)
            fail drop/VSS: 4.5079 % (at most 2.5), 31.6 mV at u_port2.u_result_rf2.u_macro (538.45, 193.536)
    PASS  drc          3 of 3 items passed, 6618 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL emp_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

``--release`` takes no pending row, so the ``tool:`` item ``ir`` counts
as failed there, with the same figures as in the make run. Every other
check passed, and the recorded figures matched ``runs/signoff.csv``.
A first start of this run, minutes earlier, on the pending file that still
held ``emp_top:slack``, was stopped within two minutes.
