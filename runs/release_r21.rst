#########################################################################
Release run of commit 48da610: runs emp_slice r17 and r18, emp_top r21
#########################################################################

``make signoff JOBS=8`` on a clean clone of commit 48da610 with an empty
build folder, 09:56 to 14:40 UTC on 2026-12-22 (4 h 44 min), alone on the
machine but for the slice ECO run and CI below from 14:20.

Steps and wall times (``build/release/steps.txt``)
====================================================

::

    four_state       pass       4 s
    slice_build      pass    2947 s
    top_build        pass   11034 s
    slice_signoff    FAIL    1230 s
    slice_check      pass       1 s
    flat_timing      FAIL    1852 s
    scan_shift       pass     220 s
    slvt             pass       0 s
    ir_spec          pass     516 s
    top_signoff      FAIL    2891 s
    top_check        pass      27 s
    handoff          pass     152 s

Verdict lines::

    SIGNOFF FAIL emp_slice (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL emp_top (not signed off): 25 passed; failed: slack, levels; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff_all: FAIL, 3 steps failed: flat_timing slice_signoff top_signoff

Slice, run emp_slice r17
========================

Sign-off failed on one path inside the slice, as the flow's own final
timing had read it (-0.4 ps)::

    fail setup/func/SS: -0.000449 ns (at least 0),
    u_bank1.entry_request_key[18]$_DFF_P_/QN to u_result.rsp_action[31]$_DFF_P_/D;
    1 of 10833 endpoints miss

Every other item passed: hold +13.6 ps, IR 0.29%, power 57.66 mW, DRC,
LVS, routing, bench, mutants and coverage among them. The ECO round read
-5.4 ps before its repair, repaired to its 3 ps margin, and its reroute took
3.4 ps back.

Fix: the slice ECO repairs setup to 8 ps (``flow/emp_slice/eco.tcl``). Run
emp_slice r18 took r17's routed database, ran the ECO and final stages
again with that margin (14:21 to 14:34 UTC) and signed off::

    SIGNOFF PASS emp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +2.37 ps at SS and hold +13.6 ps. Its flow timing reads
+0.2 ps; the margin was not reached, so the setup room is thin. No top has
been built on run r18.

Top, run emp_top r21
====================

Stage figures at SS on the flow's timing (setup / hold, ps): global route
-90.3 / +3.7; ECO 1 before -65.3 / -8.5; ECO 2 before -73.6 / +7.5; ECO 3
before -13.9 / -10.7; final +1.9 / +5.6 (FF hold +2.9). The global route's
incremental pass ended with three gcells over by one track near
``u_core_ctl`` (x 362 to 365 um, y 175 to 177 um), and the router wrote
that report to a file named by a control character in the working
directory; the detailed route cleared it (DRC passes).

Sign-off: every slack item passes (setup +1.9 ps at SS, hold +2.9 ps at
FF). The verdict is FAIL because the pending row ``emp_top:slack`` had
nothing left under it (the row is removed) and because ``levels`` found the
slice's report FAIL; ``ir`` stays open on its ``tool:`` row (6.47% on VDD,
4.49% on VSS with each register file at its Liberty power plus 0.5 mW;
``make ir-spec``: 1.84% and 1.82%). Clocks, DRC, LVS, electrical, power,
grid and the rest pass.

Flat timing
===========

``make flat-timing`` on both levels' sign-off netlists and parasitics::

    FLAT FAIL slow func: setup -0.4 ps, hold 5.6 ps, 0 over budget, 0 clock limits missed
    FLAT PASS fast func: setup 191.6 ps, hold 2.9 ps, 5120 boundary paths within budget
    FLAT PASS slow shift: setup 602.4 ps, hold 18.5 ps, 1272 boundary paths within budget
    FLAT PASS fast shift: setup 716.4 ps, hold 5.3 ps, 1272 boundary paths within budget

The one setup miss is the slice's own path, in each of the four slices.
No boundary path lies over its budget. The clock at SS, late derate:
24,028 registers and 72 macro clock pins from 511.4 to 586.2 ps (skew
74.8 ps, r17: 630.6 and 98.4 ps); at FF 303.6 to 362.4 ps. The split
trunk of commit 48da610 is the change in the tree since run r17. Slice 2's
mean register clock is 18 ps later than the other three (476.0 against
457.8 to 459.9 ps early), not yet traced.

Other steps
===========

Scan shift: 59 chains, 14,258 bits. SLVT: pass. Four-state: pass. Top
floorplan and supply check: pass. Hand-off: pass (152 s).
CI (``.ci/run`` on a clean clone of 5a20997, empty HOME, JOBS=4): 14
passed, 0 failed.
