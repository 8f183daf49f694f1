#######################################################################
Check run r05: the top's first ECO round with the nets around every changed cell
#######################################################################

What was run
============

``flow/common/eco_run.sh emp_top flow/emp_top/eco.tcl eco`` at 8 threads,
02:10 to 02:48 UTC on 2026-12-23, on the routed database and extraction
of the release run of commit 1ca78f4 (run emp_top r23, whose first round
had stopped three times on DRT-1231) and that run's slice views, with
``flow/emp_top/eco.tcl`` as committed beside this record: the round now
takes the signal nets of at most 16 pins on every cell within a micron of
each new, moved or resized cell into the reroute.

Result
======

The round passed at the first attempt (2,274 s), where the release run
spent three attempts of about 30 minutes each and then stopped::

    eco: after repair, setup 7.9 ps, hold 8.0 ps
    eco: 13923 cells within 1.0 um of 2653 changed ones
    eco: 11811 nets next to changed cells added
    eco: 16668 nets rerouted                  (release run: 5009)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing took 35.5 minutes with three times the nets; none of
its iterations met a pin without access. Repair figures equal the
release run's first attempt (same input, same script before routing).

Not run here: rounds 2 and 3, the final stage and sign-off. One passing
round does not show that the router can no longer stop on such a pin;
``eco_run.sh`` keeps its three attempts for that case.
