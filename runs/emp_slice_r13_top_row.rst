###############################################################
emp_slice r13 and r14: top row removed, ECO retried on pin access
###############################################################

The slice was built again from the floorplan with the top row of cells
removed, so that the uppermost VSS rail lies 0.27 um inside the die and gets
its vias from the M2 to M6 grid (run r12 had fed it from its ends only, for a
static drop of 2.55%). The RTL is that of commit 92a86ea, as in r12.

Detailed routing took four iterations to reach zero violations (5,004 after
the first). The ECO stage then stopped in its own detailed route on a pin
that it had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank3.raw_tag\[1\]$_DFF_P_/SE does not have access point

``flow/common/eco_run.sh`` now runs the stage again with that instance named,
and ``eco_access.tcl`` lays the nets on it and on its neighbours afresh
(144 pins). The second attempt routed with no violation.

Sign-off (``signoff run signoff/emp_slice.toml --record``) passed 26 checks,
IR drop among them, and failed on slew alone:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 60 pins over; worst _24223_/B 0.3843 ns (at most 0.32)

All 60 pins are loads of ``net2789``, a select net of 108 pins driven by one
BUFx10. The first guess was that the retry had laid this net again with a
longer tree, so run r14 kept the neighbours' nets of more than 16 pins out
of the retry. Run r14 then gave the same 60 pins with the same slew to the
fourth digit, so the net's route had not changed: the net came out of the
new placement that way, and no stage after global routing repairs slew on
extracted wires. The slice ECO now runs ``repair_design`` on its extraction
before timing repair (run r15).

==============================  ==============  ==============
Figure (sign-off unless noted)  Run r12         Run r13
==============================  ==============  ==============
Static drop, VDD                under 0.5%      0.29%
Static drop, VSS                2.55%           0.34%
Setup WNS                       +2.1 ps         +4.0 ps
Hold WNS                        +13.8 ps        +14.5 ps
Flop clock pins from the pin    211.9-253.0 ps  209.4-251.2 ps (flow, SS)
SRAM clock pins from the pin    245.1-251.4 ps  236.5-254.9 ps (flow, SS)
Pins over the slew limit        0               60
==============================  ==============  ==============

The scan shift simulation (``scripts/scan_shift.py``) passed on the routed
netlist, 12 chains of 405 flops, 2,400 bits checked. On the way it showed
that the script took the port buffers that the flow names ``input4211`` for
port declarations; it now reads a declaration only where the keyword stands
alone. The mutant draw left one survivor, a way-0 decoder of bank 2 that
never corrects a data bit, which the check's bar allows; the bench's ECC run
is being extended to catch it.
