##########################################
Iqaluit-EMP Specification
##########################################

The exact-match lookup pool is shared by four consecutive match-action
stages of a switch pipeline. It takes one 76-bit lookup a cycle from each
stage at 1.2 GHz, finds the key in a four-way bucket of SRAM, and returns a
56-bit result to the same stage in request order. It is built on ASAP7 as a
top level (``emp_top``) that holds four instances of one hardened slice
(``emp_slice``). The ports, registers and ordering rules are specified in
the interface document of this folder.


=============
1. Function
=============

Data flows from north to south and back. Each of the four stage ports on
the north edge has a front end in the top. The front end buffers the
request, maps its bucket address onto the port's bank group with the
polynomial XOR interleave of "Distributing Memory Bank Accesses in
Many-Core Architectures: Hardware approaches", section "Interleaving Scheme
(PRIM)", takes the next of 32 reorder tags, writes the packet handle into a
handle register file, and launches the request on the lane to its slice.
The 16 request lanes and 16 result lanes form a 4x4 crossbar of
point-to-point links with a register at the middle of each lane.

Each slice holds four banks of 256 buckets. A bank is two 256x128 macros
side by side. Per bank, a round-robin arbiter grants one of the four lane
heads a cycle, or a pending bucket write. The read data of the four ways is
corrected by a (64,56) SEC-DED decoder, the valid ways are compared with the
key, and the lowest matching way is returned on the result lane of the
requesting port.

Back in the top, each result is written into the port's result register
file for its slice at its tag. The reorder logic reads the head tag when its
result is done and loads a three-entry output buffer, whose first entry
drives the stage's result port. A management block on ``mgmt_clk`` holds
the staging registers of a bucket write and passes commits and port
configuration to the core through a four-phase handshake.

The design levels and their sizes are given below. The estimate is the
plan's, made before synthesis, and section 9.6 gives both levels by unit.

=======  =============  ============================  ==================  ============================================
Level    Module         Instances                     Estimate (cells)    Measured (cells)
=======  =============  ============================  ==================  ============================================
Top      ``emp_top``    1                             19,000 own logic    17,602 synthesized (run emp_top r01),
                                                                          22,346 placed (run emp_top r05)
Slice    ``emp_slice``  ``u_slice0`` to ``u_slice3``  26,000 each         20,761 synthesized (run emp_slice r01),
                                                                          21,840 placed (run emp_slice r08)
=======  =============  ============================  ==================  ============================================

The planned size of the top's own logic is corrected to about 27,000
cells, which it is expected to reach once the clock tree, its build-out
buffers and the register files' hold buffers are in (run emp_top r01). The
planned size of the slice stays at 26,000. Placed counts leave out tie, tap
and end-cap cells.


=============================
2. Pipeline and Latency
=============================

The register stages of a lookup from port 0 to slice 3 without contention
are listed below. Edge 0 is the edge at which the stage's request is
accepted. Every lane has the same depth wherever its ends lie, so the
figures hold for every port and slice.

====  ========================================================  =====
Edge  Register                                                  Level
====  ========================================================  =====
0     Input buffer (two entries)                                top
1     Lane launch (map, tag, credit, handle write)              top
2     Lane middle register                                      top
3     Slice lane input, write port of the lane buffer           slice
4     Grant, macro address captured, pop, credit register set   slice
5     Raw read data                                             slice
6     Corrected entries                                         slice
7     Result (compare, way select)                              slice
8     Result lane middle register                               top
9     Result receive register                                   top
10    Result register file write and done bit                   top
11    Reorder read of the head tag                              top
12    Output buffer entry 0 (``stageN_rsp_valid``)              top
====  ========================================================  =====

The latency is 12 cycles against the specification's limit of 13. The
spare cycle is held for the lanes or the bank.

A credit is taken at launch (edge 1). The request pops at edge 4, the
credit passes the middle register at edge 5 and the receive register at
edge 6, and the front end may use it for a launch at edge 7. The credit
loop is therefore 6 cycles. Result lanes carry no flow control, because
every result already owns its slot in the reorder buffer.

A tag retires at its reorder read. A reorder read is issued only when the
head tag is done and the registered count of held results plus reads in
flight is below three, so the register file's read address and enable never
depend on ``stageN_rsp_ready``. That input drives only the output buffer's
load select and count through one gate level.


=============
3. Memories
=============

The design holds 52 macros, all behind wrappers (``emp_sram_256x128``,
``emp_rf_32x46``), as listed below.

=======================  ===============  =====  =======  =============================================
Macro                    Size (um)        Level  Count    Use
=======================  ===============  =====  =======  =============================================
``fakeram_256x128``      16.72 x 84.0     slice  8 x 4    Two per bank, bucket bits 127:0 and 255:128
``fakeregfile_32x46``    6.08 x 16.8      top    5 x 4    Per port, four result files and one handle file
=======================  ===============  =====  =======  =============================================

