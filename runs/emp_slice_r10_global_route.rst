######################################################
emp_slice r10: global routing and its repair
######################################################

The CTS database of run r09 was routed globally on M2 to M6 (clocks on M4 to
M6) with a quarter of each layer held back. Routing was easy: no overflow and
16% of the resources in use.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              467200         94498           20.23%             0 /  0 /  0
   M3              609659        167993           27.56%             0 /  0 /  0
   M6              472197         59362           12.57%             0 /  0 /  0
   Total          2595274        418423           16.12%             0 /  0 /  0

Reference register of the port budgets
======================================

The SDC counts every port budget from the register nearest the mean clock
arrival (``at_mean_arrival``), chosen when the SDC is read. A session that
reads the SDC before any parasitics chooses that register on bare pins. The
same CTS database then timed at -9.0 ps (reference chosen without wires) and
+2.6 ps (chosen on the placement estimate), a 12 ps shift on every lane input
path. The flow's timing sessions (``mode_timing.tcl``, ``timing_view.tcl``,
the global routing and final stages) now annotate parasitics before the SDC,
as sign-off does, and again after it.

Hold repair crash
=================

The first version repaired setup and then hold on the global routes. Setup
repair went from -35.6 ps to -5.1 ps, and the hold repair stopped the tool:

.. code-block:: text

   [INFO RSZ-0046] Found 336 endpoints with hold violations.
   [ERROR DRT-0073] No access point for hold7373/A (BUFx2_ASAP7_75t_L).
   terminate called after throwing an instance of 'std::runtime_error'

Timed on global routes, the resizer routes each new buffer where it drops
it, before legalization, and a buffer dropped on an SRAM input pin has no pin
access. Hold is now repaired on the placement estimate inside one incremental
routing step, so that the buffers are legalized before they are routed.
Hold on global routes had come out 8.5 ps below the placement estimate at FF
(12.9 ps against 4.4 ps), so that repair uses a 25 ps margin.

Setup repair on global routes took 8 minutes for 518 moves, so it stops at
the worst fifth of the failing endpoints (``-repair_tns 20``).

Result
======

The stage was run with the committed script in a scratch folder, while a
second copy of the flow (started by the top's make through a rule that has
since been removed) held the stage's own files, and its database was then
taken as the stage's output. The following table gives the figures on the
global routes.

=======================  ==================  ==================
Figure                   Before repair       After repair
=======================  ==================  ==================
Setup WNS, SS            -29.9 ps            -5.0 ps
Setup TNS, SS            -3,000.8 ps         -68.6 ps
Hold WNS, SS             +8.4 ps             +30.6 ps
Hold WNS, FF             +4.4 ps             +15.1 ps
Cells                    29,667              33,971
Cell area                4,092.8 um2         4,420.4 um2
Clock sinks              219.5 to 252.4 ps   226.0 to 254.9 ps
=======================  ==================  ==================

The repair added 4,253 hold buffers (2% of the area) on top of the 2,928 of
the CTS stage. The clock window moved 8 ps later on global routes than on the
placement estimate. It was not balanced again at this stage.
