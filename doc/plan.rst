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

The design levels and their names are given below.

=======  =============  ============================  ==========================
Level    Module         Instances                     Planned cells (estimate)
=======  =============  ============================  ==========================
Top      ``emp_top``    1                             19,000 own logic
Slice    ``emp_slice``  ``u_slice0`` to ``u_slice3``  26,000 each
=======  =============  ============================  ==========================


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
at both levels has one target window of 480 ps +/- 40 ps at SS. The top
trunk takes 250 ps to the slice clock pins, and the slice tree adds
230 ps +/- 25 ps. The top's own registers and its 40 register-file clock
pins sit 300 ps to 350 ps from the root on the trunk, so their leaves are
built out to the window with delay buffers. Macro clock pins hang on the
register tree, so that they are balanced with the flops that feed them.
The management clock has its own tree at the west end, which also stays
inside the 600 ps insertion limit.

Each domain has a reset synchronizer (``emp_reset_sync``) with asynchronous
assertion and synchronous release. Every other flop has a synchronous
reset, because the ASAP7 scan flops have no asynchronous reset. In the core
the synchronized reset holds the top's logic for 16 further cycles, and
feeds the slices through a two-flop pipeline after an 8-cycle stretch. Every
slice therefore enters and leaves its own reset while the top is still held,
and no old result or credit can reach a restarted top. What a reset of each
domain alone does is specified in the interface document.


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
the top, and within one clock domain. The slice has 12 chains. The top has 9
core chains and one management chain. The chains are stitched by the flow
after placement. Clock gates (``emp_clock_gate``, with its test enable on
``test_mode``) gate the wide registers that load rarely, such as the write
command, the write bus and the staging registers.


==============
6. Floorplan
==============

6.1 Slice
=========

The slice is about 200 um wide and 150 um high, with its utilization set to
52%. The eight macros stand in one row along the south side. Each bank is a
tile of two macros with the left one mirrored, so that the pins of both face
a logic channel of 15 um between them. The channel holds the bank's read
registers, ECC decoders and compare. Neighbouring tiles meet back to back,
where no pins lie. The lane buffers, arbiters and result multiplexers form a
band above the macros, under the north edge. Every signal pin lies on the
north edge, lanes 0 to 3 from west to east, with the bucket write pins and
the clock pin at the centre.

6.2 Top
=======

The top is about 830 um wide and 240 um high (3.5:1). The four slices stand
unmirrored in a row along the south edge, slice 0 at the west, with plain
channels of 8 um between them. Each port's front end and its five register
files lie under that port's pins, and the stage groups lie on the north
edge in stage order from west to east, 136 pins each, port N above slice N.
``clk`` and ``rst_n`` lie at the centre of the north edge. The control
port, ``mgmt_clk`` and ``mgmt_rst_n`` lie on the west edge, and the test
ports on the east edge. The management block lies at the west end. The core
side of the control port (``u_core_ctl``) lies at the centre beside the
clock root, so that the write bus reaches every slice within about 420 um.
Lane middle registers are placed at the midpoints of their lanes. The
longest lane, port 0 to slice 3, is about 800 um in two cycles.

The routing layers of both levels are given below.

==========  ======================  ===========================================
Layer       Slice                   Top
==========  ======================  ===========================================
M1 to M6    Signals and grid        Signals and grid outside the slices
M7          None                    Signals, over the slices too
M8, M9      None                    Power grid
==========  ======================  ===========================================

The slice's supply pins are its M6 straps, and the top reaches them from M8
through M7.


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

Stage delays are taken from the mean clock arrival at the port registers.
OCV is 5% on cells and nets. Hold is checked at SS and FF with an
uncertainty of 8 ps. SLVT cells stay under 25% of the cells, with LVT as
the base library. The budgets are listed below.

=================================  =========  =======  ===========  =====================================
Interface                          Clock      Input    Output       Note
=================================  =========  =======  ===========  =====================================
Stage request and result           clk        330 ps   375 ps       Setup uncertainty 25 ps
``stageN_rsp_ready``               clk        330 ps                One gate level, about 450 ps left
Control port                       mgmt_clk   2.0 ns   2.0 ns       Setup uncertainty 120 ps
Slice lane and write inputs        clk        500 ps                Registered at the pin
Slice lane and credit outputs      clk                 500 ps       Straight from registers
=================================  =========  =======  ===========  =====================================

Every stage output comes straight from a register, and every stage input
goes straight to one, except ``stageN_rsp_ready``. The slice budgets are one
set for all four positions. The slice is constrained with minimum delays of
0 ns, so hold at the slice boundary is fixed on the top side, where the
short lanes lie, and checked in the flat run. No flat boundary figure may
exceed the budget of its slice. The staging registers cross to the core
only while the synchronized request is high, so that path is held to a
maximum delay of one ``clk`` period, less than the synchronizer's two
cycles.