Both macros have only a typical Liberty view, so their timing arcs carry a
10% derate and every figure that rests on them is an estimate. The read
clock-to-output is 218 ps, and setup and hold are 50 ps. The register file
has separate read and write clocks (``rclk``, ``wclk``), both on ``clk``, so
the design has 32 + 2 x 20 = 72 macro clock pins. The kit's models do not
compile and ignore the write mask, so the project uses its own behavioural
models of both macros, written from their LEF and Liberty, and the wrapper
ties ``wmask_in`` to all ones. Both macros drive X on their outputs in a
cycle after a read with the enable low, so no register takes macro data
except in the cycle after an enabled read.

The handle file of a port stores, beside the 24-bit handle, the slice to
which the tag was sent. The reorder read takes all five files of the port
at the head tag and selects the result file by that field.


=====================
4. Clocks and Resets
=====================

The core clock enters at the centre of the north edge. A balanced top-level
trunk feeds the four slice clock pins and the top's own leaves, and each
slice has its own tree. Every flop and every one of the 72 macro clock pins
at both levels lies in one window at SS. The insertion limit is 600 ps at
the late derate, so with 5% OCV the window ends at 571 ps nominal, and the
skew limit of 100 ps gives its width with the derate on both sides. The
slice's tree adds 247.4 ps from its pin at SS (its Liberty
view, run emp_slice r19). The top's trunk runs in
BUFx12f_ASAP7_75t_L buffers 14 um above the slices' north edges and forks
only at buffer inputs. The root buffer beside the clock port drives a
centre buffer for each side, each side's repeater drives an end buffer for
each slice pin, and an upright stub runs down to the pin. No trunk stage
therefore drives two 105 um runs. With one centre buffer for both sides
(run emp_top r17), that buffer drove 50.5 fF, its stage took 78 ps at SS
and the slice pins came at 293 ps to 310 ps. The top routes its clock nets
on M5 to M7, so that every horizontal run of the trunk takes M6, and the
global-route stage times with the tree's parasitics. The top's own
registers and its 40 register-file clock pins hang on a separate tree,
whose root is delayed by a chain of BUFx4_ASAP7_75t_L links beside the
clock port. The global-route stage aims that tree at the slice registers
plus 50 ps, the difference between global routes and extraction, and at
most 550 ps. Each ECO round then works on the extraction. Every slice pin
gets whole links (about 24.6 ps each) below its buffer until it lies within
half a link of the latest pin without links, and links that are no longer
needed are taken off. The core chain then gains or loses links until the
core's mean lies within half a link of the slice registers. In the release
run of commit 6604589 (run emp_top r22) the final extraction put the four slice pins at
243.0 ps to 260.9 ps, the slice registers at 490.5 ps to 508.3 ps (pin plus the view), the top's flops at
459.3 ps to 544.7 ps (mean 494.6 ps) and the register files at 469.9 ps to 503.7 ps, nominal at SS from the
clock port. The window is therefore 459 ps to 545 ps nominal (section 9.7). In the release run of
commit 3efefd5 (run emp_top r25) one gated lane branch ended at 571.2 ps, outside the window
(section 9.7). The first two ECO rounds now take leaf delay links off gated branches that end late on
the extraction; in development run emp_top r26 the top's flops ended at 474.9 ps to 542.4 ps
(section 9.7).
Macro clock pins hang on the register tree, so that they are balanced with
the flops that feed them.
The management clock has its own tree from the west edge, which also stays
inside the 600 ps insertion limit.

Each reset is captured asynchronously, so that a pulse of any length is
kept, and reaches the logic of its domain through two ordinary flops, so
that it asserts and releases on a clock edge (``emp_reset_sync``). The
clock of a domain must run while its reset is asserted. Every other flop
has a synchronous reset taken from the last of those two flops, because the
ASAP7 scan flops have no asynchronous reset. In the core the synchronized
reset holds the top's logic for 16 further cycles, and feeds the slices
through a two-flop pipeline after an 8-cycle stretch. Every slice therefore
enters and leaves its own reset while the top is still held, and no old
result or credit can reach a restarted top. What a reset of each
domain alone does is specified in the interface document, section 7.

While the control port is in use, ``clk`` must run at least three times as
fast as ``mgmt_clk`` (750 MHz against 250 MHz), and at 1.2 GHz it runs 4.8
times as fast. The control handshake then rests on the timing argument
below, which the crossing bounds of the functional constraints serve.

A core request can be withdrawn before its acknowledge, by a management
reset or by ``ctl_req`` falling, after the core has already taken it. The
core then raises its acknowledge late, and that acknowledge must neither
answer the next request nor be missed while it is still on its way. Let
the request fall at ``mgmt_clk`` edge W, with Tm the ``mgmt_clk`` period,
Tc the ``clk`` period and D the delay of each crossing path. The bounds
are listed below.

============================================  ================================
Quantity                                      Bound
============================================  ================================
Crossing delay D, each direction              833 ps, not above Tc
``clk`` period Tc                             at most Tm / 3
Falling request at the core's first flop      W + D
Last ``clk`` edge that can take the request   W + D + 2 Tc
Core acknowledge low for good                 W + D + 3 Tc
Falling acknowledge at the management flop    W + 2 D + 3 Tc, at most W + 5 Tm / 3
============================================  ================================

