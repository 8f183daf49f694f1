######################################################
emp_top r09: no access to the slice pins
######################################################

The first global routing of the CTS database stopped in the router's pin
access, on the first pin of every slice instance:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/clk (emp_slice).
   [ERROR DRT-0073] No access point for u_slice1/clk (emp_slice).
   [ERROR DRT-0073] No access point for u_slice2/clk (emp_slice).
   [ERROR DRT-0073] No access point for u_slice3/clk (emp_slice).

The slice abstract of 17:31 (``write_abstract_lef -bloat_occupied_layers``
on the routed slice) obstructs M1 to M6 from y = 2.011 um to 145.823 um,
that is over all 667 pins (M5, 145.704 um to 145.800 um) and 23 nm past the
slice's north edge. With the clock pin's net made special, the same error
moved to the next pin, ``lane0_credit``, so no slice pin had an access
point. The clock pin was only the first one tried.

Trials
======

Each trial ran ``pin_access`` on a copy of the database, and none was kept.

======================================================  ==================================
Trial                                                   Result
======================================================  ==================================
Clock nets as signal nets, fresh nets, one thread        DRT-0073
Vias in pins on M4 to M6, one access point a pin         DRT-0073
Master obstructions cut back by odb in the session       DRT-0073 (the cut did not hold)
Abstract copy with no obstruction above 145.650 um       passed
Same, with top blockages around the pin band             passed, 4,288 macro pins in 1 min
``detailed_route -no_pin_access``                        DRT-0218 on every net
======================================================  ==================================

Fix
===

The floorplan now reads a copy of the slice abstract, written into the
build folder, whose obstructions stop 54 nm below the pins
(``flow/emp_top/floorplan.tcl``). The band that the copy opens holds the
slice's own wires at its edge (M6 at y = 145.680 um and 145.744 um), so the
top blocks it again on M1 to M4 and M6, and on M5 below the pins. The top's
wires can then reach only the pins there. The copy is the abstract that
the GDS and the sign-off configuration name. The slice abstract itself
should leave the pin band free, and that change has been asked for.

Because of the time left, the CTS database of run r08 was not rebuilt from
the floorplan. It was written to DEF and read back on the abstract copy,
with the new blockages (a one-off conversion). A rebuild with ``make``
starts from the floorplan and gives the same floorplan and blockages.