===================================
9. Derivation of Sizes and Margins
===================================

9.1 Slice outline
=================

The eight macros cover 8 x 16.72 x 84.0 = 11,236 um2, and the standard
cells come to about 4,000 um2 after scan, clock tree and repair (estimate).
At 52% utilization the slice needs 15,236 / 0.52 = 29,300 um2. The width is
set by the macro row: four tiles of 2 x 16.72 + 15 = 48.4 um make 194 um,
and 3 um at each edge gives 200 um. The height is then
29,300 / 200 = 147 um, rounded up to 150 um. That leaves a band of about
60 um above the 84 um macros for the lane buffers and arbiters. The height
is trimmed after the first synthesis, so that the placed utilization is 52%.

9.2 Top outline
===============

The slice row is 4 x 200 + 3 x 8 = 824 um, and 3 um at each edge gives
830 um. The channels of 8 um stay inside the 12 um limit. An outline of
3.5:1 then needs 830 / 3.5 = 237 um, rounded to 240 um, which leaves a band
of 90 um above the slices. The band holds 20 register files (2,040 um2) and
about 19,000 cells (about 2,900 um2), so it is less than a tenth filled.
Its height is set by the aspect ratio rather than by area, and the space
serves the repeaters and the 1,755 lane and write-bus bits that run east to
west across it.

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
bank contention and result-port stalls before the port's input stops, which
covers a full lane buffer of eight served at a quarter rate on a bank
shared by four ports.

9.5 Input and output buffers
============================

The input buffer holds two requests, so that ``stageN_req_ready`` can come
from a register. The output buffer needs three entries. While the stage is
ready, one result sits in entry 0 and one reorder read is in flight, so the
registered count is 2. With two entries no read could be issued in that
state, and the port would return a result every other cycle. With three,
a read is issued every cycle, and when ``stageN_rsp_ready`` falls the
result in flight still finds a free entry.

9.6 Cell estimate by unit
=========================

The unit estimates below count flops and all cells. They are estimates
until the first synthesis, whose counts are recorded in the last rows.

===============================================================  ==================  ==================
Top unit                                                         Flops               Cells
===============================================================  ==================  ==================
Input buffers, 4 ports of 2 x 76 bits                            610                 900
Launch, map, tags and credits, 4 ports                           340                 1,200
Lane middle registers, 16 lanes of 56 + 36 + 1 bits              1,490               1,600
Result receive registers, 16 lanes                               590                 650
Reorder state and output buffers, 4 ports                        870                 1,900
Core control (port configuration, command, ECC encode, bus)      600                 1,500
Management block (staging registers, control port)               350                 700
Reset and synchronizers                                          30                  50
Lane repeaters                                                                       4,500
Write-bus repeaters                                                                  2,000
Register-file hold buffers                                                           2,400
Clock tree and build-out buffers                                                     1,500
Total (estimate)                                                 4,880               18,900
First synthesis                                                  Recorded after the first synthesis
---------------------------------------------------------------  --------------------------------------
===============================================================  ==================  ==================

The top's core flops come to about 4,530, just above the 4,500 that nine
core chains of 500 flops hold. The first synthesis decides whether a tenth
core chain is needed.

===============================================================  ==================  ==================
Slice unit                                                       Flops               Cells
===============================================================  ==================  ==================
Lane buffers and credits, 4 lanes of 8 x 55 bits                 1,800               4,500
Arbiters and macro address select, 4 banks                       40                  600
Raw read registers, 4 banks of 256 + 56 bits                     1,250               2,500
ECC decoders, 16 ways                                                                7,500
Corrected entry registers, 4 banks                               1,150               1,200
Key compare and way select, 4 banks                                                  1,300
Result registers and lane multiplexers                           150                 750
Bucket write input, 267 bits                                     270                 900
Reset and pipeline control                                       50                  200
Macro hold buffers, timing repair and clock tree                                     6,500
Total (estimate)                                                 4,710               25,950
First synthesis, with the chosen ``WAYS``                        Recorded after the first synthesis
---------------------------------------------------------------  --------------------------------------
===============================================================  ==================  ==================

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

9.8 IR-drop split
=================

A slice draws about 34 mW to 44 mW on 0.030 mm2, 1.1 W/mm2 to 1.5 W/mm2, and
its short path from the M6 straps drops about 0.2% (estimate). Its share is
0.5%. A top grid fed at bump points drops about 1.9% to 2.5% at its worst
point, midway between pads, so the top takes the remaining 2.5%. The
limits stand in ``signoff/emp_slice.limits.toml`` and
``signoff/emp_top.limits.toml``.