The core's request synchronizer has two flops. If the first ``clk`` edge
after the request's fall arrives samples it cleanly, that edge is at most
W + D + Tc, and the synchronized request is low from the next edge. If it
samples it metastable, that edge is at about W + D, and the synchronized
request is low two edges later. The core copies a command only at an edge
before which its synchronized request is high, so the last edge at which it
can take a withdrawn request is W + D + 2 Tc. At 250 MHz ``mgmt_clk`` that
is at most 3.5 ns after W (``clk`` at 750 MHz), before edge W+1, the first
that can take the host's next staging write; a core reset only holds the
copy back within that window. The acknowledge register clears at the next
edge, by W + D + 3 Tc, and cannot rise again, because the core raises it
only while its synchronized request is high. On the management side the
fall arrives by edge W+2. Edge W+2 can sample it metastable, edge W+3
samples it for certain, and ``core_ack_sync``, the second flop, is low for
good from edge W+4. Any earlier rise of the acknowledge has passed through
by then. The management logic therefore holds its request low until edge
W+4, and starts a core access only with ``core_ack_sync`` low.
A management reset loads the hold-off at every edge of the reset, so the
request stays low until the fourth edge after the logic leaves reset.


===========
5. Modes
===========

The two modes are listed below.

=========  ===================  ==================  ==========================================
Mode       ``clk``              ``mgmt_clk``        Settings
=========  ===================  ==================  ==========================================
func       1.2 GHz              250 MHz             ``scan_en`` = 0, ``test_mode`` = 0
shift      100 MHz              100 MHz             ``scan_en`` = 1, ``test_mode`` = 1
=========  ===================  ==================  ==========================================

Scan chains hold at most 500 flops, and each lies within one slice or within
the top, and within one clock domain. The slice has 12 chains of 405 flops
(run emp_slice r08). The top's first synthesis has 4,525 scan flops on
``clk`` and 301 on ``mgmt_clk`` (run emp_top r01), which would fill nine
core chains with 502 or 503 flops each. The top therefore has 10 core chains
(0 to 9) and one management chain (10), and the pool has 11 + 4 x 12 = 59
scan ports. Run emp_top r05 stitches ten core chains of 452 or 453 flops
and a management chain of 299. The chains are stitched by the flow after
placement. Clock gates (``emp_clock_gate``, with its test enable on
``test_mode``) gate the wide registers that load rarely, such as the write
command, the write bus and the staging registers.


==============
6. Floorplan
==============

6.1 Slice
=========

The slice outline is 200.016 um wide and 145.800 um high (run emp_slice
r08). The core starts 2.16 um above the south edge and is 143.64 um high.
The eight SRAMs stand on the core's south edge as four bank tiles of
48.6 um, banks 0 to 3 from west to east, with 2.808 um left at each end. In
each tile the lo macro is mirrored (MY) and the hi macro upright (R0), so
that the pins of both face a channel of 15.16 um between them. The channel
holds the bank's read registers, ECC decoders and compare. Neighbouring
tiles meet back to back, where no pins lie. Every SRAM has a keep-out of
1.08 um. The lane buffers, arbiters and result registers form a band above
the macros, under the north edge.

The 667 signal pins lie on the north edge on M5 at a 0.288 um pitch. Lanes
0 and 1 lie to the west, the bucket write, clock, reset and test pins in the
middle, and lanes 2 and 3 to the east. The power grid reaches M6, and
signals are routed on M2 to M6. The utilization at detailed placement is
52.01% (run emp_slice r08). The pin order is given in the integration notes,
section 4.

6.2 Top
=======

The top outline is 824.256 um wide and 235.440 um high, 3.501:1 (run
emp_top r07). The four slices stand unmirrored in a row on the south edge
at 208.080 um steps, slice 0 at the west, flush with the west and east
edges, so that every slice pin lies on the M5 tracks. The plain channels of
8.064 um between them hold no rows. Each port's
front end and its five register files lie above that port's slice, under
its pins. The files stand upright in one row with their pins to the west,
in the order result files 0 and 1, handle file, result files 2 and 3.

The stage groups lie on the north edge on M5 at a 0.576 um pitch, 136 pins
each, in stage order from west to east, port N centred over slice N.
``clk`` and ``rst_n`` lie at the centre of the north edge, over the channel
between slices 1 and 2. The control port, ``mgmt_clk`` and ``mgmt_rst_n``
lie on the west edge and the test ports on the east edge, both on M4. The
core stops 2.16 um below the north edge, so that no supply strap reaches the
stage pins. The core side of the control port (``u_core_ctl``) lies at the
centre beside the clock root, so that the write bus reaches every slice
from the middle. The management block lies beside it (run emp_top r05),
not at the west end as first planned, so the 78 control-port wires run
about 350 um from the west edge with 2.0 ns each way, and the 224 staging
bits stay short. Lane middle registers are placed at the midpoints of their
lanes. The longest lane, port 0 to slice 3, is about 800 um in two cycles.

