####################################################
checks r01: four-state and scan shift scripts
####################################################

Both scripts were run on the commits of 2026-12-20 that added them, and
each was shown to fail once on a deliberately broken input.

Four-state check
================

``scripts/four_state.sh`` compiles the RTL in Icarus with the kit's clock
gate model and the own macro models, holds both resets for eight
``mgmt_clk`` cycles, releases them apart, and reads every output of
``emp_top`` for 200 core cycles. On the RTL of commit 2c52497::

   FOUR-STATE PASS: outputs known for 200 cycles after reset

With the reset of the output buffer's occupancy removed in a copy of the
RTL (``scripts/four_state.sh build/four_state_bad``)::

   FOUR-STATE in reset 31000: control output unknown: req_ready 0000 rsp_valid xxxx ctl_ack 0
   four_state: no pass line

The check runs on the RTL only. The netlists were not simulated in four
states.

Scan shift simulation
=====================

``scripts/scan_shift.py`` traces each chain from ``scan_in[N]`` to
``scan_out[N]`` through scan flops, buffers, inverters and hardened
blocks, then shifts a random pattern through all chains at once in Icarus
with ``scan_en`` and ``test_mode`` high and checks every output bit after
exactly the traced number of flops. On the placed slice of run
emp_slice r08 (netlist written from ``detail_place.odb``)::

   chain  0:  405 flops inverted
   ...
   chain 11:  405 flops inverted
   emp_slice: 4860 flops on chains
   SCAN PASS: 12 chains, 2400 bits checked

With the scan enable of one flop of chain 9 tied low in a copy of that
netlist::

   SCAN chain 9 cycle 420: got x
   SCAN FAIL: 200 of 2400 bits wrong
   scan_shift: no pass line

The run took 49 s. ``make scan-shift`` runs it on the final netlists that
signoff writes for both levels; the results of that run are recorded with
the sign-off runs.
