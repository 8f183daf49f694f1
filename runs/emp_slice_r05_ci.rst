######################################################
emp_slice r05: landing checks on the placed slice
######################################################

``make slice-ci`` runs the slice flow through global placement and then
``flow/common/ci_check.tcl`` once for each mode, in a session of its own. The
check reads the mode's SDC as sign-off reads it and fails on a query that
matches nothing, on any finding of ``check_setup`` (unconstrained endpoints,
inputs without a delay, unclocked registers, loops), on an output without a
delay, on a macro that is not fixed, leaves the core, overlaps a macro or a
row, or is off the manufacturing grid, and on a supply pin or grid shape that
is not connected.

First runs
==========

The first run failed in both modes, on faults of the check rather than of the
slice.

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance _30245_/VDD at location (22.027um, 34.692um).
   FAIL VDD grid is not connected (PSM-0069)
   FAIL VSS grid is not connected (PSM-0069)
   FAIL shift check_setup: Warning: There are 4756 unconstrained endpoints.
   FAIL shift check_setup:   u_bank0.entry_action[0]$_DFF_P_/D

Cells from global placement are not yet on their rows, so
``check_power_grid`` found most of them off the rails. The check now
legalizes them in its own session before it runs ``check_power_grid``, and
saves nothing.

In shift the SDC holds ``test_mode`` at 1, which is the clock gates' SE pin.
OpenSTA then disables the gate's CLK to GCLK arc, so the 2,616 flops behind the
nine clock gates had no clock, and every scan input after one of them had no
timed path. In silicon the gate is open in that state. A shift session of the
check and of the timing report now holds SE at 0 on the gates instead
(``open_clock_gates`` in ``flow/common/setup.tcl``), which with ENA free
passes the clock through the same arcs. The SDC is not changed.

A check with a fault in every class was then seen to fail. A copy of the
functional SDC without the ``scan_out`` delay and with a false path to a port
that does not exist, and a copy of the placed database with one SRAM moved
over the east edge and one flop's VDD pin disconnected, gave:

.. code-block:: text

   FAIL func constraint matches nothing: port 'lane9_rsp_valid' not found.
   FAIL func unconstrained output scan_out[0]
   FAIL macro u_bank3.g_hi_used.u_sram_hi.u_macro lies outside the core
   FAIL supply pin u_result.rsp_valid\[0\]$_DFF_P_/VDD is not on VDD
   ci_check global_place func: 15 failures

``check_setup`` does not take an output without a delay for an endpoint, and
``report_checks -unconstrained`` leaves the unconstrained group out of a report
to all outputs together, so the first version passed the missing
``scan_out`` delay. Each output is now reported alone.

Result
======

The following table lists the checks on the slice's own database.

=================  ===========  ===========
Check              func         shift
=================  ===========  ===========
Names matched      clean        clean
check_setup        clean        clean
Outputs timed      160 of 160   160 of 160
Macros             8 legal      (func only)
Supplies           connected    (func only)
=================  ===========  ===========

The fault with a register endpoint (an unclocked flop) was not injected. The
check does not judge whether an exception matches a path, which
``signoff run --early`` does.
