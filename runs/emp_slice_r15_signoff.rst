######################################
emp_slice r15: the slice signs off
######################################

Run r15 repeats r14 with ``repair_design`` in the ECO stage, run on the
extracted wires before timing repair. It found the one net that runs r13 and
r14 had failed on and split it:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.

The ECO's detailed route stopped once more on the SE pin of
``u_bank3.raw_tag[1]`` (DRT-1231), and the second attempt of
``flow/common/eco_run.sh`` routed with no violation. The full sign-off,
``signoff run signoff/emp_slice.toml --record``, then passed:

.. code-block:: text

   SIGNOFF PASS emp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bench of this run is that of commit 791cd7f, whose ECC run faults every
data bit of every way in one bank of each slice position, and the mutant
draw left no survivor.

================================  ==================
Figure                            Run r15
================================  ==================
Setup WNS (sign-off)              +2.6 ps
Hold WNS (sign-off)               +14.4 ps
Static drop, VDD / VSS            0.29% / 0.34%
Power (sign-off, workload)        57.66 mW
Flop clock pins from the pin, SS  209.4 to 251.3 ps
SRAM clock pins from the pin, SS  236.7 to 255.0 ps
Cells (flow, with taps)           34,389
Cell area                         4,339.4 um2
Wire length                       250,980 um
================================  ==================

The scan shift simulation passed on the sign-off netlist
(``build/signoff/emp_slice/layout/final.v``): 12 chains of 405 flops, 2,400
bits checked. The clock figures come from the flow's final stage at SS on
the extraction. Setup is thin (+2.6 ps), and every path that touches an SRAM
is timed on its typical view with a 10% derate.
