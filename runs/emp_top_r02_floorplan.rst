######################################################
emp_top r02: floorplan and power grid
######################################################

The top was first taken through placement before the slice had views, on a
stub abstract kept in ``build/emp_top/stub`` (the slice floorplan's outline
and pin order, and Liberty at the slice's port budgets of 500 ps). The
floorplan and grid below are those of every later run. The slice views of
15:00 replaced the stub from run r03 on, with the same outline.

Outline
=======

The floorplan script takes the slice's outline from its abstract and
derives the rest, as listed below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Slice outline (abstract)        200.016 um x 145.800 um
Channels between slices         8.10 um (150 sites), no rows
Die                             824.364 um x 235.440 um, 3.501:1
Core                            the die less 2.16 um (8 rows) at the north
Band above the slices           146.88 um to 233.28 um, 86.4 um high
Register files                  base at 185.76 um, 10.80 um gap west of each
Stage pins                      M5, 0.576 um pitch, 136 a port over slice N
Control and clock pins          M4 on the west edge, test pins on the east
==============================  ==============================================

The slices stand unmirrored on the south edge at 208.116 um steps, flush
with the west and east edges. Each port's five register files stand in a
row over its slice (result files 0 and 1, the handle file, result files 2
and 3), all upright with their pins to the west. ``clk`` and ``rst_n`` lie
at the centre of the north edge, which is the middle of the channel between
slices 1 and 2.

Rows in the channels
====================

The first grid check failed on the VSS rails of the channel rows, which lay
on the south die edge:

.. code-block:: text

   [WARNING PDN-0195] Removing 165 via(s) between M1 and M2 at (204.0660 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (201.096um, -0.009um) - (207.036um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

Cells have no use in the channels, so every row below the band is now
removed before the taps are placed. The channels then carry only the grid's
straps, and no cell can be placed there. The taps fell from 3,904 end caps
to 640.

Power grid
==========

The grid is listed below. The M9 straps are the top's supply pins (pdngen
also made pins of every rail and strap at the die edges, and these are
rebuilt from M9 alone).

=======  ===========  ==========  ===================================
Layer    Width (um)   Pitch (um)  Use
=======  ===========  ==========  ===================================
M1, M2   0.018        0.54        rails of the band's rows
M5       0.12         10.8        band
M6       0.288        10.8        band
M7       0.544        25.0        band, 12.5 over each slice
M8       1.6          25.0        whole die
M9       1.6          50.0        whole die, supply pins
=======  ===========  ==========  ===================================

Over a slice only M7 to M9 are drawn, and the M7 straps land on the slice's
M6 supply pins. The cut pitches of V6 and V7 (0.078 um) and V8 (0.114 um)
are given to pdngen. Both nets pass ``check_power_grid`` at the grid stage
on the fixed cells and again on every placed cell after legalization. The
IR drop has not been analysed.

Tie cells
=========

The register files' write masks are tied high in the wrapper, so one tie
cell drove 920 pins across the die. ``repair_tie_fanout`` now gives every
pin a tie cell of its own beside it (926 cells). After the chains are
stitched, the tie cell that held the top's scan outputs low drives nothing
and is removed.

Stub results
============

On the stub the placed top met every functional path (global placement
-218.9 ps, detailed placement -193.7 ps), and every failing path ran between
a scan port and a slice's scan pin. The stub gave the slice a clock-to-output
of 333 ps on every output, and the scan ports on the east edge are up to
800 um from the slices' chain pins. In the functional mode the scan ports
carry nothing, so their paths are now cut there and timed in the shift mode
(run r05).
