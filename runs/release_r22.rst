#########################################################################
Release run of commit 6604589: runs emp_slice r19 and emp_top r22
#########################################################################

``make signoff JOBS=8`` on a clean clone of commit 6604589 with an empty
build folder, 16:38 to 22:09 UTC on 2026-12-22 (5 h 30 min). ``signoff run --release`` ran
at each level on the same build, each in a folder of its own, the slice's
from 18:06 and the top's from 21:14 UTC, beside the release run.

Steps and wall times (``build/release/steps.txt``)
====================================================

::

    four_state       pass       5 s
    slice_build      pass    3022 s
    top_build        pass   13189 s
    slice_signoff    pass    1347 s
    slice_check      pass       2 s
    flat_timing      pass    2112 s
    scan_shift       pass     251 s
    slvt             pass       0 s
    ir_spec          pass     528 s
    top_signoff      FAIL    3415 s
    top_check        pass      32 s
    handoff          FAIL     160 s

Verdict lines::

    SIGNOFF PASS emp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL emp_top (not signed off): 26 passed; failed: slack; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff_all: FAIL, 2 steps failed: handoff top_signoff

Slice, run emp_slice r19
========================

The slice rebuilt to the same routed database as run emp_slice r17 (the
ECO round read -5.4 ps before its repair, as in r17), and its ECO with the
8 ps setup margin of commit 95572fc ended as run emp_slice r18 had: flow
timing +0.2 ps setup and +19.2 ps hold at SS, +13.8 ps hold at FF, 35,025
cells. ``signoff run --release``::

    SIGNOFF PASS emp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +2.37 ps at SS (``lane0_req_valid`` to
``u_lane0.body[4][34]``), hold +13.6 ps, IR 0.28% on VDD and 0.29% on VSS,
power 57.66 mW, and ``record`` 19 of 19 figures within 2% of
runs/signoff.csv. The lock check is not applicable in a clone outside the
project's folder.

Top, run emp_top r22
====================

Stage figures on the flow's timing (setup at SS / hold at SS / hold at FF,
ps):

====================  =======  =======  =======  ===============
Stage                 Setup    Hold SS  Hold FF  r21 (setup/hold)
====================  =======  =======  =======  ===============
Global route          -71.6    -2.1     -22.7    -90.3 / +3.7
ECO 1, before repair  -37.4    -22.7    -30.5    -65.3 / -8.5
ECO 2, before repair  -41.7    -4.4     -13.4    -73.6 / +7.5
ECO 3, before repair  -37.4    +14.0    -2.5     -13.9 / -10.7
Final                 -14.5    +29.1    +10.4    +1.9 / +5.6
====================  =======  =======  =======  ===============

The detailed routes of ECO rounds 1 and 3 each stopped once on pins
without access (DRT-1231) and were started again by
``flow/common/eco_run.sh``, which added about 40 minutes to the top's
build (13,189 s against 11,034 s in r21).

One path misses setup at SS, from the write-bus register
``u_core_ctl.wr_data[221]`` to ``u_slice3/wr_data[221]``::

    569.16 ^ u_core_ctl.wr_data[221]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    680.15 ^ u_core_ctl.wr_data[221]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   1152.81 v u_slice3/wr_data[221] (emp_slice)
   1095.12 ^ u_slice3/clk (emp_slice)
     68.23 1138.35   library setup time
    -14.45   slack (VIOLATED)

Diagnosis: the register's clock arrives at 543.3 ps from the clock port
(nominal, SS), near the late end of the top's flops (459.3 to 544.7 ps,
mean 494.6 ps), because it hangs behind the write bus's clock gate, which
gate balancing delays by a BUFx4 link, and on a leaf that leaf balancing
built out by a BUFx2 (``clkleafdelay_649``, 24.1 ps). Its data then runs
about 390 um east to slice 3 through eight repeaters (472.7 ps from
clock-to-output to the pin). The third ECO round read it at -37.4 ps,
repaired it to -14.6 ps, and then stopped (``RSZ-0062 Unable to repair
all setup violations``; ``RSZ-0075 makeBufferedNet failed for driver
u_core_ctl.wr_data[221]``). In run r21 the same tree met it; there the
ECO rounds started from other figures on the slice views of run r17.

