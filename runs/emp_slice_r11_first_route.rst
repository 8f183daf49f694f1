######################################################
emp_slice r11: first routed slice and its sign-off
######################################################

The database of run r10 was routed in detail on M2 to M6 (``make
slice-route``), filled and extracted (``make slice-final``), and the full
sign-off was run on it (``signoff run signoff/emp_slice.toml -j 6``). All
figures come from the RTL of commit 92a86ea.

Routing
=======

The router converged in five iterations, in 27.6 minutes with six threads
and up to 13.5 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 7839.
   [INFO DRT-0199]   Number of violations = 572.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The kit's technology LEF has no antenna rules, so the antenna check finds
nothing by construction.

Sign-off
========

The run ended in ``SIGNOFF FAIL`` after 14.5 minutes. Timing passed in both
modes at SS, TT and FF (setup +5.6 ps at SS, hold +1.8 ps at FF), as did the
clock tree (slew 46.3 ps at TT against 60 ps, port registers within 17.5 ps of
the mean against 41.7 ps), routing, DRC (no marker outside the 13 rules that
stock blocks break), LVS, grid, placement and the SDC checks. Four faults
were found:

.. code-block:: text

   ERROR bench        the bench does not build: %Error-MODMISSING: rtl/emp_rf_32x46.sv:17:3:
                      Cannot find file containing module: 'fakeregfile_32x46'
   FAIL  equiv        8 of 1112 macro inputs differ from the synthesised netlist:
                      u_bank3.u_sram_lo.u_macro/clk, ...
   FAIL  electrical   215 ports meet logic with no buffer or pad between: lane0_req_bank[0], ...
   ERROR record       runs/signoff.csv has no row for emp_slice

Diagnosis and fixes
===================

- The slice is tested inside the top's bench, which instantiates the
  register files. ``signoff/emp_slice.toml`` now names their model. The
  checks bench, coverage, mutants, gatesim, power and ir had all stopped on
  this.
- The SRAM clock taps of run r09 were fed from the nearest leaf buffer, which
  was a leaf of a bank's entry clock gate. Each SRAM was therefore clocked
  through that gate, a change of function that the equivalence check found
  (and that the timing checks cannot see). The taps are now fed from leaves
  of the free-running clock only.
- Inputs went straight into the lane buffers' multiplexers. Detailed
  placement now starts with ``buffer_ports`` on every input and output
  (502 input and 160 output buffers).
- The record row is written by the final sign-off run with ``--record``.

Clock latency, measured again
=============================

The flow's clock figures had been the late arrival over its 5% derate. The
early and late arrivals do not scale alike (the early path also runs on
faster slews), so that figure sat about 6 ps above sign-off's, which takes
the midpoint. ``clock_tree.tcl`` now takes the midpoint at the slow corner,
as sign-off does. On the routed and extracted database the sinks were then
early against the window of 205 ps to 255 ps:

==========================  ==============  ==============  ==============
Sinks (from the pin)        Min (ps)        Max (ps)        Mean (ps)
==========================  ==============  ==============  ==============
Flops                       193.5           224.8           213.3
SRAM clock pins             199.9           217.7           210.0
==========================  ==============  ==============  ==============

The extracted wires are lighter than the placement estimate (run r09 showed
228.3 ps on it), so the routed tree is about 9 ps earlier than balanced, and
the old figure added 6 ps more. The ECO stage that follows the detailed
routing now adds one buffer after the clock port, sized for a mean of 230 ps
from the pin on the extracted wires.

Runtime
=======

The stage times of this pass with six threads are listed below.

==================================  =========
Stage                               Time
==================================  =========
Clock tree and repair               4.3 min
Global routing and repair           11.9 min
Detailed routing                    27.6 min
Fill, final files and extraction    1.1 min
GDS merge                           0.8 min
Views, three corners                2.4 min
Sign-off, all checks                14.5 min
==================================  =========
