######################################################
emp_slice r01: lowest rail of each SRAM channel floats
######################################################

The first slice floorplan had its core equal to the die, with the SRAM row on
the die's south edge at y = 0. The power grid stage placed the rails and
straps without an error, but warned about the vias of the lowest rail:

.. code-block:: text

   [WARNING PDN-0195] Removing 360 via(s) between M1 and M2 at (27.1080 um, 0.0010 um) for VSS
   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (27.3000 um, 0.0010 um) for VSS

``check_power_grid -net VSS`` on the grid database then failed:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (20.628um, -0.009um) - (33.588um, 0.009um), layer: M2.
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_2_Left_316/VSS at location (20.682um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

Diagnosis
=========

The VSS rail of the first row is centred on the die edge, so half of it lies
outside the die. pdngen drops every via that would stick out, and inside an
SRAM channel that rail has no other via, since the channel is only 13 um wide
between the keep-outs. Each channel's first row, with its end caps and any cell
placed there, was therefore cut off from VSS. The rails of the west and east
ends were joined through the rows above and showed no fault.

Fix
===

The core starts 2.16 um (eight rows) above the die edge, and the SRAMs stand
on the core's south edge. Eight rows is the smallest offset that keeps the SRAM
pins, which lie on a 0.288 um pitch from 0.06 um, on the 0.048 um M4 tracks.
The outline grows by 2.16 um in height and the core area is unchanged.

The following table compares the two grids.

=========================  ======================  =======================
Figure                     Core on the die edge    Core 2.16 um above it
=========================  ======================  =======================
PDN-0195 warnings          20                      0
check_power_grid VDD       connected               connected
check_power_grid VSS       PSM-0069, 12 shapes     connected
Die                        200.016 x 143.640 um    200.016 x 145.800 um
=========================  ======================  =======================

The same ``check_power_grid`` now runs in ``make slice-ci`` on every placed
database, so a floating rail fails the landing. IR drop was not analysed.