The routing layers of both levels are given below.

==========  ======================  ===========================================
Layer       Slice                   Top
==========  ======================  ===========================================
M1 to M6    Signals and grid        Signals and grid outside the slices
M7          None                    Signals and grid, over the slices too
M8, M9      None                    Power grid, M9 straps as supply pins
==========  ======================  ===========================================

The slice's supply pins are its M6 straps, and the top's M7 straps land on
them under its M8 and M9 grid (run emp_top r02).

Outside the slices the top's grid has the slice's pitch of 5.4 um on M5
and M6, 12.5 um on M7 and M8, and M9 straps 50 um apart under each rail's
bumps, with an M5 grid of 1.35 um over each register file. The band above
the slices draws about 2 W/mm2, eight times the slice's logic: with M5 and
M6 at 10.8 um and M7 and M8 at 25 um, run emp_top r13 dropped 16.8% at
worst on VSS at sign-off, at the register files, and OpenROAD's analysis of
the same placement gave 96 mV at worst against 27 mV on the present grid
(``flow/emp_top/pdn.tcl``).


==========
7. Power
==========

The power figures below rest on the typical-only macro views and are
estimates.

=======================================  ===================
Item                                     Power
=======================================  ===================
``fakeram_256x128``, each                3 mW
``fakeregfile_32x46``, each              0.5 mW
Slice, macros                            24 mW
Slice, logic                             10 mW to 20 mW
Top, own logic and register files        20 mW to 30 mW
Pool                                     about 160 mW to 210 mW
=======================================  ===================

The static IR-drop limit of 3% per rail is split into 0.5% inside the slice
and 2.5% in the top grid. The top grid is fed at the chip's bump pads. Each
rail is assumed to have a bump on a 50 um square pitch, with the two rails
offset by 25 um in both directions, and every pad is modelled as source
points on the M9 straps that pass under it.


===================
8. Timing Budgets
===================

Port delays are taken from the mean clock arrival at the port registers.
OCV is 5% on cells and nets. Setup uncertainty is 25 ps on ``clk`` and
120 ps on ``mgmt_clk``. Hold is checked at SS and FF with an uncertainty of
8 ps. SLVT cells stay under 25% of the cells, with LVT as the base library.

The top's port budgets are listed below, as minimum and maximum delay
outside the pool. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF.

=================================  =========  ================  ================  ================================
Interface                          Clock      Input             Output            Note
=================================  =========  ================  ================  ================================
Stage request and result           clk        0 to 330 ps       0 to 375 ps
``stageN_rsp_ready``               clk        0 to 330 ps                         One gate level, about 450 ps left
Control port                       mgmt_clk   0 to 2.0 ns       0 to 2.0 ns
=================================  =========  ================  ================  ================================

Every stage output comes straight from a register, and every stage input
goes straight to one, except ``stageN_rsp_ready``. The staging registers
cross to the core only while the synchronized request is high, so that path
is held to a maximum delay of one ``clk`` period, less than the
synchronizer's two cycles.

The slice's port budgets are one set for all four positions and for both
modes, with one entry for each port field, and are listed below as they
stand in ``signoff/emp_slice.toml`` (commit fefff10). The slice's SDCs set
the same figures. Every input, ``clk`` included, is driven by a
``BUFx2_ASAP7_75t_R``, and every output drives 5 fF.

===============================================  =====  ================  ================
Slice ports                                      Mode   Input             Output
===============================================  =====  ================  ================
``laneP_req_valid``                              both   5 to 500 ps
``laneP_req_bank``                               both   5 to 515 ps
``laneP_req_key``                                both   5 to 525 ps
``laneP_req_row``                                both   5 to 550 ps
``laneP_req_tag``                                both   5 to 565 ps
``wr_valid``                                     both   20 to 515 ps
``wr_bank``                                      both   20 to 605 ps
``wr_row``                                       both   20 to 635 ps
``wr_data``                                      both   20 to 620 ps
``rst_n``                                        both   5 to 500 ps
``laneP_credit``                                 both                     -35 to 570 ps
``laneP_rsp_valid``                              both                     -60 to 570 ps
``laneP_rsp_action``, ``_hit``, ``_tag``         both                     -55 to 570 ps
``laneP_rsp_ecc_corrected``, ``_ecc_error``      both                     -50 to 570 ps
``laneP_rsp_location``                           both                     -40 to 570 ps
``scan_in``, ``scan_out``                        func   20 to 100 ps      0 to 100 ps
``scan_in``, ``scan_out``                        shift  20 to 2,950 ps    0 to 2,000 ps
===============================================  =====  ================  ================

The top must deliver each slice input between its minimum and maximum
after the slice's mean clock arrival, and must capture each slice output
with no more than the output maximum of its own wire, logic and setup and
no less than the output minimum. ``scan_en`` and ``test_mode`` are static
in every mode and have no budget. No flat boundary figure may exceed the
budget of its slice.

