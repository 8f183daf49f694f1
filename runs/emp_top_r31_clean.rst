##############################################################################
Runs emp_slice r26 and r27, emp_top r30 and r31: builds from an empty folder
##############################################################################

``make signoff`` from an empty build folder at commit 5c5ccfd fails the
top's sign-off on one item that no pending row covers::

    emp_top:slack:setup/func/SS: -0.012585 ns (at least 0), stage0_req_valid to
    u_port0.u_input.entry1[62]$_DFFE_PP_/D; 9 of 12482 endpoints miss, by 0.0358 ns in all

Run emp_top r29, whose figures the README gave for that commit, was not a
build from an empty folder: its stages through the detailed route were
kept from run r27 by their content stamps.

Causes
======

Input path
----------

``stageN_req_valid`` arrives 330 ps into the cycle (``at_mean_arrival``
of ``clk``). In ``emp_input_buffer`` it went through ``push`` into the load
enables of both entries, 152 flops a port, each with its own multiplexer.
Run r28 missed by 54.8 ps on the same kind of path at port 2, behind a
68-load enable net, and the fourth ECO round of run r29 repaired that one
net. How much slack such a path keeps therefore rests on how the placement
and the ECO rounds buffer one large net in each build.

Stamps
------

Every top stage reads the slice's timing and budget views
(``flow/common/setup.tcl``), and placement, the clock tree and the routes
are timing driven, but the stamps before the first ECO round held only the
slice's abstract. Run r29's stages through the detailed route came from
run r27, which was placed and routed on the views of run emp_slice r24;
a build from an empty folder places and routes on the views of the slice
that it builds. Run r29 could not be rebuilt from its commit.

Changes
=======

* Commit 449a384: while ``in_ready`` is high the entry under the write
  pointer is free, so it loads the stage's fields on every ready cycle,
  with or without a request; only a request moves the pointer. The entry
  enables now come from ``in_ready`` and the write pointer, both registers.
  In the synthesized top of run r30, ``stage0_req_valid`` reaches 4 flops
  (``head_valid``, ``full``, ``in_ready``, ``write_pointer`` of
  ``u_port0.u_input``) within 3 cell levels, and no data flop (a walk over
  ``1_synth.v``, outside the flow). ``make bench`` (16 of 16),
  ``make mutants`` (30 of 30, 20 of 20 in control), ``make coverage``
  (457 of 457 lines, 152 of 152 branches) and ``make four-state`` pass;
  with the enables taken from the write pointer alone, 8 of the 16 bench
  runs fail.
* Commit eda423b: the slice's timing views join the top's floorplan stamp,
  so a new slice view builds the top anew.
* Commit 41fe700: the far-load round of the top (``eco4``) becomes
  ``flow/common/eco_split.tcl`` and serves the slice as ``eco3``, on the
  extraction of the sizing round ``eco2``. A split that does not lift its
  own path by 0.5 ps on the round's estimate is undone.

Slice, run emp_slice r26 (commit eda423b)
=========================================

``make slice-final slice-views`` in a clean clone on an empty build folder,
04:51 to 05:55 UTC, 15 cores. Flow figures at SS (setup / hold)::

    eco_before   -5.4 ps  +18.3 ps
    eco2_before  +0.2 ps  +19.2 ps
    final        -3.4 ps  +19.7 ps   (FF: +83.5 ps, +13.6 ps), 35,025 cells

The sizing round resized three cells on its estimate (+4.0 ps), one of
them ``_19113_`` on the reset path, and its reroute left the 56-load
branch of ``net4290`` with 52.8 ps of wire and a 159 ps edge at
``_21783_/C`` (47.5 ps and 144 ps before it; a probe on both databases
with their extractions, outside the flow). Run r25, on run r24's routed
database, resized four cells and ended at -0.7 ps.

``signoff run signoff/emp_slice.toml -j 4`` (its own ``--out``)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.002661 ns (at least 0), rst_n to _34581_/D; 2 of 10833 endpoints miss, by 0.002767 ns in all
    SIGNOFF FAIL emp_slice (not signed off): 28 passed; failed: slack

Slice, run emp_slice r27 (commit 41fe700)
=========================================

Run r26's database through ``eco2``, with the new round ``eco3``, final
stage, GDS and views (``make slice-final slice-views`` on a copy of r26's
build folder)::

    eco3: _34581_/D at -3.4 ps, 52.8 ps of wire to _21783_/C: 22 of 56 loads of net4290 on 2 buffers, worst setup 1.8 ps
    eco3: 1 nets split on 2 buffers, setup 1.8 ps at SS, hold 13.6 ps
    final slow: setup wns 2.5 ps, tns 0.0 ps; hold wns 19.8 ps, tns 0.0 ps; 35027 cells, 4503.8 um2
    final fast: setup wns 83.9 ps, tns 0.0 ps; hold wns 13.8 ps, tns 0.0 ps; 35027 cells, 4503.8 um2

