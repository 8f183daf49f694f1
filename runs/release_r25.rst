##########################################################################
Release run of commit 3efefd5: runs emp_slice r22 and emp_top r25 (cut)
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
                                                  2,407 nets rerouted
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

Against runs/signoff.csv: the slice's figures are equal (``record`` 19 of
19); the top made no sign-off figures.