The set was derived from two figures for each field. The flat figure is
what the top delivers or needs at that port, over the four positions, both
corners and both modes. ``make slice-capacity`` gives the other, what the
slice meets alone with each port's delay at 0 from its reference, in both
modes at SS and FF. Each maximum lies between the flat figure of run
emp_top r17 and the slice's capacity of run emp_slice r16, and each output
minimum lies at what the slice holds at FF. The class-wide set that
``scripts/slice_budgets.py`` first proposed from run emp_top r16's flat
figures, with 10 ps over the extreme of each class, asked more than the
slice meets. Timed alone with it, slice r16 missed setup by 125.1 ps at SS
and hold by 92.0 ps at FF, so each field got a budget of its own instead.

The output minima hold at FF and not much more, and the top's capture of a
slice output is closest at SS. The top is therefore timed on budget views
of the slice (``flow/common/view_budget.tcl``), in which each output
changes at the earliest and the latest time that its budget allows, so
that its hold repair keeps the output minimum at SS too. In the flat timing
of run emp_top r17, before the budget views, 279 output minima at SS were
over their budgets, down to -106 ps against -35 ps to -60 ps. In the
release run none is.

The room of each field in the release run's flat timing is listed below
(``scripts/slice_budgets.py --fields``), as the worst figure over the four
positions, both corners and, where the budget is the same, both modes.
Room is the budget less the figure for a maximum and the figure less the
budget for a minimum, so a negative room is a path over budget.

===========================  =====  ==========  ===========  ==========  ================================================  =========
Ports                        Mode   Side        Budget (ps)  Worst (ps)  Found at                                          Room (ps)
===========================  =====  ==========  ===========  ==========  ================================================  =========
``laneP_credit``             both   output max  570          474.4       u_slice3 ``lane0_credit``, shift slow             95.6
``laneP_credit``             both   output min  -35          15.5        u_slice0 ``lane1_credit``, func slow              50.5
``laneP_req_valid``          both   input max   500          401.7       u_slice0 ``lane3_req_valid``, func slow           98.3
``laneP_req_valid``          both   input min   5            28.2        u_slice2 ``lane2_req_valid``, shift fast          23.2
``laneP_rsp_ecc_corrected``  both   output max  570          465.7       u_slice3 ``lane0_rsp_ecc_corrected``, shift slow  104.3
``laneP_rsp_ecc_corrected``  both   output min  -50          -20.2       u_slice0 ``lane2_rsp_ecc_corrected``, func slow   29.8
``laneP_rsp_ecc_error``      both   output max  570          432.5       u_slice3 ``lane0_rsp_ecc_error``, shift slow      137.5
``laneP_rsp_ecc_error``      both   output min  -50          0.2         u_slice2 ``lane0_rsp_ecc_error``, func slow       50.2
``laneP_rsp_hit``            both   output max  570          438.2       u_slice3 ``lane0_rsp_hit``, shift slow            131.8
``laneP_rsp_hit``            both   output min  -55          -10.2       u_slice0 ``lane1_rsp_hit``, func slow             44.8
``laneP_rsp_valid``          both   output max  570          420.5       u_slice3 ``lane0_rsp_valid``, shift slow          149.5
``laneP_rsp_valid``          both   output min  -60          3.9         u_slice0 ``lane0_rsp_valid``, func slow           63.9
``rst_n``                    both   input max   500          350.3       u_slice0 ``rst_n``, func slow                     149.7
``rst_n``                    both   input min   5            23.8        u_slice2 ``rst_n``, shift fast                    18.8
``wr_valid``                 both   input max   515          429.5       u_slice0 ``wr_valid``, func slow                  85.5
``wr_valid``                 both   input min   20           75.5        u_slice2 ``wr_valid``, shift fast                 55.5
``laneP_req_bank``           func   input max   515          485.2       u_slice0 ``lane3_req_bank[1]``, func slow         29.8
``laneP_req_bank``           func   input min   5            40.0        u_slice0 ``lane0_req_bank[1]``, func fast         35.0
``laneP_req_key``            func   input max   525          519.2       u_slice0 ``lane3_req_key[0]``, func slow          5.8
``laneP_req_key``            func   input min   5            34.2        u_slice1 ``lane0_req_key[3]``, func fast          29.2
``laneP_req_row``            func   input max   550          517.2       u_slice0 ``lane3_req_row[6]``, func slow          32.8
``laneP_req_row``            func   input min   5            41.7        u_slice0 ``lane0_req_row[0]``, func fast          36.7
``laneP_req_tag``            func   input max   565          530.2       u_slice0 ``lane3_req_tag[1]``, func slow          34.8
``laneP_req_tag``            func   input min   5            46.1        u_slice3 ``lane3_req_tag[1]``, func fast          41.1
``laneP_rsp_action``         both   output max  570          442.0       u_slice3 ``lane0_rsp_action[13]``, shift slow     128.0
``laneP_rsp_action``         both   output min  -55          -16.5       u_slice0 ``lane2_rsp_action[11]``, func slow      38.5
``laneP_rsp_location``       both   output max  570          448.0       u_slice3 ``lane0_rsp_location[2]``, shift slow    122.0
``laneP_rsp_location``       both   output min  -40          -23.1       u_slice0 ``lane2_rsp_location[5]``, func slow     16.9
``laneP_rsp_tag``            both   output max  570          434.4       u_slice3 ``lane0_rsp_tag[2]``, shift slow         135.6
``laneP_rsp_tag``            both   output min  -55          -19.6       u_slice0 ``lane1_rsp_tag[3]``, func slow          35.4
``wr_bank``                  func   input max   605          559.2       u_slice0 ``wr_bank[1]``, func slow                45.8
``wr_bank``                  func   input min   20           101.4       u_slice2 ``wr_bank[0]``, func fast                81.4
``wr_data``                  func   input max   620          603.2       u_slice0 ``wr_data[77]``, func slow               16.8
``wr_data``                  func   input min   20           46.4        u_slice1 ``wr_data[140]``, func fast              26.4
``wr_row``                   func   input max   635          567.2       u_slice0 ``wr_row[7]``, func slow                 67.8
``wr_row``                   func   input min   20           100.7       u_slice2 ``wr_row[6]``, func fast                 80.7
``scan_in``                  shift  input max   2950         2827.9      u_slice0 ``scan_in[2]``, shift slow               122.1
``scan_in``                  shift  input min   20           60.1        u_slice3 ``scan_in[10]``, shift fast              40.1
===========================  =====  ==========  ===========  ==========  ================================================  =========