Legalization moved the two buffers by 0.6 um at most, 3 nets were
rerouted, and the router ended with 0 violations. The other paths under
8 ps had no stage with 20 ps of wire, or every load of the net far.

``signoff run signoff/emp_slice.toml -j 4`` (its own ``--out``)::

    SIGNOFF PASS emp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

setup +2.47 ps at SS (``u_bank1.entry_request_key[18]`` to
``u_result.rsp_action[51]``), hold +12.7 ps, 57.66 mW.

Top, run emp_top r30 (commit eda423b, slice r26)
================================================

``make signoff JOBS=8`` in the clone of run r26, from 05:55 UTC. It was
stopped at 08:08 UTC, in its second ECO round, to give run r31 the
machine (from 06:35 it had run at the lowest priority beside r31). Flow
figures (setup SS / hold SS / hold FF)::

    detail_place   +87.4 ps   (ideal clock)
    cts            +28.7 ps   +7.3 ps
    global_route   -50.9 ps  -18.2 ps  -15.1 ps   42,136 cells
    eco_before     -21.2 ps  -13.6 ps  -21.4 ps
    eco2_before    -29.2 ps  -10.4 ps  -18.3 ps   44,255 cells

Run r27 read -36.8 ps at the global route and -46.3 ps before the first
round. The worst paths before the first round were lane paths from port 3
to slice 0 (-21.2 ps), and before the second round write-bus paths from
``u_core_ctl`` (``wr_bank[1]``, -29.2 ps) and ``u_port0.launch_data``.

Paths from ``stageN_req_valid`` on the first round's database and its
extraction, with the flow's SDC at SS (a probe outside the flow)::

    stage0_req_valid: worst setup 123.1 ps to u_port0.u_input.in_ready$_SDFF_PP0_/D
    stage1_req_valid: worst setup 108.4 ps to u_port1.u_input.in_ready$_SDFF_PP0_/D
    stage2_req_valid: worst setup 160.6 ps to u_port2.u_input.in_ready$_SDFF_PP0_/D
    stage3_req_valid: worst setup 167.5 ps to u_port3.u_input.in_ready$_SDFF_PP0_/D

Top, run emp_top r31 (commit 41fe700, slice r27)
================================================

``make signoff JOBS=8`` in a clean clone of commit 41fe700, on a copy of
run r27's slice build folder, from 06:35 UTC. Its first start redid the
slice's ECO rounds, because the extraction rules list their script by
date and the clone's files were newer than the copied folder; it was
stopped, the clone's files were dated before the folder, and the second
start kept every slice stage and wrote the views again
(``slice_build pass 694 s``). The top started from synthesis at 06:46.
Flow figures (setup SS / hold SS / hold FF)::

    global_route   -300.0 ps  -8.4 ps  -20.0 ps   41,836 cells
    eco_before      -58.9 ps -47.9 ps  -52.5 ps

The global route's -300.0 ps is one write-bus bit, ``u_core_ctl.wr_data[205]``
to ``u_slice3``, with 481 ps of estimated wire and a 1.45 ns edge at the
slice pin; on the detailed route's extraction the worst setup path reads
-58.9 ps. Paths from ``stageN_req_valid`` on the detailed route's
extraction (the same probe)::

    stage0_req_valid: worst setup 118.3 ps to u_port0.u_input.in_ready$_SDFF_PP0_/D
    stage1_req_valid: worst setup 162.8 ps to u_port1.u_input.in_ready$_SDFF_PP0_/D
    stage2_req_valid: worst setup 188.7 ps to u_port2.u_input.in_ready$_SDFF_PP0_/D
    stage3_req_valid: worst setup 131.2 ps to u_port3.u_input.full$_SDFF_PP0_/D

Later stages (setup SS / hold SS / hold FF)::

    eco2_before     -62.1 ps -12.4 ps   +0.7 ps   44,294 cells
    eco3_before      -7.7 ps  +1.7 ps  -10.0 ps   44,393 cells
    eco4_before      +5.1 ps +17.0 ps   +7.1 ps   45,716 cells
    final            +5.1 ps +17.0 ps   +7.1 ps   45,716 cells

Before the second round the worst paths were write-bus and lane paths
into ``u_slice0`` (-62.1 ps, ``u_core_ctl.wr_data[70]``), before the
third into ``u_slice3`` (-7.7 ps, ``u_core_ctl.wr_data[209]``). The third
round repaired to +6.7 ps on its estimate (``RSZ-0062``) and rerouted
16,741 nets; the fourth found no stage with 20 ps of wire on the two paths
under 8 ps and split nothing. The final stage's worst setup path runs from
``stage3_rsp_ready`` to ``u_port3.u_output.entry0[55]`` (+5.08 ps), the
next from ``stage1_rsp_ready`` (+7.35 ps): ``stageN_rsp_ready`` is the one
stage input that enters logic, the output buffer's load select. The top's
build step passed at 10:20 UTC (``top_build pass 12814 s``).

