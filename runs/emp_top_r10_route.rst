######################################################
emp_top r10: global and detailed routing
######################################################

The CTS database of run r08, on the abstract copy of run r09, was routed
globally on M2 to M7 (clocks on M4 to M7) with a quarter of each layer held
back, repaired on the global routes, and then routed in detail with six
threads.

Global routing
==============

Routing was easy, with no overflow and 12.4% of the resources in use. M7,
the only layer over the slices, carries 0.09% of the demand.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2127379        432048           20.31%             0 /  0 /  0
   M4             2074211        401888           19.38%             0 /  0 /  0
   M6             1370398        288191           21.03%             0 /  0 /  0
   M7             1385037          1264            0.09%             0 /  0 /  0
   Total         11702504       1449745           12.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 887732 um

The first two runs of the stage stopped at the end of setup repair:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR RSZ-0025] max utilization reached.

The limit was 70% and then 90%. The resizer counts the slices against the
rows of the band above them, so any limit stops it, and the repairs of this
stage now run without one.

=============================  ==============  ==============
Figure                         Before repair   After repair
=============================  ==============  ==============
Setup WNS, SS                  -41.8 ps        -21.1 ps
Setup TNS, SS                  -532.8 ps       -211.8 ps
Hold WNS, SS                   +5.0 ps         +9.1 ps
Hold WNS, FF                   -6.7 ps         -7.8 ps
Cells                          40,911          43,050
Cell area                      4,522.4 um2     4,715.3 um2
=============================  ==============  ==============

Setup repair on the global routes reached +0.5 ps on the worst fifth of the
failing endpoints (``-repair_tns 20``). The 1,870 hold buffers that followed
were placed on the placement estimate, and on the global routes they cost
setup again. The worst setup paths before repair were the stage inputs of
port 2 (``stage2_req_valid`` through an 80-load buffer to the input buffer's
entries) and the write bus to slice 3.

The clock on the global routes is listed below (nominal, SS, from the port).

==============================  ==========  ==========  ==========
Sinks                           Min (ps)    Max (ps)    Mean (ps)
==============================  ==========  ==========  ==========
Core flops                      481.4       557.9       510.3
Register file clock pins        490.7       561.9       519.2
Slice clock pins                253.5       290.3       270.7
Slice registers (pin + 221.6)   475.1       511.9
Management flops                267.4       409.7       380.4
==============================  ==========  ==========  ==========

Every sink stays under the 600 ps insertion limit, and the skew across
both levels is 86.8 ps. The four trunk ends, equal on the placement
estimate, spread by 36.8 ps on their routes.

Detailed routing
================

Detailed routing (``flow/emp_top/detail_route.tcl``, six threads) was
stopped at the day's deadline, in its second iteration, so no routed
database was written. Its first iteration took 19.6 minutes and left 8,841
violations, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       10    213      0    314      0    241      0    150      0     33      0      1
   Short                0    851     29    168      1    283     27    104     21    190     15      4
   eolKeepOut           0   1971      0    244      0    316      0    168      0     36      0     12

The second iteration was down to 119 violations at 60% of its work. The
ECO round, fill, final database, GDS and the sign-off run were not reached.
The floorplan check passes on the global-route database (12 passed, and the
two routed-layer checks not judged, since it holds no detailed routing).