Every field has positive room, so no flat boundary figure exceeds its
budget. Fields marked func have no boundary path in the shift mode, where
the lanes and the write bus are held. The least room is 5.8 ps, on the
request key into slice 0 from lane 3, the longest lane, and the write
data has 16.8 ps. The output minima keep 16.9 ps to 63.9 ps, where 279
of them were broken at SS in run emp_top r17, before the budget views. The margin
of the set is therefore at least 5.8 ps on every field in the release run,
and the set stands as it is.

Each budget counts from the same reference at both levels of analysis. The
stage and control ports count from the top register nearest the mean clock
arrival of the top's own registers, taken as (early + late) / 2 at each
corner. The slices and register files are blocks at the top's sign-off and
stay out of that mean, and flat timing picks its reference the same way. A
slice port counts from the mean clock arrival of all registers of that
slice, late for maximum and early for minimum delays, as at the slice's own
sign-off (``scripts/flat_timing.tcl``). In the release run's flat timing
the top's mean was 508.0 ps at SS, and the slices' means lay at
531.8 to 552.8 ps late and 459.2 to 478.4 ps early.


===================================
9. Derivation of Sizes and Margins
===================================

9.1 Slice outline
=================

The eight macros cover 8 x 16.72 x 84.0 = 11,236 um2. The plan estimated
about 4,000 um2 of standard cells. The floorplan is sized for 3,700 um2, the
placed area of cells and taps in run emp_slice r04, and run emp_slice r08
placed 3,705.4 um2.

The width is set by the macro row. Four tiles of 2 x 16.72 + 15.16 =
48.60 um make 194.40 um, and 2.808 um (52 sites) at each end gives
200.016 um. At 52% utilization the core needs (11,236 + 3,700) / 0.52 =
28,723 um2, which is 143.60 um of height, rounded up to an even number of
0.27 um rows, 143.64 um. The core starts eight rows (2.16 um) above the die
edge, because a supply rail on the die edge loses its vias (run emp_slice
r01), so the outline is 145.80 um high. That leaves a band of 59.64 um
above the 84 um macros for the lane buffers and arbiters.

Run emp_slice r08 places the slice at 52.01% of its 28,730.3 um2 core. The
table below gives its timing at detailed placement with an ideal clock. The
SRAM arcs rest on the typical-only view with a 10% derate, so every figure
is an estimate. The clock tree, hold repair and routing had not been run.

=====  ======  ==========  ==========
Mode   Corner  Setup WNS   Hold WNS
=====  ======  ==========  ==========
func   SS      +6.2 ps     +12.0 ps
func   FF      +138.8 ps   +10.2 ps
shift  SS      +7690.6 ps  +12.0 ps
shift  FF      +7809.4 ps  +10.2 ps
=====  ======  ==========  ==========

The worst setup paths are the lane buffer's write port (from
``laneP_req_valid`` at its 500 ps input delay) and the key compare into the
result registers, both single planned stages.

9.2 Top outline
===============

The slice row is 4 x 200.016 + 3 x 8.064 = 824.256 um, flush with the west
and east edges (run emp_top r07). The channels of 8.064 um stay inside the
12 um limit and keep the slice pins on the M5 tracks. An outline of 3.5:1
then needs 824.256 / 3.5 = 235.50 um, which is rounded to an even number of
rows, 235.44 um (3.501:1).
The core stops 2.16 um below the north edge, so the band above the slices
runs from 146.88 um to 233.28 um and is 86.4 um high. The band holds
20 register files (2,043 um2) and the top's standard cells, which cover
2,467 um2 at synthesis (run emp_top r01), so it is less than a tenth
filled. Its height is set by the aspect ratio rather than by area, and the
space serves the repeaters and the 1,755 lane and write-bus bits that run
east to west across it.