The first ECO round stopped twice on pins without an access point
(``DRT-1231``, ``u_core_ctl.bucket_word[4]`` and
``u_port1.u_output.entry0[37]``), after about 25 minutes each, and
``flow/common/eco_run.sh`` started it again with those flops' neighbours
routed afresh.

The third attempt routed with 0 violations.

Sign-off and own checks of run r31
==================================

In run r31's ``make signoff`` the slice's sign-off and check passed on
run r27's database::

    slice_signoff    pass    1214 s
    slice_check      pass       1 s
    SIGNOFF PASS emp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup +2.47 ps at SS, hold +12.69 ps at FF, 57.66 mW, as in the slice's
own ``signoff run`` above. The top's sign-off had passed 13 checks when
the session that ran it ended at 10:47 UTC, and the run ended with it.

In the next session the top's sign-off ran again on the same build folder
(11:07 to 12:12 UTC), in a clone of commit 0ed0441 whose files were dated
before the folder, with the row ``emp_top:slack`` taken out of
``signoff/pending``: ``signoff run signoff/emp_top.toml --record -j 6``::

    PASS  slack        42 of 42 items passed, 2242 s
    OPEN  ir           0 of 2 items passed, 2906 s
            fail drop/VDD: 6.485 % (at most 2.5), 45.4 mV at u_port1.u_handle_rf.u_macro
            fail drop/VSS: 4.5039 % (at most 2.5), 31.5 mV at u_port2.u_result_rf2.u_macro
    SIGNOFF OPEN emp_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Slack items at SS and FF::

    setup/func/SS  +5.726 ps  stage3_rsp_ready to u_port3.u_output.entry0[55]$_SDFFE_PP0P_/D
    setup/func/FF  +218.6 ps  stage1_rsp_ready to u_port1.u_output.entry1[3]$_DFFE_PP_/D
    hold/func/SS   +19.9 ps   u_lane_p2_s2.req_data_out[52] to u_lane_p3_s1.req_data_out[10] (scan input)
    hold/func/FF   +7.1 ps    u_port2.receive_data[118] to u_port2.u_result_rf3.u_macro/wdata_in[13]

385.57 mW. Every ``clocks`` item passes: port skew of ``clk`` 22.3 ps at
SS (at most 41.65 ps), of ``mgmt_clk`` 98.5 ps (at most 200 ps), clock
slew 57.6 ps at TT (at most 60 ps); the mean clock arrival at SS is
513.6 ps. ``runs/signoff.csv`` holds the top's figures of
this run, written by ``--record``, and the slice's figures of run r31's
slice sign-off, taken from its ``report.json``, since its ``--record``
wrote into the clone of the session that ended.

The own checks then ran as ``make`` targets on the same folder, in the
order of ``scripts/signoff_all.sh``::

    flat_timing      FAIL    1558 s
    scan_shift       pass     221 s
    slvt             pass       1 s
    ir_spec          pass     498 s
    handoff          pass     149 s

``make flat-timing``::

    FLAT FAIL slow func: setup 2.5 ps, hold 19.9 ps, 1 over budget, 0 clock limits missed
    FLAT PASS fast func: setup 218.6 ps, hold 7.1 ps, 5120 boundary paths within budget
    FLAT FAIL slow shift: setup 648.6 ps, hold 30.9 ps, 1 over budget, 0 clock limits missed
    FLAT PASS fast shift: setup 741.0 ps, hold 7.1 ps, 1272 boundary paths within budget

    clock clk registers 24028 insertion_min_ps 511.3 insertion_max_ps 599.9 skew_ps 88.6 ok
    u_slice3/lane2_rsp_action[3] output min figure_ps -62.2 budget_ps -55.0 OVER

In the shift SS session the same port reads -58.8 ps. The path's own hold
slack is +136.6 ps at SS: the slice's output changes late at SS, but the
top's capture of it asks for the data 62.2 ps after the early mean of
slice 3's registers, where the budget gives 55.0 ps. The top's flow times
the slice's outputs from the slice's reference register
(``flow/common/view_budget.tcl``), not from that mean, and its hold margin
did not cover the difference at this port. No fix has been made; the row
``flat_timing:budget`` of ``signoff/pending`` lists it.

``make ir-spec``: 2.295% (16.07 mV) on VDD and 1.918% (13.43 mV) on VSS
at ``u_slice0``'s supply pins, each register file at 0.5 mW and each slice
at 57.66 mW. ``make scan-shift``: 59 chains, 14,256 bits. ``make
handoff``: 40 files.

The top's picture ``runs/emp_top_final.png`` is of this run's final
database (``flow/common/picture.tcl``, the recipe of ``make
top-picture-final``).

Not done
========

Run r31 was not one uninterrupted ``make signoff`` from an empty build
folder: the slice came from a copied build folder, and the top's
sign-off and own checks were run again by hand, as above. Run r30 was
stopped.
