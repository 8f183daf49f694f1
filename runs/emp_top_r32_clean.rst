##############################################################################
Runs emp_slice r28 and emp_top r32: make signoff from an empty build folder
##############################################################################

``make signoff JOBS=8`` in a clean clone of commit 0ed0441, on an empty
build folder, from 11:07 UTC on 2026-12-26, on the 15-core machine. At
12:59 UTC, while the top's stages ran, the clone was brought to commit
884bdf1, which changed only the README, ``runs/`` and ``signoff/pending``
(the row ``emp_top:slack`` removed, since no item failed under it on run
emp_top r31's sign-off). Every stage and check ran inside the one
``make signoff``; the flow files are those of commit 41fe700.

Slice, run emp_slice r28
========================

Flow figures at SS (setup / hold)::

    eco_before   -4.9 ps  +19.0 ps
    eco2_before  -3.7 ps  +21.5 ps
    eco3_before  -0.7 ps  +22.3 ps
    final        +5.4 ps  +22.3 ps   (FF: +83.1 ps, +11.0 ps), 35,029 cells

The first ECO round stopped twice on pins without an access point
(``DRT-1231``, ``u_lane2.head_key[14]`` and ``u_lane3.head_key[21]``) and
routed on its third attempt. The round ``eco3`` moved 23 of the 56 loads
of the reset branch ``net4290`` to two buffers (``_34581_/D`` from
-0.7 ps, 55.3 ps of wire to ``_21783_/C``). ``slice_build pass 5809 s``.

A ``signoff run signoff/emp_slice.toml -j 4`` with its own ``--out``,
started beside the top's stages on the same database, read::

    SIGNOFF PASS emp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

setup +4.99 ps at SS, hold +10.57 ps at FF, 57.66 mW.

Top, run emp_top r32
====================

Flow figures (setup SS / hold SS / hold FF)::

    global_route   -54.1 ps  -10.6 ps  -11.4 ps   42,081 cells
    eco_before     -56.3 ps  -17.2 ps  -28.7 ps
    eco2_before    -48.1 ps  -17.9 ps  -29.9 ps   44,261 cells
    eco3_before     -9.0 ps  +14.8 ps   +7.2 ps   44,418 cells
    eco4_before     +3.8 ps  +17.6 ps  +12.7 ps   45,739 cells
    final           +5.8 ps  +15.0 ps  +11.5 ps   45,739 cells

The first ECO round stopped once on ``DRT-1231`` and routed on its second
attempt, with the neighbours of ``u_core_ctl.bucket_word[40]`` and
``u_port3.u_reorder.done[16]`` routed afresh. The
third round ended on ``RSZ-0062``; the fourth found no stage with 20 ps of
wire on ``u_port2.u_output.entry1[21]`` and split nothing. The final
clock reached the top's flops at 473.2 to 538.3 ps from the port at SS
(nominal). ``top_build pass 10316 s``.

Sign-off
========

The two sign-offs ran side by side after the top's build::

    slice_signoff    pass    1129 s
    SIGNOFF PASS emp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    top_signoff      pass    3955 s
    SIGNOFF OPEN emp_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Slice: setup +4.99 ps at SS (``lane0_req_valid`` to ``u_lane0.body[4][34]``),
hold +10.57 ps, 57.66 mW. ``make slice-check`` passed.

Top: all 42 slack items pass, setup +5.2 ps at SS (``stage2_rsp_ready`` to ``u_port2.u_output.entry1[21]``), hold
+11.5 ps, 385.87 mW. ``ir`` stays open as the ``tool:`` row::

    fail drop/VDD: 6.4904 % (at most 2.5), 45.4 mV at u_port1.u_handle_rf.u_macro
    fail drop/VSS: 4.5074 % (at most 2.5), 31.6 mV at u_port2.u_result_rf2.u_macro

``runs/signoff.csv`` holds both levels' figures as ``--record`` wrote
them in this run.

Flat timing
===========

``make flat-timing``, started when both sign-offs had written their
parasitics (``flat_timing FAIL 1569 s``)::

    FLAT FAIL slow func: setup 5.2 ps, hold 17.9 ps, 2 over budget, 0 clock limits missed
    FLAT PASS fast func: setup 214.5 ps, hold 11.5 ps, 5120 boundary paths within budget
    FLAT PASS slow shift: setup 658.5 ps, hold 30.1 ps, 1272 boundary paths within budget
    FLAT PASS fast shift: setup 743.3 ps, hold 10.7 ps, 1272 boundary paths within budget

    clock clk registers 24028 insertion_min_ps 504.0 insertion_max_ps 589.8 skew_ps 85.8 ok
    u_slice0/lane3_req_key[18] input max figure_ps 529.8 budget_ps 525.0 OVER
    u_slice0/lane3_req_key[15] input max figure_ps 531.8 budget_ps 525.0 OVER

At FF the clock reaches the registers at 308.8 to 358.0 ps (skew
49.2 ps). The two inputs cross the die from port 3's lane, at the east
end, to slice 0 at the west end. They arrive 529.8 and 531.8 ps after the
late mean clock of slice 0's registers, where its input budget allows
525.0 ps, and their flat setup slack is +30.8 and +24.5 ps: the slice's
own paths from them need less than the budget leaves. The top's flow
times them on the setup arcs of the slice's timing view, which hold the
slice's own needs, not its budgets, so nothing in the flow holds them to
525 ps. Run emp_top r31 missed a different budget, an output minimum
of slice 3 (``runs/emp_top_r31_clean.rst``). No fix has been made; the
row ``flat_timing:budget`` of ``signoff/pending`` lists both.

Own checks
==========

::

    four_state       pass       3 s
    slice_check      pass       1 s
    flat_timing      FAIL    1569 s
    scan_shift       pass     217 s
    slvt             pass       0 s
    ir_spec          pass     507 s
    handoff          pass     156 s

``make scan-shift``: 12 chains and 2,400 bits in the slice, 59 chains and
14,256 bits at the top. ``make slvt-check``: 0.00% SLVT in the slice
(31,203 cells), the top (37,408) and the pool (162,220). ``make ir-spec``:
2.296% (16.07 mV) on VDD and 1.919% (13.43 mV) on VSS at ``u_slice0``'s
supply pins, each register file at 0.5 mW and each slice at 57.66 mW.

Verdict::

    signoff_all: FAIL, 1 steps failed: flat_timing

The top's picture ``runs/emp_top_final.png`` is of this run's final
database (``flow/common/picture.tcl``, the recipe of ``make
top-picture-final``, run after ``make signoff``).