Run emp_top r05 places the top on the slice views with ideal clocks. Setup
slack at SS is +61.0 ps in the functional mode, on the slice reset, and
hold slack at FF is -13.7 ps before hold repair. Both rest on the
typical-only register-file view and the slice abstract, so they are
estimates.

9.3 Credits and lane buffers
============================

The credit loop of section 2 is 6 cycles, so a lane needs at least 6
credits to carry one request a cycle. Eight credits and eight-entry lane
buffers leave 2 to spare.

9.4 Reorder tags
================

A tag is taken at edge 1 and retires at the reorder read at edge 11, and it
can be taken again for a launch at edge 12. A port at one lookup a cycle
without contention therefore holds 11 tags. The 32 tags leave 21 cycles for
result-port stalls before the port's input stops. A full lane buffer of
eight served at a quarter rate on a bank shared by four ports takes 32
cycles to drain, so that case is not covered by the spare cycles. Under
contention the lane's eight credits stop the port's input before its tags
run out.

9.5 Input and output buffers
============================

The input buffer holds two requests, so that ``stageN_req_ready`` can come
from a register. While the port is ready, the entry under the write pointer
is free, and it loads the stage's fields on every such cycle, with or
without a request; a request moves the pointer on. ``stageN_req_valid``
therefore reaches only the buffer's occupancy and pointer flops, and the
enables of the entries' 152 data flops come from registers. The output buffer needs three entries. While the stage is
ready, one result sits in entry 0 and one reorder read is in flight, so the
registered count is 2. With two entries no read could be issued in that
state, and the port would return two results in three cycles. With three,
a read is issued every cycle, and when ``stageN_rsp_ready`` falls the
result in flight still finds a free entry.

9.6 Cell counts by unit
=======================

Both levels were first synthesized flat, and then again with the module
boundaries kept, which gives the counts by unit. The second netlist holds
more cells than the flat one, because logic is not merged across the
boundaries.

The top's units are listed below against the plan's estimates, grouped as
the plan estimated them. The counts come from run emp_top r01, whose
hierarchical netlist holds 18,853 cells against 17,602 in the flat one.

=============================================================  =========  ======  ======  ==========  ==========
Top unit                                                       Instances  Flops   Cells   Estimate    Estimate
                                                                                          (flops)     (cells)
=============================================================  =========  ======  ======  ==========  ==========
Input buffers (``emp_input_buffer``)                           4          628     3,120   610         900
Launch, map, credits and receive registers                     4          932     3,420   930         1,850
Tags, done bits and output buffers                             4          884     6,108   870         1,900
Lane middle registers (``emp_lane_middle``)                    16         1,488   3,056   1,490       1,600
Core control (``emp_core_ctl``)                                1          585     1,943   600         1,500
Management block (``emp_mgmt``)                                1          305     1,135   350         700
Reset control (``emp_reset_ctl``)                              1          12      39      30          50
Register-file wrappers and top-level buffers                              0       32
Total by unit                                                             4,834   18,853  4,880       8,500
Flat synthesis                                                                    17,602
Lane and write-bus repeaters, hold buffers, clock build-out                                           10,400
Placed, own logic cells (run emp_top r05)                                         22,346              18,900
=============================================================  =========  ======  ======  ==========  ==========

The placed count of run emp_top r05 adds 4,746 buffers to the netlist,
most of them repeaters on the lanes and the write bus, and leaves out 1,262
tie cells and 8,331 tap and end-cap cells. The flops match the estimate
within 1%, and the logic comes to twice it. The ASAP7 plain flop has only
an inverted output, so 4,221 of the cells are output inverters, and it has
no enable flop, so every loaded register bit carries its own multiplexer
(run emp_top r01).

The slice was synthesized with ``WAYS`` = 4, 3 and 2 (run emp_slice r01).
Each way adds about 2,200 cells and 550 flops, as listed below. ``WAYS``
stays at 4, which comes nearest to the specification's estimate of 26,000
cells a slice. At 2 ways synthesis removes the idle hi macros, which the
specification keeps at two a bank, so that build was not placed.

=====  ============  =======  ===================
WAYS   Flat cells    Flops    SRAMs kept
=====  ============  =======  ===================
2      16,382        3,768    4
3      18,602        4,316    8
4      20,761        4,860    8
=====  ============  =======  ===================

The slice units are listed below against the plan's estimates. The counts
come from run emp_slice r01, whose hierarchical netlist holds 22,436 cells
against 20,761 in the flat one.

=====================================================  =========  ========  ========  ==========
Slice unit                                             Instances  Flops     Cells     Estimate
                                                                                      (cells)
