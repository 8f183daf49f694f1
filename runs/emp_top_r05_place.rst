######################################################
emp_top r05: placed top
######################################################

The top was rebuilt from its netlist to detailed placement with four
threads, from empty stamps (``make top-synth top-place top-timing``), on the
slice views of 15:37. Clocks are ideal, the register files' arcs carry the
10% derate of their typical-only view, cells and nets 5%, and setup has
25 ps of uncertainty on ``clk``. The slice is timed by its abstract, which
was written from its placed database before its clock tree. Every slack
that rests on either view is an estimate.

Placement guides
================

Runs r03 and r04 placed the top on the same floorplan (run r02) without
guides and with a guide for core control alone. Read from the paths, the
unit positions and the picture, they showed two faults:

* Core control settled beside slice 0 (its cells centred at x = 118 um),
  drawn there by the management block, so the write bus ran about 700 um
  to slice 3, and port 0's reorder read had the least slack of any port
  (+47.9 ps, from the head tag through the done bits to the register
  files' read enable).
* The lane middle registers sat close to the slices. The lane from port 3
  to slice 0 ran 454 um to its middle register and 141 um after it, and
  the lane from port 0 to slice 3 473 um and 134 um.

``flow/emp_top/global_place.tcl`` now holds core control in a 100 um by
30 um box at the centre of the band, and each lane's middle registers in a
10 um wide column at the midpoint between the port's pins and the slice's
pins for that port, in the lowest 24 um of the band. The boxes are placement
regions that apply to global placement alone. Kept through legalization, a
region left 69 repair buffers unplaceable (DPL-0036), and
``check_placement`` stopped on it with a vector range check.

The main figures of the three runs are listed below. The scratch global
route is not a flow stage. It was run on each placed database with a layer
adjustment of 0.3 and then discarded.

==============================================  ============  ============  ============
Figure                                          r03           r04           r05
==============================================  ============  ============  ============
Guides                                          none          core control  lanes, core
Core control centre (x, um)                     118           367           385
Lane p3 to s0, to middle and after (um)         (not read)    454 / 141     312 / 280
Lane p0 to s3, to middle and after (um)         (not read)    473 / 134     338 / 277
Worst functional setup, placement RC            +47.9 ps      +101.1 ps     +61.0 ps
Worst lane, scratch global route                (not read)    +11.2 ps      +46.2 ps
Worst path, scratch global route                -81.8 ps      -129.4 ps     -86.8 ps
Scratch global route overflow                   0             (not read)    0
Global route wirelength                         784 mm        (not read)    880 mm
==============================================  ============  ============  ============

In r03 and r04 the worst paths of the scratch route were the functional
mode's scan paths, which ran from the east edge to the slices' chain pins
and from the chain ends to the east edge. The scan ports carry nothing in
that mode, so their paths are now cut there and timed in the shift mode
alone. The worst path of r05 is the slice reset (see below). The worst
functional path of r05 with the flow's placement parasitics is the same
reset, 61 ps, where r04's was the input buffer of port 1 at 101 ps.

Floorplan
=========

.. image:: emp_top_place.png

The picture is made by ``make top-picture`` from the placed database. The
four port front ends stand over their slices around their register files,
with the input and output buffers under the stage pins. Core control and
the management block lie at the centre of the band, with the reset
pipeline under the clock pin. The lane middle registers form the columns
just above the slices, and the repeaters of the lanes and the write bus
fill the band between them.

The management block follows core control to the centre (x = 354 um), about
350 um from its pins on the west edge. There the 78 control-port wires run
that distance at 250 MHz with 2.0 ns each way, where at the west end the 224
staging bits would run it to core control. The block was left where the
placer put it, against the plan's "management block at the west end".

Timing
======

Each mode was timed in a session of its own from its sign-off SDC
(``make top-timing``). The results are listed below.

=====  ======  ==========  ==========  ==========  ==========
Mode   Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
=====  ======  ==========  ==========  ==========  ==========
func   slow    +61.0 ps    0           +25.5 ps    0
func   fast    +290.7 ps   0           -13.7 ps    -1322.7 ps
shift  slow    +621.6 ps   0           +25.5 ps    0
shift  fast    +725.2 ps   0           -13.7 ps    -1322.7 ps
=====  ======  ==========  ==========  ==========  ==========

Setup is met at SS in both modes, 61 ps inside the 833 ps period. Hold at FF
is not repaired before the clock tree, so the fast corner's hold misses
stand. The paths within 130 ps of the limit are:

.. code-block:: text

   u_reset.slice_reset_stage2 -> u_slice3/rst_n          one flop to four slices          +61.0 ps
   u_port2.u_input.read_pointer -> u_port2.u_input.full  launch decision, buffer state   +112.5 ps
   u_port3.u_input.read_pointer -> u_port3.u_reorder.tag_available                     +116.6 ps
   u_port0.u_input.read_pointer -> u_port0.u_reorder.used[4]                            +124.9 ps

The scratch global route (overflow 0, 13.3% of the resources used, M7
carrying 0.15% of the demand) gives every path less slack, because the
placement estimate of the flow sets one wire RC for every layer while the
router puts the long nets on M2 to M6. There the slice reset misses by
86.8 ps: its last buffer drives 73 fF to the rst_n pins of slices 2 and 3,
with a 1,097 ps slew at slice 3, and the slice's view asks for rst_n 269 ps
before its clock. A reset flop for each slice has been asked for in the RTL.
The longest lanes keep +46.2 ps (``u_lane_p3_s0.req_valid_out`` to slice 0)
and +95.1 ps (port 0 to slice 3), and core control's write bus reaches
slice 3 with more than +100 ps.

The early sign-off run on the placed database (``signoff run
signoff/emp_top.toml --early build/emp_top/detail_place.odb``, 69 s) ends
SIGNOFF PARTIAL with lock, placement (taps of all 23,608 placed cells),
exceptions, constrained and sdc passed. With the chains stitched, it also
judged the scan inputs and whether every exception matches a path.

Not run: clock tree, hold repair, routing, IR drop, and the project's
floorplan check, which has no targets for the top yet. The crossings listed
in the sign-off configuration are judged only on a final netlist and have
not been checked.

Runtime
=======

The stage times with four threads are listed below.

==================================  =======
Stage                               Time
==================================  =======
Synthesis                           22 s
Floorplan                           6 s
Power grid                          9 s
Scan flop swap                      7 s
Global placement and chains         210 s
Detailed placement and repair       256 s
Timing report, both modes           26 s
Early sign-off on the netlist       40 s
Cell count by unit (second run)     34 s
Scratch global route                99 s
==================================  =======

The flow from the RTL to the placed top took 8.5 minutes.
