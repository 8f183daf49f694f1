######################################################
emp_slice r08: placed slice
######################################################

The slice was rebuilt from its netlist to detailed placement with
``FLOW_THREADS=6``, from empty stamps. Clocks are ideal, the SRAM arcs carry
the 10% derate of their typical-only view, cells and nets 5%, and setup has
25 ps of uncertainty. Every slack that rests on the SRAM model is an estimate.

Floorplan
=========

The outline is 200.016 um x 145.800 um. The core starts 2.16 um above the
south edge (run r01) and is 143.64 um high, so that the SRAMs and the placed
cells fill 52.01% of it. The eight SRAMs stand on the core's south edge as
four bank tiles, each lo macro mirrored (MY) and each hi macro upright (R0),
with a 15.16 um channel between them. The 667 signal pins lie on the north
edge on M5 at a 0.288 um pitch, lanes 0 and 1 to the west, the bucket write,
clock, reset and test pins in the middle and lanes 2 and 3 to the east.

.. image:: emp_slice_place.png

The picture is made by ``make slice-picture`` from the placed database.
The lane buffers form four blocks under their lanes' pins, the bucket write
register lies between lanes 1 and 2, and each bank's read, ECC and compare
logic fills its channel from the SRAM pins upward.

Timing
======

Each mode was timed in a session of its own from its sign-off SDC
(``make slice-timing``). The results are listed below.

=====  ======  ==========  ==========  ==========  ==========
Mode   Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
=====  ======  ==========  ==========  ==========  ==========
func   slow    +6.2 ps     0           +12.0 ps    0
func   fast    +138.8 ps   0           +10.2 ps    0
shift  slow    +7690.6 ps  0           +12.0 ps    0
shift  fast    +7809.4 ps  0           +10.2 ps    0
=====  ======  ==========  ==========  ==========  ==========

Global placement ended at -68.3 ps on 111 endpoints, the worst on the
compare path below, and ``repair_timing`` after legalization closed them with
two buffers. In run r03 the same path started at an ``entry_request_key``
SDFHx1 that drove 22 fF at a 286 ps slew. Two path families remain within
10 ps:

.. code-block:: text

   lane1_req_valid (in)          500 ps input delay, push and write-pointer decode,
   -> u_lane1.body[3][16]/D      BUFx24 to the 55 load multiplexers of one entry    +6.2 ps
   u_bank2.entry_request_key[26] key compare, lowest way, action select, and the
   -> u_result.rsp_action[1]/D   lane multiplexer after a wire to the result band  +7.8 ps

Both are single planned pipeline stages (the lane buffer's write port at edge
3 and the compare at edge 7), and no RTL change is asked for at this point.
The clock tree, hold repair and routing have not been run.

A scratch global route of the placed database on M2 to M6 (stock layer
adjustment of 0.25, not saved) routed 23,370 nets with no overflow and 15.3%
of the resources used.

Runtime
=======

The stage times with six threads are listed below.

==================================  =======
Stage                               Time
==================================  =======
Synthesis                           50 s
Floorplan                           7 s
Power grid                          6 s
Scan flop swap                      6 s
Global placement and chains         86 s
Landing checks (both modes)         58 s
Detailed placement and repair       26 s
Timing views, three corners         25 s
Timing report, both modes           21 s
==================================  =======

The landing path (``make slice-ci``) took 3.6 minutes. Global placement took
up to 2.5 minutes in earlier runs on a busier machine.