=====================================================  =========  ========  ========  ==========
Lane buffers and credits (``emp_lane_fifo``)           4          1,820     9,680     4,500
Bank registers, grant select, compare and way select   4          2,612     6,087     5,000
ECC decoders with their syndrome encoders              16         0         5,136     7,500
Bank arbiters                                          4          16        176       600
Lane result registers (``emp_slice_result``)           1          144       780       750
Bucket write register and reset                        1          268       560       1,100
Clock gates                                            9          0         9
Total by unit                                                     4,860     22,436    19,450
Flat synthesis                                                    4,860     20,761
Macro hold buffers, timing repair and clock tree                                      6,500
Placed, logic cells (run emp_slice r08)                                     21,840    25,950
Placed, tap and end-cap cells (run emp_slice r08)                           3,832
=====================================================  =========  ========  ========  ==========

The lane buffers come to twice the estimate, because every body flop needs
a load multiplexer (ASAP7 has no enable flop) and the head is reloaded from
a 7:1 read multiplexer. The ECC decoders come to a third less. The placed
count of run emp_slice r08 holds a later netlist of 20,807 cells and 1,033
repair buffers, and its 2,960 end caps and 872 taps are counted apart. The
clock tree and the SRAM hold buffers are still to come.

9.7 Clock window
================

The slice sinks arrive at 250 + 230 +/- 25 = 455 ps to 505 ps. A window of
480 ps +/- 40 ps holds them with 15 ps to spare at each end, and is 80 ps
wide, which leaves 20 ps of the 100 ps skew limit for the routed tree. The
top's own sinks at 300 ps to 350 ps are built out by 130 ps to 180 ps to
reach it. With the 5% late derate the worst sink arrives at
520 x 1.05 = 546 ps, 54 ps inside the 600 ps insertion limit. The macro
clock-pin loads come from the typical-only views, so these figures are
estimates.

As built in the release run (run emp_top r22, nominal at SS), the slice
pins lie at 243.0 ps to 260.9 ps and the slice's own tree adds 247.4 ps
(its view), so the slice registers sit at 490.5 ps to 508.3 ps, close to
the estimate. The top's tree is aimed at their mean, and its flops lie at
459.3 ps to 544.7 ps (mean 494.6 ps) and its register-file clock pins at
469.9 ps to 503.7 ps. The window is therefore 459 ps to 545 ps, 86 ps
wide. With the late derate its end becomes 572 ps, inside the 600 ps
limit, and its width 90 ps of the 100 ps skew limit. Flat timing of the
same run, which derates every cell and wire of both levels, reads
507.0 ps to 596.6 ps at SS, with 89.6 ps of skew (Iqaluit-EMP Integration Notes, section 2.2).

The release run of commit 3efefd5 (run emp_top r25) did not hold the
window. Its slice pins lie at 238.4 ps to 259.0 ps and the top's flops at
468.2 ps to 571.2 ps (mean 496.8 ps), nominal at SS. The late end is the
gated branch of the lane from port 1 to slice 1. Its clock gate hangs on
a register-tree leaf 108 um to its west, whose wire takes 51 ps, and two
leaf delay links below the gate stay in place after routing. With the
late derate the branch reaches 625.1 ps in flat timing, and the skew
116.7 ps, so the window as built misses both limits in that run.

The tree step balances each gated branch on the placement estimate, and on
the routed extraction every branch comes later than the free-running
sinks: on the detailed route of run emp_top r26, the lanes' request
branches by 10 ps to 55 ps and the core control's two branches by 35 ps
and 40 ps, against 494.4 ps for the free sinks. The builder feeds the
eighteen gates from four leaves of their own (72 um to 112 um of wire to
each gate), so no gate has a nearer driver of its level, and a gate moved
or resized on global routes had its net laid again on the signal layers
(trials a and b of run r26). The first two ECO rounds therefore take the
leaf delay link off every leaf that comes more than 30 ps after the free
sinks on their extraction (54 and 16 links in run r26), and the last round
times the result. The final stage of run r26 (a development run, not a
release run) put the top's flops at 474.9 ps to 542.4 ps (mean 502.0 ps)
and the slice pins at 239.4 ps to 251.3 ps, nominal at SS, inside the
window's end of 571 ps, and its flat timing read 511.2 ps to 594.9 ps with
83.7 ps of skew at the late derate, within both limits. A branch that is
late with no leaf link below its gate keeps its lateness (``u_lane_p3_s0``,
41 ps after the free sinks in run r26), and costs the lanes it launches
into the slices' input budgets.

9.8 IR-drop split
=================

A slice draws about 34 mW to 44 mW on 0.030 mm2, 1.1 W/mm2 to 1.5 W/mm2, and
its short path from the M6 straps drops about 0.2% (estimate). Its share is
0.5%. A top grid fed at bump points drops about 1.9% to 2.5% at its worst
point, midway between pads, so the top takes the remaining 2.5%. The
limits stand in ``signoff/emp_slice.limits.toml`` and
``signoff/emp_top.limits.toml``.
