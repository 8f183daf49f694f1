######################################################
emp_slice r12: fixes of r11, pin band and the ECO stage
######################################################

The flow was run again from detailed placement with the fixes of run r11
(port buffers, SRAM clock taps on free-running leaves, the register-file
model for the bench). Four more problems were met on the way and fixed. All
figures come from the RTL of commit 92a86ea.

Balancing that did not hold
===========================

The first balancing sized the anchors and delay buffers until every branch
was within 6 ps of its target and then legalized once. Legalization moved
the inserted delay buffers up to 13 um, and the branches spread again from
222 ps to 252 ps. Each balancing pass now ends with ``detailed_placement``,
and the next pass starts from the legal places. Delay buffers are no longer
followed by a jump of the anchor to its largest size, and the buffer right
under a gate joins the gate as a knob, so that a branch can reach a target
between two lengths of its chain. On the placement estimate the sinks then
lay between 217.7 ps and 255.3 ps (flops) for a target of 238 ps.

Hold buffers that broke setup
=============================

Repaired after setup on global routes, the 4,072 hold buffers (placed on
the placement estimate) took setup from -9.8 ps to -40.8 ps on global
routes. Hold is now repaired first and setup last, on global routes, which
ended at -8.0 ps (SS) and +11.0 ps hold (FF).

Pin band
========

The top's router found no access to the slice's clock pin through the
first abstract, whose obstructions covered the pins and passed the outline
by 23 nm. Before global routing the flow now blocks a band of 0.5 um under
the north edge on M6, and on every M5 track there that holds no pin or
supply strap, and the abstract cuts its obstructions back to the outline and
to the band. The first version blocked each gap between pins with one wide
obstruction, which the router held to the wide-metal spacing of 72 nm:

.. code-block:: text

   Viol/Layer          M3     M4     M5
   Metal Spacing        2      0   1280

Each free track now gets an obstruction one wire wide (3,320 in all), and the
router converged to no violation in seven iterations.

ECO stage
=========

``flow/emp_slice/eco.tcl`` runs on the routed database, timed on an
extraction of its own (``extract.tcl``, in a separate session, because
extraction drops the router's patch wires: the first version extracted in
the ECO session and broke 1,020 nets, then crashed). It adds one buffer
after the clock port, sized to centre the routed sinks on 230 ps from the
pin, repairs hold to 12 ps at every corner, legalizes only the new cells (a
site clear on each side: an abutted hold buffer left a flop's SE pin without
access, DRT-1231) and routes the changed nets again.

The size of the root buffer was judged three ways before it held:

================================================  ===============  ===============
Method                                            Chosen           Routed sinks
================================================  ===============  ===============
Output net without parasitics, mean on target     BUFx5            221.0 to 262.6
Placement estimate of the shift                   BUFx10           (estimated 216.9 to 258.1)
Port net's wire capacitance, centre at 227 ps     BUFx12f          211.9 to 253.0
================================================  ===============  ===============

With the port net's extracted wire capacitance on the new net, each size
came out 2.6 ps to 4.8 ps short of its routed shift, hence the target of
227 ps.

Result
======

The routed and extracted database gave the figures below (``make
slice-final``), and the full sign-off was run on it with ``--record``.

=============================  ==========================
Figure                         Value
=============================  ==========================
Flop clock pins, from the pin  211.9 ps to 253.0 ps
SRAM clock pins                245.1 ps to 251.4 ps
Setup WNS, SS                  +3.5 ps (sign-off +2.1 ps)
Hold WNS, FF                   +13.8 ps (sign-off +13.8 ps)
Router violations              0
Cells, with taps               34,361
=============================  ==========================

Sign-off passed timing, clocks, electrical (port buffers), equivalence, the
RTL comparison, bench, gate simulation, coverage, mutants, power, DRC, LVS
and routing. It failed on two items. The design check wants
``fakeregfile_32x46`` in the macros of ``designs/emp_slice.json`` (a change
outside the slice flow, requested), and VSS dropped 2.55% against the
slice's share of 0.5%:

.. code-block:: text

   fail drop/VSS: 2.5494 % (at most 0.5), 17.8 mV at output4854 (194.859, 145.8)

Every point above 0.5% lies in the top row (693 pins, median 11.8 mV), and
none elsewhere exceeds 0.7 mV. That row's upper VSS rail lies on the die's
north edge, where pdngen drops every via because half of the via lies
outside, so the rail was fed from its ends. The new port buffers sit in that
row. The floorplan now removes the top row, so that the uppermost rail lies
0.27 um inside the die (run r13).
