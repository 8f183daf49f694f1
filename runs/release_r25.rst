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
=====================  =======  =======  =======  =======================

The global route read -39.1 ps of setup and -27.5 ps of hold at SS, where
runs r23 and r24 read -45.1 ps and -11.4 ps on the same inputs; hold at FF
is the same (-27.5 and -27.6 ps). The cause was not found: no database of
run r24 is left to compare, and the machine and the restart of global
placement are the only known differences.