Not yet done: the fix. Clocking the write-bus registers that feed the far
slices earlier takes from their hold at the slice inputs (input minimum
20 ps), so the leaf build-out can only be dropped where the flat minimum
figure leaves room. No run has tried it.

Sign-off: 41 of 42 slack items pass (hold +10.4 ps at FF); the one
that fails is the path above (``fail setup/func/SS: -0.014455 ns ...; 1 of
12478 endpoints miss``). ``ir`` stays open on its ``tool:`` row: 6.46%
(45.2 mV) on VDD and 4.48% (31.4 mV) on VSS with each register file at its
Liberty power plus 0.5 mW, tried again with sign-off 1.6d; ``make ir-spec``
gives 1.77% and 1.72%. Clocks, DRC, LVS, electrical, power (385.47 mW) and
the rest pass. ``signoff run --release`` on the same build (21:14 to
22:24 UTC) ended::

    SIGNOFF FAIL emp_top (not signed off): 27 passed; failed: ir, slack; not applicable: lock, frozen, antenna, rebuilt, faults

with the same slack and IR items, ``ir`` now failed rather than open as
the release bars allow nothing open. Its ``record`` item (20 of 20) read
the clone's runs/signoff.csv after the release run's own sign-off had
rewritten it, so it compared the run with itself. The global route ended with no overflow.

Flat timing
===========

``make flat-timing`` on both levels' sign-off netlists and parasitics::

    FLAT PASS slow func: setup 4.5 ps, hold 29.1 ps, 5120 boundary paths within budget
    FLAT PASS fast func: setup 190.0 ps, hold 10.4 ps, 5120 boundary paths within budget
    FLAT PASS slow shift: setup 605.1 ps, hold 30.6 ps, 1272 boundary paths within budget
    FLAT PASS fast shift: setup 716.2 ps, hold 9.9 ps, 1272 boundary paths within budget

The worst setup path lies inside slice 3 (``u_bank1.entry_request_key[18]``
to ``u_result.rsp_action[28]``). The write-bus path that fails the top's
sign-off reaches ``u_slice3/wr_data[221]`` at 600.2 ps against its budget
of 620 ps. Clock at SS, late derate: 24,028 registers and 72 macro clock
pins from 507.0 to 596.6 ps (skew 89.6 ps; r21: 511.4 to 586.2 ps and
74.8 ps); at FF 300.6 to 366.4 ps. Slice 3's mean register clock is 12 to
19 ps later than the other three at SS (478.4 ps early against 459.2 to
466.2 ps). The least room of any slice port field to its budget is 5.8 ps
(``scripts/slice_budgets.py --fields``).

Other steps
===========

Scan shift: 59 chains, 14,258 bits. SLVT: pass. Four-state: pass. Own
drop check: pass. Top floorplan and supply check: pass.

Hand-off: FAIL. Every view was written (40 files), and the SDC check of
the top failed in both modes::

    sdc_check: FAIL slack differs, emp_top emp_top.func.sdc, worst hold slack: project SDC 21.9277 ps, hand-off SDC 29.1324 ps
    sdc_check: FAIL slack differs, emp_top emp_top.shift.sdc, worst hold slack: project SDC 21.9277 ps, hand-off SDC 30.6301 ps

In run r21 the same check passed; there the two views gave the same worst
hold slack. Cause: the read-back
(``scripts/handoff_sdc_check.tcl``) timed the top on the slice's actual
slow view, where the project's figures (``scripts/handoff_sdc.tcl``, with
``flow/common/setup.tcl``) use the slice's budget views, which move each
output to the earliest change that its budget allows. Fix: the read-back
loads the budget views from the hand-off folder with ``-min`` and
``-max``. ``scripts/handoff.sh`` on the release run's build then passes::

    sdc_check: emp_top emp_top.func.sdc, worst hold slack: project SDC 21.9277 ps, hand-off SDC 21.9277 ps
    handoff: PASS, 40 files

The expected failures of the check's self-tests fired.

Against runs/signoff.csv (runs emp_slice r18 and emp_top r21): the slice's
figures agree within 2% (``record`` 19 of 19 in the ``--release`` run);
of the top's, all but two lie within 2% (cell area -1.0%, wire length
-1.2%, power -0.2%). Setup slack moved from +1.9 ps to -14.5 ps, the fault
above, and hold slack from +2.9 ps to +10.4 ps. The top's ``record`` check
was not applicable in the release run, which writes the file.
