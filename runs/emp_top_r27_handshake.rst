######################################################################
Run emp_top r27: layout with the control handshake's hold-off
######################################################################

Run emp_top r27 is the first layout with the hold-off of a withdrawn core
request (commit 4b2367a, finding M2 of the design review). It was built in
a clean clone on an empty build folder, on a machine with 15 cores. The
slice (run emp_slice r24) was built with ``make slice-views`` at commit
dc9c2d0, whose slice inputs are those of the later commits, from 08:50 to
10:40 UTC. The clone was then moved to commit 740e63f and the top built
with ``make top-final top-views`` from 10:41 UTC.

Cause and fix
=============

A core request withdrawn by a management reset, or by ``ctl_req`` falling
after the pool took an acknowledged access again, could already be taken
by the core. Its late acknowledge reached ``core_ack_sync`` after the next
core access had started and completed it. ``emp_mgmt`` now holds the
request low for four ``mgmt_clk`` cycles after each withdrawal. The timing
argument is in the specification, section 4. ``+test=withdrawn`` fails on
the RTL before the fix and passes after it (commit dfba84f). The own drop
check now gives each slice instance its sign-off power (commit 1e11692).

Results
=======

Stage figures on the flow's timing, from the stage logs:

===================  ==========  ==========  ==========  ==============
Stage                Setup SS    Hold SS     Hold FF     Cells
===================  ==========  ==========  ==========  ==============
Global route         -36.8 ps    -5.4 ps     -16.6 ps    42,404
ECO 1, before        -46.3 ps    -7.3 ps     -23.8 ps    42,404
ECO 2, before        -53.6 ps    -2.4 ps     -19.3 ps    44,564
ECO 3, before        -42.7 ps    +16.9 ps    +2.5 ps     44,679
Final                +11.8 ps    +20.6 ps    +12.7 ps    45,934
===================  ==========  ==========  ==========  ==============

Run emp_top r26 ended its final stage at +2.8 ps, +19.5 ps and +2.4 ps.
On the detailed route's extraction the gated branches came 0 to 39 ps
after the free-running sinks (511.0 ps), so the first ECO round took 4
leaf delay links off and the second none. The third round's setup repair
stopped at +14.7 ps against its margin (``RSZ-0062``), and inserted 1,249
hold buffers.

The slice's final stage read setup -3.7 ps at SS (hold +21.5 ps SS,
+11.1 ps FF, 35,027 cells), where run emp_slice r23 read +0.2 ps on the
same inputs. Its ECO stage took three attempts, the first two stopping on pins without access.

On the top's placed database, the own drop check with each slice at
57.66 mW (the sign-off figure of run emp_slice r22) and each register file
at 0.5 mW gave::

    IR_SPEC 4 slices at 57.660 mW each (given), design 260.96 mW
    IR_SPEC PASS VDD  2.289%  16.02 mV at u_slice0 VDD (100.008, 73.257) (limit 2.5%)
    IR_SPEC PASS VSS  1.918%  13.43 mV at u_slice0 VSS (100.008, 72.873) (limit 2.5%)

Slice sign-off
==============

``make signoff`` at commit 6222662 in the same clone, started at 15:28 UTC
once the slice's and the top's GDS and views were built, took both builds
as up to date (``slice_build pass 0 s``, ``top_build pass 0 s``). The
slice's sign-off (run emp_slice r24) failed on one slack item::

    FAIL  slack        35 of 36 items passed, 230 s
            fail setup/func/SS: -0.00394 ns (at least 0), rst_n to _34581_/D; 2 of 10833 endpoints miss, by 0.005378 ns in all
    SIGNOFF FAIL emp_slice (not signed off): 27 passed; failed: slack

Every other check passed, power 57.66 mW. The path is the slice's reset
input to a flop, the one the flow's final stage read at -3.7 ps. Run
emp_slice r23 passed this item at +0.2 ps on the same inputs, so the two
builds differ after the route. The cause was not traced.

Drop check on the routed top
============================

``make ir-spec`` on the final database and its SS parasitics, with each
slice at the power of the slice's sign-off above (16:20 UTC)::

    IR_SPEC 4 slices at 57.661 mW each (build/signoff/emp_slice/report.json), design 282.22 mW
    IR_SPEC PASS VDD  2.295%  16.07 mV at u_slice0 VDD (100.008, 73.257) (limit 2.5%)
    IR_SPEC PASS VSS  1.919%  13.43 mV at u_slice0 VSS (100.008, 72.873) (limit 2.5%)

Both rails meet the 2.5% share, with 0.2% left on ``VDD``.

Not done
========

The top's GDS step stopped at first, because ``make slice-views`` does not
build the slice's GDS, which the top's GDS merges. ``make slice-final`` and
the top's GDS and views were then run in the clone (done at 15:27 UTC).
The top's sign-off, flat timing, the scan and SLVT checks were still running
at the session's end and are not recorded here, so the top's layout is not
checked, and its figures above are the flow's own.
