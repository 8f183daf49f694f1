##########################################
Iqaluit-EMP Integration Notes
##########################################

The exact-match lookup pool (``emp_top``) stands beside four consecutive
match-action stages, with its long north edge facing them. Each stage port
enters on that edge above the slice that its front end sits over, port 0 at
the west end. The control port and the management clock enter on the west
edge and the test ports on the east edge. The pool holds four placements of
one hardened slice (``emp_slice``), unmirrored in a row along its south
edge, so that one abstract and one set of port budgets serve all four.

Ports, registers and ordering rules are specified in the interface document
(Iqaluit-EMP Interface and Register Map). Sizes, clocks and budgets are
derived in the specification (Iqaluit-EMP Specification). The figures
below come from the release run of commit 3efefd5, ``make signoff`` on a
clean clone, which built run emp_slice r22 and run emp_top r25
(``runs/release_r25.rst``). A figure from any other run names it.

The slice is signed off. The top is not signed off. Every slack item of
its sign-off passes, but its static drop at sign-off stays open as a tool
item (section 8.2). The functional flat timing at SS was stopped by the
script's time-out inside the release run and was run again on the same
databases. That rerun meets every boundary budget, but the latest ``clk``
sink and the skew of ``clk`` exceed the specification's limits at SS
(section 2.2).


==========
1. Views
==========

``make handoff`` writes the views below into ``build/handoff``, one folder
for each level, from the final databases and the sign-off parasitics of
the release run. Paths are relative to that folder.

===================================  ==================================================  ======================================
View                                 File                                                Made from
===================================  ==================================================  ======================================
Top GDS with its four slices         ``emp_top/emp_top.gds``                             Final GDS of both levels
Top netlist (top and slice modules)  ``emp_top/emp_top.v``                               Final database of the top
Top parasitics at SS and FF          ``emp_top/emp_top_{slow,fast}.spef``                Sign-off extraction
Top abstract                         ``emp_top/emp_top.lef``                             Final database
Top timing at SS and FF              ``emp_top/emp_top_{slow,fast}.lib``                 One corner a session, no driving cell
Top constraints by mode              ``emp_top/emp_top.{func,shift}.sdc``                Final database, references expanded
Stage pin order                      ``emp_top/stage_pins.{rst,csv}``                    Routed top database (section 9.3)
Slice GDS, netlist                   ``emp_slice/emp_slice.{gds,v}``                     Signed-off slice
Slice parasitics at SS and FF        ``emp_slice/emp_slice_{slow,fast}.spef``            Sign-off extraction
Slice abstract                       ``emp_slice/emp_slice.lef``                         Final database
Slice timing at SS, FF and TT        ``emp_slice/emp_slice_{slow,fast,typical}.lib``     One corner a session, no driving cell
Slice budget views                   ``emp_slice/emp_slice_*_budget_{min,max}.lib``      Timing views and the output budgets
Slice constraints by mode            ``emp_slice/emp_slice.{func,shift}.sdc``            Final database, references expanded
Slice port budgets                   ``emp_slice/emp_slice_budgets.txt``                 The slice's SDC, as signed off
Flat timing reports                  ``flat/{func,shift}_{slow,fast}/``                  ``make flat-timing`` (section 7)
===================================  ==================================================  ======================================

The script checks that the slice cell in the top GDS equals the slice's
signed-off GDS, that the netlists are those that sign-off extracted, and
that no SDC sources a file outside the folder. In the release run the
hand-off step passed. It wrote every view, 40 files, and every check
passed, as listed below. The SDC read-backs time each level on the budget
views at SS.

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
Slice cell in the top GDS   Equal to the slice's signed-off GDS, 94 cells equal
Top SDC, func               Setup +5.73 ps and hold +25.05 ps, equal to the project's SDC
Top SDC, shift              Setup +614.15 ps and hold +27.95 ps, equal to the project's SDC
Slice SDC, func             Setup +2.37 ps and hold +20.86 ps, equal to the project's SDC
Slice SDC, shift            Setup +6,852.88 ps and hold +24.14 ps, equal to the project's SDC
Slice port budgets          40 groups written
Stage pins                  544 pins written, 136 for each stage
Self-tests                  A moved shape, a renamed slice cell and a bad SDC are refused
==========================  ==============================================================

The hand-off of the release run of commit 6604589 (run emp_top r22) had
failed its SDC read-back, which then timed the top on the slice's actual
slow view. The
hand-off's copy of ``flat/func_slow`` holds an empty summary, because it
was taken from the functional SS session before its rerun had finished.
The figures of that session are read from ``build/flat/func_slow``
(section 7.2).

The slice's timing views carry the on-chip variation that OpenSTA's
``write_timing_model`` leaves out. The model gives each input's setup and
hold as single numbers, taken with an ideal edge and without the derates.
The flow (``flow/common/view_ocv.tcl``) times every input from the clock
port with the SDC's derates, and turns each setup arc into a table over
the input's transition (0, 10, 20, 40, 80 and 160 ps): at each index the
model's value plus the slack that the derates and that input edge take
inside the slice. Hold arcs take the derates' slack at an ideal edge,
which a slower edge only eases. Every data input gets the last index,
160 ps, as its ``max_transition``. The level above must keep the slice's
inputs within 160 ps, and the cells' own 320 ps stays set on the whole
top. The top derates the views' clock-to-output arcs as cells of its own.
Up to commit 6604589 (runs emp_slice r19 and emp_top r22) the setup arcs
stayed single values with the 160 ps figure, so that every input paid for
a 160 ps edge; at a 14 ps edge that came to about 28 ps more than the
table now gives (``wr_data[221]``, slow view of run emp_slice r19).

The top reads each slice output through two budget views besides, one for
early and one for late analysis, in which the clock-to-output arc is moved
to the earliest and the latest change that the slice's output budgets
allow (``flow/common/view_budget.tcl``). The top's capture of slice
outputs is so timed against the budgets, where the actual view at SS is
far later than the slice's output minimum and would hide a capture that
breaks it.


===========
2. Clocks
===========

The core clock ``clk`` (1.2 GHz) enters at the centre of the north edge. A
top-level trunk feeds the four slice clock pins, and a tree of its own,
delayed at its root, feeds the top's registers and its 40 register-file
clock pins. Each slice has its own tree. The trunk forks only at buffer
inputs: a centre buffer on each side and an end buffer for each slice pin,
so that no trunk stage drives two long runs. The management clock
``mgmt_clk`` (250 MHz, asynchronous to ``clk``) enters on the west edge and
has a tree of its own. In shift mode both clocks run at 100 MHz.

Sections 2.1 and 2.2 give the figures of the release run's flat timing,
which times both levels together with the 5% OCV of the constraints. The
functional figures at SS come from the rerun of that session on the
release run's databases (section 7.2). Section 2.3 gives the flow's final
stage of the top, which reports nominal arrivals at SS without derate.


2.1 Clock at the port registers
===============================

The stage and control port budgets (section 3) count from one reference
register of the top, picked at each corner and mode as the top register
nearest the mean clock arrival of the top's own registers. Each register
counts with the mean of its early and late arrival, (early + late) / 2. The
top's sign-off picks its reference in the same way through the sign-off
tool's ``at_mean_arrival``, with the slices and register files as blocks.
The release run's flat timing picked the references below, and the
top's sign-off of run emp_top r25 gives the same means at SS and FF.
Register names are given without the suffix that synthesis adds to the
cell name.

=====  ======  ============  ========================================  =============  =============
Mode   Corner  Clock         Reference register                        Top mean (ps)  Top registers
=====  ======  ============  ========================================  =============  =============
func   SS      ``clk``       ``u_core_ctl.bucket_word[217]``           510.6          4,536
func   FF      ``clk``       ``u_lane_p0_s0.rsp_data_out[28]``         304.5          4,536
func   SS      ``mgmt_clk``  ``u_mgmt.u_reset_sync.capture1``          322.0          305
func   FF      ``mgmt_clk``  ``u_mgmt.gen_entry[0].high[11]``          196.2          305
shift  SS      ``clk``       ``u_lane_p3_s3.rsp_data_out[12]``         500.9          3,125
shift  FF      ``clk``       ``u_port3.launch_data[44]``               297.8          3,125
shift  SS      ``mgmt_clk``  ``u_mgmt.ctl_rdata[3]``                   237.7          40
shift  FF      ``mgmt_clk``  ``u_mgmt.ctl_rdata[3]``                   150.0          40
=====  ======  ============  ========================================  =============  =============

The neighbouring stages balance their own port registers to the same
figures, so that the stage budgets hold as written. In functional operation
their port registers must see ``clk`` 510.6 ps at SS and 304.5 ps
at FF after it reaches the pool's ``clk`` pin, taken as the mean of the
early and late arrival. A host on the control port balances to
322.0 ps at SS and 196.2 ps at FF after the ``mgmt_clk`` pin.


2.2 Every sink
==============

The flat timing reads the late arrival of the rising clock at every
register and macro clock pin of both levels, at the late derate of 1.05,
counted from the clock pin of the pool. The release run's figures are
listed below.

============  ======  ===============================  =============  ===========  ===========
Clock         Corner  Sinks                            Earliest (ps)  Latest (ps)  Spread (ps)
============  ======  ===============================  =============  ===========  ===========
``clk``       SS      24,028 registers, 72 macro pins  508.4          625.1        116.7
``clk``       FF      24,028 registers, 72 macro pins  304.2          389.4        85.2
``mgmt_clk``  SS      305 registers                    211.1          368.3        157.2
``mgmt_clk``  FF      305 registers                    130.4          223.3        92.9
============  ======  ===============================  =============  ===========  ===========

The specification limits the insertion delay to 600 ps at every sink and
the skew of ``clk`` to 100 ps across both levels. The flat check holds the
skew limit to ``clk`` only. At FF both clocks meet both limits, and
``mgmt_clk`` meets the insertion limit at SS. At SS the latest ``clk``
sink lies 25.1 ps beyond the insertion limit and the skew of ``clk`` is
16.7 ps over its limit, so the functional session at SS ends in
``FLAT FAIL`` with one clock limit missed, although every path meets
timing. The summary does not name the latest sink. A walk of the clock
path on the final database (slow corner, final extraction) finds it on the
17 flops of ``u_lane_p1_s1.req_data_out``, at 571.2 ps nominal, behind the
clock gate of that lane (section 8.2). In the release run of
commit 6604589 (run emp_top r22) the same check read 596.6 ps and
89.6 ps. Slice 3's registers are clocked 9 ps to 24 ps later than the
other three slices' at SS (section 7.2).


2.3 Sinks by kind
=================

The flow's final stage of run emp_top r25 reports the nominal arrival
at SS, without derate, counted from the clock port, on the final
extraction after its third ECO round. The figures are listed below.

============  ==========================================  =====  ===============  =========
Clock         Sinks                                       Count  Min to max (ps)  Mean (ps)
============  ==========================================  =====  ===============  =========
``clk``       Top flops                                   4,536  468.2 to 571.2   496.8
``clk``       Register-file clock pins                    40     478.3 to 506.1   488.5
``clk``       Slice clock pins                            4      238.4 to 259.0   249.0
``clk``       Slice leaves, pin plus the view's 247.4 ps  4      485.8 to 506.4   not reported
``clk``       Every top sink                              4,580  238.4 to 571.2   496.5
``mgmt_clk``  Flops                                       305    186.4 to 336.2   315.9
============  ==========================================  =====  ===============  =========

Inside the slice, the final stage of run emp_slice r22 placed the flop
clock pins 218.7 ps to 248.6 ps and the SRAM clock pins 243.5 ps to 249.0 ps after the
slice's clock pin, nominal at SS.

The plan (section 4) places every sink in one window at SS, which ends at
571 ps nominal so that the 5% late derate keeps the 600 ps limit. In the
release run the top's flops lie between 468.2 ps and 571.2 ps nominal, so
that the latest of them ends 0.2 ps past the window, and the four slice
pins lie within 20.6 ps of each other. In run emp_top r22 the top's flops
ended at 544.7 ps and the slice pins lay within 17.9 ps. The flat timing
of the release run reads the latest ``clk`` sink beyond the 600 ps limit
at SS (section 2.2).


2.4 Clock, reset and test pins
==============================

The clock, reset and test pins are listed below with their hook-up. Their
places on the edges are given in section 9.1.

==============  ============  ==================================================================
Pin             Edge          Hook-up
==============  ============  ==================================================================
``clk``         north centre  Core clock, 1.2 GHz
``rst_n``       north centre  Core reset, active low, asserted at any time, for any length
``mgmt_clk``    west          Management clock, 250 MHz, asynchronous to ``clk``
``mgmt_rst_n``  west          Management reset, active low, asserted at any time, for any length
``scan_en``     east          0 in functional operation, 1 in shift
``test_mode``   east          0 in functional operation, 1 in shift
``scan_in``     east          59 chain inputs, chain order in the interface document
``scan_out``    east          59 chain outputs
==============  ============  ==================================================================

While the control port is in use, ``clk`` must run at least three times as
fast as ``mgmt_clk``, as the interface document states in section 1.2. In
shift mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
at 1.


=================
3. Port Budgets
=================

The port budgets of the top are the specification's and stand as
``[[timing.port]]`` entries in ``signoff/emp_top.limits.toml`` and
``signoff/emp_top.toml``. Each is the delay outside the pool, as a minimum
and a maximum, counted from the reference register of section 2.1 at the
corner being timed. An input delay runs from that clock edge to the pin, and
an output delay from the pin to the capturing register outside. Every input
is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF. The
functional budgets of the stage and control ports stay in force in shift
mode. The budgets are listed below.

=======================================================  =====  =============  ==============  =============
Ports                                                    Mode   Reference      Input           Output
=======================================================  =====  =============  ==============  =============
Stage requests and ``stageN_rsp_ready``                  both   ``clk``        0 to 330 ps     none
Stage results and ``stageN_req_ready``                   both   ``clk``        none            0 to 375 ps
``ctl_req``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata``  both   ``mgmt_clk``   0 to 2.0 ns     none
``ctl_ack``, ``ctl_rdata``                               both   ``mgmt_clk``   none            0 to 2.0 ns
``scan_in``, ``scan_out``                                func   chain's clock  30 to 100 ps    0 to 100 ps
``scan_in``, ``scan_out``                                shift  chain's clock  30 to 2,000 ps  0 to 2,000 ps
=======================================================  =====  =============  ==============  =============

Scan chain 10 holds the management flops and counts from ``mgmt_clk``, and
every other chain counts from ``clk``. ``clk``, ``mgmt_clk``, ``rst_n``,
``mgmt_rst_n``, ``scan_en`` and ``test_mode`` have no budget and are
driven by a ``BUFx2_ASAP7_75t_R`` as well.

Every stage output comes from a register, and every stage input goes to
one, except ``stageN_rsp_ready``, which passes one gate level. In the
top's sign-off of the release run (run emp_top r25) every one of the 42
slack items passes, in both modes at SS, TT and FF, those of the stage and
control ports included. The worst setup slack is +5.7 ps at SS, on a lane
register into ``u_slice0/lane3_req_tag[2]``, and the worst hold slack is
+11.4 ps at FF. Paths that touch a register file are estimates
(section 8.1).


===========
4. Resets
===========

Each reset is captured asynchronously, so that a pulse of any length is
kept, and passes through two ordinary flops of its own clock
(``emp_reset_sync``), so that it asserts and releases on a clock edge. The
clock of a domain must run while its reset is asserted. Every other flop
takes a synchronous reset from the last of those flops. In the core,
``emp_reset_ctl`` holds the top's logic for 16 cycles after the
synchronized release, and drives each slice's ``rst_n`` from two register
stages after an 8-cycle hold. Every slice therefore enters and leaves its
own reset while the top is still held, so no old result or credit can reach
the restarted top.

Edges are counted as in the interface document, section 7, from the first
edge of the reset's own clock at which the pin is sampled low, or high for
a release. The edges at which the RTL acts are listed below. The interface
document gives the bounds that the testbench checks.

=======================  ====================================================  ====
Reset                    Event                                                 Edge
=======================  ====================================================  ====
``rst_n`` asserted       ``stageN_req_ready`` low, top reset registers set     3rd
``rst_n`` asserted       ``stageN_rsp_valid`` low, slice resets asserted       4th
``rst_n`` released       Slices leave reset                                    14th
``rst_n`` released       Top reset registers clear                             21st
``mgmt_rst_n`` asserted  ``ctl_ack`` low                                       3rd
``mgmt_rst_n`` released  A held request to a staging register is acknowledged  5th
=======================  ====================================================  ====


4.1 Core reset alone
====================

A pulse on ``rst_n`` has the following effects:

* ``stageN_req_ready`` falls on every port, so no request transfers into
  logic that is in reset, and then ``stageN_rsp_valid`` falls.
* Every lookup whose result has not transferred is dropped and returns no
  result. Reorder tags and lane credits are reloaded, and the slices empty
  their lane buffers.
* Every ``PORT_CFG_P`` returns to its reset value, the four banks of slice
  P with the enable at 0.
* The SRAM contents and the staging registers are kept.
* The management domain keeps running. Accesses to staging registers
  complete. An access to ``COMMIT`` or ``PORT_CFG_P`` that reaches the core
  while it is in reset waits and is carried out after the core leaves
  reset. An access that the core had taken before the reset finishes with
  its own data, because the core's acknowledge and read data are kept while
  the request is high.

No lookup transfers after a core reset until software has written
``PORT_CFG_P`` with the enable set. That write may be issued at any time,
also while the core is in reset. ``stageN_req_ready`` rises at the third
``clk`` edge after the core takes the write, which can be before
``ctl_ack`` rises. A stage request held high from the first cycle after the
reset ends waits for it.


4.2 Management reset alone
==========================

A pulse on ``mgmt_rst_n`` has the following effects:

* ``ctl_ack`` falls, and no access completes while the management logic is
  in reset.
* An open access is abandoned and its request to the core is withdrawn. A
  write to ``COMMIT`` or ``PORT_CFG_P`` is carried out once or not at all,
  and read data is lost.
* The staging registers and the staged command keep their values.
* The core is not affected. Lookups continue, and ``PORT_CFG_P`` and the
  SRAM are unchanged.

If ``ctl_req`` is high when the management logic leaves reset, the access is
taken as a new one, so an abandoned write to ``COMMIT`` or ``PORT_CFG_P``
can be carried out twice in all. An access to a staging register is
acknowledged at the fifth edge after the release. An access to ``COMMIT``
or ``PORT_CFG_P`` starts no earlier than the fourth edge after the
management logic leaves reset, and only when the core's acknowledge of the
abandoned access is seen low. It then completes normally.


4.3 Power-up and release order
==============================

At power-up both resets must be asserted with both clocks running. The
core's acknowledge register has no reset and clears only when it sees the
management side's request low, which the management reset clears. The two
resets can be released in either order, because a core access waits for the
core to leave reset. The pool is then brought up as the interface document
sets out in section 7.3: the staging registers are written, then every
bucket of each port's group, and then ``PORT_CFG_P`` with its group and the
enable set.


======================
5. Power and IR Drop
======================

The pool has one supply, ``VDD`` with ``VSS``. The top's grid reaches M9
and feeds each slice through its M7 straps, which land on the slice's M6
supply pins.


5.1 Supply points
=================

The top grid is fed at the chip's bumps. Sign-off models each bump as
source points on the M9 strap under it, as set in the ``[power]`` table of
``signoff/emp_top.toml``. The model is listed below, with positions from the
top's south-west corner.

==========================  ======================  ======================
Item                        VDD                     VSS
==========================  ======================  ======================
Bump pitch                  50 um square            50 um square
Pad centres (um)            37.5 + 50i, 17.5 + 50j  12.5 + 50i, 42.5 + 50j
Pads                        80 (16 x 5)             68 (17 x 4)
Pad width                   16 um                   16 um
Points per pad              3, 6 um apart on M9     3, 6 um apart on M9
Source points               240                     204
Offset from the other rail  25 um in x and y        25 um in x and y
==========================  ======================  ======================



5.2 Power
=========

The release run's sign-off (runs emp_slice r22 and emp_top r25) measured
the power of each level with the
activity of the workload run (``+test=workload``, functional mode, TT,
``clk`` at 833 ps, ``mgmt_clk`` at 4 ns). The top counts each slice with
the power of its own run, its SRAMs included. The activity comes from a
run without cell delays, so glitch power is left out. The power is listed
below by part. Both rails carry the whole of it.

========================================  ==========
Part                                      Power (mW)
========================================  ==========
Slices, 4 x 57.66 mW (run emp_slice r22)  230.64
Register files, 20 ``fakeregfile_32x46``  141.75
Top cells, clock network                  7.79
Top cells, sequential                     4.81
Top cells, combinational                  1.07
Total, ``VDD`` and ``VSS`` each           386.07
========================================  ==========

The register files' share is the check's macro power of 372.40 mW less
the slices. Of it, 129.17 mW is the internal power that
the register file's typical Liberty view gives at the workload's activity,
where the specification assumes 0.5 mW for each macro. The figure is an
estimate (section 8).


5.3 Static IR drop
==================

The specification's 3% of each rail is shared between the levels, because
their drops add: 0.5% inside the slice and 2.5% in the top grid. The top's
drop is measured by two checks, which differ in the register files' power.
Sign-off counts each register file at its typical Liberty power plus
0.5 mW. The own check (``make ir-spec``, OpenROAD's analysis fed at the
points of section 5.1) counts each register file at the specification's
0.5 mW and each slice at its sign-off power, with OpenSTA's default
activity for the cells. Its figures below are from the release run, when
it left the slices without power. On the routed top of run emp_top r29,
with each slice at 57.66 mW, it reads 2.295% (16.07 mV) on ``VDD`` and
1.919% (13.43 mV) on ``VSS``, against 2.5%. The static drop of each level
in the release run is listed below. The top's figures are
against the 0.70 V of the analysis, with ideal supplies at the points of
section 5.1.

=====  =============  =========  =======  ================  =====
Level  Run            Check      Rail     Worst drop        Share
=====  =============  =========  =======  ================  =====
Slice  emp_slice r22  Sign-off   ``VDD``  0.28% (1.95 mV)   0.5%
Slice  emp_slice r22  Sign-off   ``VSS``  0.29% (2.06 mV)   0.5%
Top    emp_top r25    Sign-off   ``VDD``  6.48% (45.3 mV)   2.5%
Top    emp_top r25    Sign-off   ``VSS``  4.49% (31.4 mV)   2.5%
Top    emp_top r25    Own check  ``VDD``  1.81% (12.66 mV)  2.5%
Top    emp_top r25    Own check  ``VSS``  1.80% (12.63 mV)  2.5%
=====  =============  =========  =======  ================  =====

The slice meets its share. At sign-off the top fails its share on both
rails, worst at the register files (``u_port1.u_handle_rf`` at 313.486 um,
194.304 um on ``VDD`` and ``u_port2.u_result_rf2`` at 538.450 um,
193.536 um on ``VSS``), so the pool does not meet the specification's 3%
per rail at sign-off, and the check stands open as a tool item
(section 8.2). With the register files at 0.5 mW the top meets its share,
worst in the band above the slices, at a hold buffer (309.123 um,
201.150 um) on ``VDD`` and at the read-clock buffer of
``u_port3.u_handle_rf`` (724.815 um, 201.420 um) on ``VSS``. The slice
and top drops together then come to 2.09% on ``VDD`` and 2.10% on
``VSS``, inside 3%. Every figure of this section rests on the register
files' typical views and is an estimate (section 8.1).

The top grid has M5 and M6 straps at a 5.4 um pitch, M7 and M8 at 12.5 um
and an M5 grid of 1.35 um over each register file. The slice grid's north
halo is 0.81 um, so that the first row's ``VSS`` rail above each slice
gets its M5 stacks along the slice.


===================
6. Slice Abstract
===================

The slice abstract of run emp_slice r22 has the figures below. They have
not changed since run emp_slice r08.

==================================  =======================================================
Item                                Value
==================================  =======================================================
Outline                             200.016 um x 145.800 um, class BLOCK
Signal pins                         667, on M5 at the north edge, 0.288 um pitch
Supply pins                         ``VDD`` and ``VSS``, 27 horizontal M6 straps each across
                                    the full width, 0.288 um wide on a 5.4 um pitch
Obstructions                        M1 to M6 over the whole outline
Orientation in the top              R0 in every position
==================================  =======================================================

The signal pins run from west to east in the groups below. Within a lane the
order is ``req_valid``, ``req_tag``, ``req_bank``, ``req_row``, ``req_key``,
``credit``, ``rsp_valid``, ``rsp_tag``, ``rsp_hit``, ``rsp_action``,
``rsp_location``, ``rsp_ecc_corrected`` and ``rsp_ecc_error``, every bus
from bit 0 upward. Positions are pin centres from the slice's west edge.

=========================================================  =====  ======================
Group                                                      Pins   Position (um)
=========================================================  =====  ======================
Lane 0                                                     93     4.092 to 30.588
Lane 1                                                     93     30.876 to 57.372
``wr_valid``, ``wr_bank``, ``wr_row``                      11     57.660 to 60.540
``wr_data[0]`` to ``wr_data[127]``                         128    60.828 to 97.404
``rst_n``, ``scan_en``, ``test_mode``, ``clk``,            28     97.692 to 105.468
``scan_in``, ``scan_out``
``wr_data[128]`` to ``wr_data[255]``                       128    105.756 to 142.332
Lane 2                                                     93     142.620 to 169.116
Lane 3                                                     93     169.404 to 195.900
=========================================================  =====  ======================

``clk`` lies at 98.556 um. The top's lane wires reach a slice only through
its north edge, and the top's M7 straps land on the slice's M6 supply pins.
The slices stand on the top's south edge at 208.080 um steps, slice 0 flush
with the west edge, with plain channels of 8.064 um between them (runs
emp_top r07 and r15).



==================================
7. Slice Budgets and Flat Timing
==================================

7.1 Budgets
===========

The slice's port budgets are one set for all four positions and both modes,
with one entry for each port field, and stand in ``signoff/emp_slice.toml``
and the slice's SDCs. Each counts from the mean clock arrival at the
slice's own registers, late for a maximum and early for a minimum. Every
input, ``clk`` included, is driven by a ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF. The slice of the release run, emp_slice r22, was
signed off with them. The set is listed below.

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

The top must deliver each slice input inside its range after the mean
clock arrival at the slice's registers, and must capture each slice output
with no more than the output maximum of its own wire, logic and setup, and
no less than the output minimum. The derivation of the set is given in the
specification, section 8.


7.2 Flat figures
================

``make flat-timing`` ran on the sign-off netlists and parasitics of both
levels in the release run, each mode and corner in a session of its own,
all four side by side. It judges every boundary path of each slice against
the budget of its port, from the mean clock arrival of that slice's
registers. The functional session at SS was stopped by the script's
3,600 s time-out, and the make step failed after 4,209 s. That session was
then run again alone, on the release run's databases, with a 7,200 s
deadline (``scripts/flat_timing.py --modes func --corners slow``), and
wrote its reports to ``build/flat/func_slow``. The functional SS figures
below come from that rerun, not from the make step. The figures of the
whole design are listed below.

==========================  ============  ============  ============  ============
Figure                      func, SS      func, FF      shift, SS     shift, FF
==========================  ============  ============  ============  ============
Verdict                     FLAT FAIL     FLAT PASS     FLAT PASS     FLAT PASS
Setup WNS                   +4.5 ps       +201.7 ps     +614.1 ps     +722.3 ps
Hold WNS                    +25.1 ps      +11.4 ps      +27.9 ps      +8.0 ps
Boundary paths over budget  0 of 5,120    0 of 5,120    0 of 1,272    0 of 1,272
Clock limits missed         1             0             not checked   not checked
==========================  ============  ============  ============  ============

The functional session at SS fails on the clock limits alone. Its
latest ``clk`` sink reads 625.1 ps against the 600 ps limit and the skew
of ``clk`` 116.7 ps against 100 ps (section 2.2). The clock limits are
checked in functional mode only. The worst setup path lies inside
slice 3, and at equal slack inside slices 0 and 1, from
``u_bank1.entry_request_key[18]`` to ``u_result.rsp_action[28]``, the
path family on which the slice's own sign-off is closest.

The mean clock arrivals of each slice's registers, from which its boundary
figures count, are listed below for the functional mode.

=====  =============  ============  =============  ============
Slice  SS early (ps)  SS late (ps)  FF early (ps)  FF late (ps)
=====  =============  ============  =============  ============
0      467.6          540.7         302.3          346.7
1      464.9          537.9         301.7          346.2
2      455.7          527.7         294.7          338.8
3      476.6          551.7         304.0          349.3
=====  =============  ============  =============  ============

Slice 3 is clocked 9 ps to 24 ps later than the other three at SS. The
room of each port field against its budget is tabulated in the
specification, section 8, from the flat timing of run emp_top r22. In the
release run the least room is 10.9 ps, on the request tag of lane 3 into
slice 0 at SS (``lane3_req_tag[2]``), and 13.4 ps on the write data into
slice 3 (``wr_data[15]``).


=============================
8. Estimates and Open Items
=============================

8.1 Estimates
=============

The SRAM (``fakeram_256x128``) and the register file
(``fakeregfile_32x46``) have only typical Liberty views. The constraints of
both levels and the flat timing derate their cell arcs by 10% each way
(0.90 early and 1.10 late), at every corner. The figures below rest on
those views and are estimates:

* Every slack of a path through an SRAM or register-file arc, in the
  sign-off of both levels and in the flat timing of the release run. The
  slice's setup slack of +2.37 ps at SS is thin, and every path that
  touches an SRAM is timed on its typical view.
* The clock arrivals at the 72 macro clock pins of section 2, whose loads
  come from the same views.
* The slice's power, which holds its SRAMs, and the register files' power
  (section 5.2), and with them the static drops of section 5.3.


8.2 Open items
==============

The items that stand open in ``signoff/pending`` after the release run are
listed below.

======================  =======================  ========================================================
Key                     Item                     Figure and run
======================  =======================  ========================================================
``emp_top:ir``          Top static drop against  Sign-off counts each register file at its Liberty
                        its 2.5% share           power plus 0.5 mW: 6.48% on ``VDD``, 4.49% on
                                                 ``VSS``. Own check at 0.5 mW each: 1.81% and 1.80%.
                                                 Run emp_top r25 (section 5.3). Open as a tool item
``flat_timing``         Flat clock limits        ``clk`` insertion 625.1 ps and skew 116.7 ps at SS in
                                                 functional mode, against 600 ps and 100 ps, on the
                                                 gated branch of the lane from port 1 to slice 1.
                                                 Run emp_top r25 (section 2.2)
``release_1_0``         Release 1.0              Not made, because the top is not signed off and flat
                                                 timing fails
======================  =======================  ========================================================

The top's slack item is closed. After run emp_top r22 it had stood open
on one write-bus path into slice 3, at -14.5 ps of setup on the slice's
Liberty view. In run emp_top r25 every slack item passes (section 3).

The clock limits of the flat timing are no sign-off check and stand in
``signoff/pending`` under the key ``flat_timing``. In the release run the
latest ``clk`` sink at SS lies 25.1 ps beyond the specification's
insertion limit, and the skew of ``clk`` 16.7 ps beyond its limit
(section 2.2). The latest sinks are the 17 flops of one leaf below the
clock gate of the lane from port 1 to slice 1. The gate hangs on a
register-tree leaf 108 um to its west, whose wire takes 51 ps, and two
leaf delay links below it stay in place after routing. Until the top's
sign-off passes, the integrator must take the top as not signed off.

The release run was not one uninterrupted ``make signoff``. The detailed
route of the top's second ECO round stopped in its first attempt on a pin
without access, and its second attempt was run outside make with the
flow's own command (``openroad -threads 12 flow/emp_top/eco.tcl``). The
make was then started again and kept that database. The functional flat
session at SS was run again after its time-out (section 7.2). The top's
``signoff run --release`` was started twice beside the run and was
stopped both times by a memory guard, so it did not run on this build.
The slice's ``signoff run --release`` on run emp_slice r22 gave
``SIGNOFF PASS``.

The steps of the release run ended as listed below, with their wall times.
The make ended with ``signoff_all: FAIL, 1 steps failed: flat_timing``.

==============  ======  =========
Step            Result  Wall time
==============  ======  =========
slice_build     pass    0 s
four_state      pass    6 s
top_build       pass    4,758 s
slice_signoff   pass    3,124 s
slice_check     pass    3 s
flat_timing     FAIL    4,209 s
scan_shift      pass    424 s
slvt            pass    1 s
ir_spec         pass    1,018 s
top_signoff     pass    6,817 s
top_check       pass    46 s
handoff         pass    331 s
==============  ======  =========

The slice's build kept the database of the run's first start, whose build
took 6,172 s. The top's wall time covers only the last start of the make,
which kept the second ECO round's database and ran the extraction after
it, the third round, the final stage, the GDS and the views. The earlier starts are recorded in
``runs/release_r25.rst``. The ``top_signoff`` step passes on the verdict
``SIGNOFF OPEN``, which leaves ``ir`` open. The flat timing step failed on
the time-out of its functional SS session.


=========
9. Pins
=========

9.1 Clock, reset, control and test pins
=======================================

``rst_n`` and ``clk`` lie at the centre of the north edge on M5, ``rst_n``
to the west. The control port and the management pins lie on the west
edge, and the test ports on the east edge, on M4 at a 0.576 um pitch,
centred in the band above the slices. They run from south to north in the
order below, every bus from bit 0 upward. Their positions stand in the
top's abstract and are not repeated here.

====  ========================================================
Edge  Pins, south to north
====  ========================================================
west  ``ctl_req``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata``,
      ``mgmt_clk``, ``mgmt_rst_n``, ``ctl_ack``, ``ctl_rdata``
east  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
====  ========================================================


9.2 Stage port order
====================

Each stage group holds 136 pins on the north edge, on M5 at a 0.576 um
pitch, centred over the slice of the same number. Groups lie in stage order
from west to east. Within a group the pins run from west to east in the
order below, every bus from bit 0 upward.

====  ============================  =====  ===  =============
Step  Signal                        Width  Dir  Pins in group
====  ============================  =====  ===  =============
1     ``stageN_req_valid``          1      in   1
2     ``stageN_req_bucket``         12     in   2 to 13
3     ``stageN_req_key``            40     in   14 to 53
4     ``stageN_req_handle``         24     in   54 to 77
5     ``stageN_req_ready``          1      out  78
6     ``stageN_rsp_ready``          1      in   79
7     ``stageN_rsp_valid``          1      out  80
8     ``stageN_rsp_handle``         24     out  81 to 104
9     ``stageN_rsp_hit``            1      out  105
10    ``stageN_rsp_action``         15     out  106 to 120
11    ``stageN_rsp_location``       14     out  121 to 134
12    ``stageN_rsp_ecc_corrected``  1      out  135
13    ``stageN_rsp_ecc_error``      1      out  136
====  ============================  =====  ===  =============

The groups of the release run's routed top span the positions below, as
pin centres from the top's west edge. Every stage pin lies at
235.392 um from the south edge.

=====  ====  ======================
Stage  Pins  First to last pin (um)
=====  ====  ======================
0      136   61.116 to 138.876
1      136   269.196 to 346.956
2      136   477.276 to 555.036
3      136   685.356 to 763.116
=====  ====  ======================


9.3 Stage pin positions
=======================

The table below is generated by ``scripts/handoff_pins.tcl`` from the routed
top database of the release run, run emp_top r25, and ``make handoff``
writes it to ``build/handoff/emp_top/stage_pins.rst`` with a CSV copy
beside it. It is copied here unchanged.

.. Generated by scripts/handoff_pins.tcl from the routed top database. Do not edit.

The stage pins of the routed top are listed below from west to east. Positions
are pin centres in um from the top's south-west corner.

=====  ============================  =========  =====  =========  =========
Order  Pin                           Direction  Layer     X (um)     Y (um)
=====  ============================  =========  =====  =========  =========
1      ``stage0_req_valid``          input      M5        61.116    235.392
2      ``stage0_req_bucket[0]``      input      M5        61.692    235.392
3      ``stage0_req_bucket[1]``      input      M5        62.268    235.392
4      ``stage0_req_bucket[2]``      input      M5        62.844    235.392
5      ``stage0_req_bucket[3]``      input      M5        63.420    235.392
6      ``stage0_req_bucket[4]``      input      M5        63.996    235.392
7      ``stage0_req_bucket[5]``      input      M5        64.572    235.392
8      ``stage0_req_bucket[6]``      input      M5        65.148    235.392
9      ``stage0_req_bucket[7]``      input      M5        65.724    235.392
10     ``stage0_req_bucket[8]``      input      M5        66.300    235.392
11     ``stage0_req_bucket[9]``      input      M5        66.876    235.392
12     ``stage0_req_bucket[10]``     input      M5        67.452    235.392
13     ``stage0_req_bucket[11]``     input      M5        68.028    235.392
14     ``stage0_req_key[0]``         input      M5        68.604    235.392
15     ``stage0_req_key[1]``         input      M5        69.180    235.392
16     ``stage0_req_key[2]``         input      M5        69.756    235.392
17     ``stage0_req_key[3]``         input      M5        70.332    235.392
18     ``stage0_req_key[4]``         input      M5        70.908    235.392
19     ``stage0_req_key[5]``         input      M5        71.484    235.392
20     ``stage0_req_key[6]``         input      M5        72.060    235.392
21     ``stage0_req_key[7]``         input      M5        72.636    235.392
22     ``stage0_req_key[8]``         input      M5        73.212    235.392
23     ``stage0_req_key[9]``         input      M5        73.788    235.392
24     ``stage0_req_key[10]``        input      M5        74.364    235.392
25     ``stage0_req_key[11]``        input      M5        74.940    235.392
26     ``stage0_req_key[12]``        input      M5        75.516    235.392
27     ``stage0_req_key[13]``        input      M5        76.092    235.392
28     ``stage0_req_key[14]``        input      M5        76.668    235.392
29     ``stage0_req_key[15]``        input      M5        77.244    235.392
30     ``stage0_req_key[16]``        input      M5        77.820    235.392
31     ``stage0_req_key[17]``        input      M5        78.396    235.392
32     ``stage0_req_key[18]``        input      M5        78.972    235.392
33     ``stage0_req_key[19]``        input      M5        79.548    235.392
34     ``stage0_req_key[20]``        input      M5        80.124    235.392
35     ``stage0_req_key[21]``        input      M5        80.700    235.392
36     ``stage0_req_key[22]``        input      M5        81.276    235.392
37     ``stage0_req_key[23]``        input      M5        81.852    235.392
38     ``stage0_req_key[24]``        input      M5        82.428    235.392
39     ``stage0_req_key[25]``        input      M5        83.004    235.392
40     ``stage0_req_key[26]``        input      M5        83.580    235.392
41     ``stage0_req_key[27]``        input      M5        84.156    235.392
42     ``stage0_req_key[28]``        input      M5        84.732    235.392
43     ``stage0_req_key[29]``        input      M5        85.308    235.392
44     ``stage0_req_key[30]``        input      M5        85.884    235.392
45     ``stage0_req_key[31]``        input      M5        86.460    235.392
46     ``stage0_req_key[32]``        input      M5        87.036    235.392
47     ``stage0_req_key[33]``        input      M5        87.612    235.392
48     ``stage0_req_key[34]``        input      M5        88.188    235.392
49     ``stage0_req_key[35]``        input      M5        88.764    235.392
50     ``stage0_req_key[36]``        input      M5        89.340    235.392
51     ``stage0_req_key[37]``        input      M5        89.916    235.392
52     ``stage0_req_key[38]``        input      M5        90.492    235.392
53     ``stage0_req_key[39]``        input      M5        91.068    235.392
54     ``stage0_req_handle[0]``      input      M5        91.644    235.392
55     ``stage0_req_handle[1]``      input      M5        92.220    235.392
56     ``stage0_req_handle[2]``      input      M5        92.796    235.392
57     ``stage0_req_handle[3]``      input      M5        93.372    235.392
58     ``stage0_req_handle[4]``      input      M5        93.948    235.392
59     ``stage0_req_handle[5]``      input      M5        94.524    235.392
60     ``stage0_req_handle[6]``      input      M5        95.100    235.392
61     ``stage0_req_handle[7]``      input      M5        95.676    235.392
62     ``stage0_req_handle[8]``      input      M5        96.252    235.392
63     ``stage0_req_handle[9]``      input      M5        96.828    235.392
64     ``stage0_req_handle[10]``     input      M5        97.404    235.392
65     ``stage0_req_handle[11]``     input      M5        97.980    235.392
66     ``stage0_req_handle[12]``     input      M5        98.556    235.392
67     ``stage0_req_handle[13]``     input      M5        99.132    235.392
68     ``stage0_req_handle[14]``     input      M5        99.708    235.392
69     ``stage0_req_handle[15]``     input      M5       100.284    235.392
70     ``stage0_req_handle[16]``     input      M5       100.860    235.392
71     ``stage0_req_handle[17]``     input      M5       101.436    235.392
72     ``stage0_req_handle[18]``     input      M5       102.012    235.392
73     ``stage0_req_handle[19]``     input      M5       102.588    235.392
74     ``stage0_req_handle[20]``     input      M5       103.164    235.392
75     ``stage0_req_handle[21]``     input      M5       103.740    235.392
76     ``stage0_req_handle[22]``     input      M5       104.316    235.392
77     ``stage0_req_handle[23]``     input      M5       104.892    235.392
78     ``stage0_req_ready``          output     M5       105.468    235.392
79     ``stage0_rsp_ready``          input      M5       106.044    235.392
80     ``stage0_rsp_valid``          output     M5       106.620    235.392
81     ``stage0_rsp_handle[0]``      output     M5       107.196    235.392
82     ``stage0_rsp_handle[1]``      output     M5       107.772    235.392
83     ``stage0_rsp_handle[2]``      output     M5       108.348    235.392
84     ``stage0_rsp_handle[3]``      output     M5       108.924    235.392
85     ``stage0_rsp_handle[4]``      output     M5       109.500    235.392
86     ``stage0_rsp_handle[5]``      output     M5       110.076    235.392
87     ``stage0_rsp_handle[6]``      output     M5       110.652    235.392
88     ``stage0_rsp_handle[7]``      output     M5       111.228    235.392
89     ``stage0_rsp_handle[8]``      output     M5       111.804    235.392
90     ``stage0_rsp_handle[9]``      output     M5       112.380    235.392
91     ``stage0_rsp_handle[10]``     output     M5       112.956    235.392
92     ``stage0_rsp_handle[11]``     output     M5       113.532    235.392
93     ``stage0_rsp_handle[12]``     output     M5       114.108    235.392
94     ``stage0_rsp_handle[13]``     output     M5       114.684    235.392
95     ``stage0_rsp_handle[14]``     output     M5       115.260    235.392
96     ``stage0_rsp_handle[15]``     output     M5       115.836    235.392
97     ``stage0_rsp_handle[16]``     output     M5       116.412    235.392
98     ``stage0_rsp_handle[17]``     output     M5       116.988    235.392
99     ``stage0_rsp_handle[18]``     output     M5       117.564    235.392
100    ``stage0_rsp_handle[19]``     output     M5       118.140    235.392
101    ``stage0_rsp_handle[20]``     output     M5       118.716    235.392
102    ``stage0_rsp_handle[21]``     output     M5       119.292    235.392
103    ``stage0_rsp_handle[22]``     output     M5       119.868    235.392
104    ``stage0_rsp_handle[23]``     output     M5       120.444    235.392
105    ``stage0_rsp_hit``            output     M5       121.020    235.392
106    ``stage0_rsp_action[0]``      output     M5       121.596    235.392
107    ``stage0_rsp_action[1]``      output     M5       122.172    235.392
108    ``stage0_rsp_action[2]``      output     M5       122.748    235.392
109    ``stage0_rsp_action[3]``      output     M5       123.324    235.392
110    ``stage0_rsp_action[4]``      output     M5       123.900    235.392
111    ``stage0_rsp_action[5]``      output     M5       124.476    235.392
112    ``stage0_rsp_action[6]``      output     M5       125.052    235.392
113    ``stage0_rsp_action[7]``      output     M5       125.628    235.392
114    ``stage0_rsp_action[8]``      output     M5       126.204    235.392
115    ``stage0_rsp_action[9]``      output     M5       126.780    235.392
116    ``stage0_rsp_action[10]``     output     M5       127.356    235.392
117    ``stage0_rsp_action[11]``     output     M5       127.932    235.392
118    ``stage0_rsp_action[12]``     output     M5       128.508    235.392
119    ``stage0_rsp_action[13]``     output     M5       129.084    235.392
120    ``stage0_rsp_action[14]``     output     M5       129.660    235.392
121    ``stage0_rsp_location[0]``    output     M5       130.236    235.392
122    ``stage0_rsp_location[1]``    output     M5       130.812    235.392
123    ``stage0_rsp_location[2]``    output     M5       131.388    235.392
124    ``stage0_rsp_location[3]``    output     M5       131.964    235.392
125    ``stage0_rsp_location[4]``    output     M5       132.540    235.392
126    ``stage0_rsp_location[5]``    output     M5       133.116    235.392
127    ``stage0_rsp_location[6]``    output     M5       133.692    235.392
128    ``stage0_rsp_location[7]``    output     M5       134.268    235.392
129    ``stage0_rsp_location[8]``    output     M5       134.844    235.392
130    ``stage0_rsp_location[9]``    output     M5       135.420    235.392
131    ``stage0_rsp_location[10]``   output     M5       135.996    235.392
132    ``stage0_rsp_location[11]``   output     M5       136.572    235.392
133    ``stage0_rsp_location[12]``   output     M5       137.148    235.392
134    ``stage0_rsp_location[13]``   output     M5       137.724    235.392
135    ``stage0_rsp_ecc_corrected``  output     M5       138.300    235.392
136    ``stage0_rsp_ecc_error``      output     M5       138.876    235.392
137    ``stage1_req_valid``          input      M5       269.196    235.392
138    ``stage1_req_bucket[0]``      input      M5       269.772    235.392
139    ``stage1_req_bucket[1]``      input      M5       270.348    235.392
140    ``stage1_req_bucket[2]``      input      M5       270.924    235.392
141    ``stage1_req_bucket[3]``      input      M5       271.500    235.392
142    ``stage1_req_bucket[4]``      input      M5       272.076    235.392
143    ``stage1_req_bucket[5]``      input      M5       272.652    235.392
144    ``stage1_req_bucket[6]``      input      M5       273.228    235.392
145    ``stage1_req_bucket[7]``      input      M5       273.804    235.392
146    ``stage1_req_bucket[8]``      input      M5       274.380    235.392
147    ``stage1_req_bucket[9]``      input      M5       274.956    235.392
148    ``stage1_req_bucket[10]``     input      M5       275.532    235.392
149    ``stage1_req_bucket[11]``     input      M5       276.108    235.392
150    ``stage1_req_key[0]``         input      M5       276.684    235.392
151    ``stage1_req_key[1]``         input      M5       277.260    235.392
152    ``stage1_req_key[2]``         input      M5       277.836    235.392
153    ``stage1_req_key[3]``         input      M5       278.412    235.392
154    ``stage1_req_key[4]``         input      M5       278.988    235.392
155    ``stage1_req_key[5]``         input      M5       279.564    235.392
156    ``stage1_req_key[6]``         input      M5       280.140    235.392
157    ``stage1_req_key[7]``         input      M5       280.716    235.392
158    ``stage1_req_key[8]``         input      M5       281.292    235.392
159    ``stage1_req_key[9]``         input      M5       281.868    235.392
160    ``stage1_req_key[10]``        input      M5       282.444    235.392
161    ``stage1_req_key[11]``        input      M5       283.020    235.392
162    ``stage1_req_key[12]``        input      M5       283.596    235.392
163    ``stage1_req_key[13]``        input      M5       284.172    235.392
164    ``stage1_req_key[14]``        input      M5       284.748    235.392
165    ``stage1_req_key[15]``        input      M5       285.324    235.392
166    ``stage1_req_key[16]``        input      M5       285.900    235.392
167    ``stage1_req_key[17]``        input      M5       286.476    235.392
168    ``stage1_req_key[18]``        input      M5       287.052    235.392
169    ``stage1_req_key[19]``        input      M5       287.628    235.392
170    ``stage1_req_key[20]``        input      M5       288.204    235.392
171    ``stage1_req_key[21]``        input      M5       288.780    235.392
172    ``stage1_req_key[22]``        input      M5       289.356    235.392
173    ``stage1_req_key[23]``        input      M5       289.932    235.392
174    ``stage1_req_key[24]``        input      M5       290.508    235.392
175    ``stage1_req_key[25]``        input      M5       291.084    235.392
176    ``stage1_req_key[26]``        input      M5       291.660    235.392
177    ``stage1_req_key[27]``        input      M5       292.236    235.392
178    ``stage1_req_key[28]``        input      M5       292.812    235.392
179    ``stage1_req_key[29]``        input      M5       293.388    235.392
180    ``stage1_req_key[30]``        input      M5       293.964    235.392
181    ``stage1_req_key[31]``        input      M5       294.540    235.392
182    ``stage1_req_key[32]``        input      M5       295.116    235.392
183    ``stage1_req_key[33]``        input      M5       295.692    235.392
184    ``stage1_req_key[34]``        input      M5       296.268    235.392
185    ``stage1_req_key[35]``        input      M5       296.844    235.392
186    ``stage1_req_key[36]``        input      M5       297.420    235.392
187    ``stage1_req_key[37]``        input      M5       297.996    235.392
188    ``stage1_req_key[38]``        input      M5       298.572    235.392
189    ``stage1_req_key[39]``        input      M5       299.148    235.392
190    ``stage1_req_handle[0]``      input      M5       299.724    235.392
191    ``stage1_req_handle[1]``      input      M5       300.300    235.392
192    ``stage1_req_handle[2]``      input      M5       300.876    235.392
193    ``stage1_req_handle[3]``      input      M5       301.452    235.392
194    ``stage1_req_handle[4]``      input      M5       302.028    235.392
195    ``stage1_req_handle[5]``      input      M5       302.604    235.392
196    ``stage1_req_handle[6]``      input      M5       303.180    235.392
197    ``stage1_req_handle[7]``      input      M5       303.756    235.392
198    ``stage1_req_handle[8]``      input      M5       304.332    235.392
199    ``stage1_req_handle[9]``      input      M5       304.908    235.392
200    ``stage1_req_handle[10]``     input      M5       305.484    235.392
201    ``stage1_req_handle[11]``     input      M5       306.060    235.392
202    ``stage1_req_handle[12]``     input      M5       306.636    235.392
203    ``stage1_req_handle[13]``     input      M5       307.212    235.392
204    ``stage1_req_handle[14]``     input      M5       307.788    235.392
205    ``stage1_req_handle[15]``     input      M5       308.364    235.392
206    ``stage1_req_handle[16]``     input      M5       308.940    235.392
207    ``stage1_req_handle[17]``     input      M5       309.516    235.392
208    ``stage1_req_handle[18]``     input      M5       310.092    235.392
209    ``stage1_req_handle[19]``     input      M5       310.668    235.392
210    ``stage1_req_handle[20]``     input      M5       311.244    235.392
211    ``stage1_req_handle[21]``     input      M5       311.820    235.392
212    ``stage1_req_handle[22]``     input      M5       312.396    235.392
213    ``stage1_req_handle[23]``     input      M5       312.972    235.392
214    ``stage1_req_ready``          output     M5       313.548    235.392
215    ``stage1_rsp_ready``          input      M5       314.124    235.392
216    ``stage1_rsp_valid``          output     M5       314.700    235.392
217    ``stage1_rsp_handle[0]``      output     M5       315.276    235.392
218    ``stage1_rsp_handle[1]``      output     M5       315.852    235.392
219    ``stage1_rsp_handle[2]``      output     M5       316.428    235.392
220    ``stage1_rsp_handle[3]``      output     M5       317.004    235.392
221    ``stage1_rsp_handle[4]``      output     M5       317.580    235.392
222    ``stage1_rsp_handle[5]``      output     M5       318.156    235.392
223    ``stage1_rsp_handle[6]``      output     M5       318.732    235.392
224    ``stage1_rsp_handle[7]``      output     M5       319.308    235.392
225    ``stage1_rsp_handle[8]``      output     M5       319.884    235.392
226    ``stage1_rsp_handle[9]``      output     M5       320.460    235.392
227    ``stage1_rsp_handle[10]``     output     M5       321.036    235.392
228    ``stage1_rsp_handle[11]``     output     M5       321.612    235.392
229    ``stage1_rsp_handle[12]``     output     M5       322.188    235.392
230    ``stage1_rsp_handle[13]``     output     M5       322.764    235.392
231    ``stage1_rsp_handle[14]``     output     M5       323.340    235.392
232    ``stage1_rsp_handle[15]``     output     M5       323.916    235.392
233    ``stage1_rsp_handle[16]``     output     M5       324.492    235.392
234    ``stage1_rsp_handle[17]``     output     M5       325.068    235.392
235    ``stage1_rsp_handle[18]``     output     M5       325.644    235.392
236    ``stage1_rsp_handle[19]``     output     M5       326.220    235.392
237    ``stage1_rsp_handle[20]``     output     M5       326.796    235.392
238    ``stage1_rsp_handle[21]``     output     M5       327.372    235.392
239    ``stage1_rsp_handle[22]``     output     M5       327.948    235.392
240    ``stage1_rsp_handle[23]``     output     M5       328.524    235.392
241    ``stage1_rsp_hit``            output     M5       329.100    235.392
242    ``stage1_rsp_action[0]``      output     M5       329.676    235.392
243    ``stage1_rsp_action[1]``      output     M5       330.252    235.392
244    ``stage1_rsp_action[2]``      output     M5       330.828    235.392
245    ``stage1_rsp_action[3]``      output     M5       331.404    235.392
246    ``stage1_rsp_action[4]``      output     M5       331.980    235.392
247    ``stage1_rsp_action[5]``      output     M5       332.556    235.392
248    ``stage1_rsp_action[6]``      output     M5       333.132    235.392
249    ``stage1_rsp_action[7]``      output     M5       333.708    235.392
250    ``stage1_rsp_action[8]``      output     M5       334.284    235.392
251    ``stage1_rsp_action[9]``      output     M5       334.860    235.392
252    ``stage1_rsp_action[10]``     output     M5       335.436    235.392
253    ``stage1_rsp_action[11]``     output     M5       336.012    235.392
254    ``stage1_rsp_action[12]``     output     M5       336.588    235.392
255    ``stage1_rsp_action[13]``     output     M5       337.164    235.392
256    ``stage1_rsp_action[14]``     output     M5       337.740    235.392
257    ``stage1_rsp_location[0]``    output     M5       338.316    235.392
258    ``stage1_rsp_location[1]``    output     M5       338.892    235.392
259    ``stage1_rsp_location[2]``    output     M5       339.468    235.392
260    ``stage1_rsp_location[3]``    output     M5       340.044    235.392
261    ``stage1_rsp_location[4]``    output     M5       340.620    235.392
262    ``stage1_rsp_location[5]``    output     M5       341.196    235.392
263    ``stage1_rsp_location[6]``    output     M5       341.772    235.392
264    ``stage1_rsp_location[7]``    output     M5       342.348    235.392
265    ``stage1_rsp_location[8]``    output     M5       342.924    235.392
266    ``stage1_rsp_location[9]``    output     M5       343.500    235.392
267    ``stage1_rsp_location[10]``   output     M5       344.076    235.392
268    ``stage1_rsp_location[11]``   output     M5       344.652    235.392
269    ``stage1_rsp_location[12]``   output     M5       345.228    235.392
270    ``stage1_rsp_location[13]``   output     M5       345.804    235.392
271    ``stage1_rsp_ecc_corrected``  output     M5       346.380    235.392
272    ``stage1_rsp_ecc_error``      output     M5       346.956    235.392
273    ``stage2_req_valid``          input      M5       477.276    235.392
274    ``stage2_req_bucket[0]``      input      M5       477.852    235.392
275    ``stage2_req_bucket[1]``      input      M5       478.428    235.392
276    ``stage2_req_bucket[2]``      input      M5       479.004    235.392
277    ``stage2_req_bucket[3]``      input      M5       479.580    235.392
278    ``stage2_req_bucket[4]``      input      M5       480.156    235.392
279    ``stage2_req_bucket[5]``      input      M5       480.732    235.392
280    ``stage2_req_bucket[6]``      input      M5       481.308    235.392
281    ``stage2_req_bucket[7]``      input      M5       481.884    235.392
282    ``stage2_req_bucket[8]``      input      M5       482.460    235.392
283    ``stage2_req_bucket[9]``      input      M5       483.036    235.392
284    ``stage2_req_bucket[10]``     input      M5       483.612    235.392
285    ``stage2_req_bucket[11]``     input      M5       484.188    235.392
286    ``stage2_req_key[0]``         input      M5       484.764    235.392
287    ``stage2_req_key[1]``         input      M5       485.340    235.392
288    ``stage2_req_key[2]``         input      M5       485.916    235.392
289    ``stage2_req_key[3]``         input      M5       486.492    235.392
290    ``stage2_req_key[4]``         input      M5       487.068    235.392
291    ``stage2_req_key[5]``         input      M5       487.644    235.392
292    ``stage2_req_key[6]``         input      M5       488.220    235.392
293    ``stage2_req_key[7]``         input      M5       488.796    235.392
294    ``stage2_req_key[8]``         input      M5       489.372    235.392
295    ``stage2_req_key[9]``         input      M5       489.948    235.392
296    ``stage2_req_key[10]``        input      M5       490.524    235.392
297    ``stage2_req_key[11]``        input      M5       491.100    235.392
298    ``stage2_req_key[12]``        input      M5       491.676    235.392
299    ``stage2_req_key[13]``        input      M5       492.252    235.392
300    ``stage2_req_key[14]``        input      M5       492.828    235.392
301    ``stage2_req_key[15]``        input      M5       493.404    235.392
302    ``stage2_req_key[16]``        input      M5       493.980    235.392
303    ``stage2_req_key[17]``        input      M5       494.556    235.392
304    ``stage2_req_key[18]``        input      M5       495.132    235.392
305    ``stage2_req_key[19]``        input      M5       495.708    235.392
306    ``stage2_req_key[20]``        input      M5       496.284    235.392
307    ``stage2_req_key[21]``        input      M5       496.860    235.392
308    ``stage2_req_key[22]``        input      M5       497.436    235.392
309    ``stage2_req_key[23]``        input      M5       498.012    235.392
310    ``stage2_req_key[24]``        input      M5       498.588    235.392
311    ``stage2_req_key[25]``        input      M5       499.164    235.392
312    ``stage2_req_key[26]``        input      M5       499.740    235.392
313    ``stage2_req_key[27]``        input      M5       500.316    235.392
314    ``stage2_req_key[28]``        input      M5       500.892    235.392
315    ``stage2_req_key[29]``        input      M5       501.468    235.392
316    ``stage2_req_key[30]``        input      M5       502.044    235.392
317    ``stage2_req_key[31]``        input      M5       502.620    235.392
318    ``stage2_req_key[32]``        input      M5       503.196    235.392
319    ``stage2_req_key[33]``        input      M5       503.772    235.392
320    ``stage2_req_key[34]``        input      M5       504.348    235.392
321    ``stage2_req_key[35]``        input      M5       504.924    235.392
322    ``stage2_req_key[36]``        input      M5       505.500    235.392
323    ``stage2_req_key[37]``        input      M5       506.076    235.392
324    ``stage2_req_key[38]``        input      M5       506.652    235.392
325    ``stage2_req_key[39]``        input      M5       507.228    235.392
326    ``stage2_req_handle[0]``      input      M5       507.804    235.392
327    ``stage2_req_handle[1]``      input      M5       508.380    235.392
328    ``stage2_req_handle[2]``      input      M5       508.956    235.392
329    ``stage2_req_handle[3]``      input      M5       509.532    235.392
330    ``stage2_req_handle[4]``      input      M5       510.108    235.392
331    ``stage2_req_handle[5]``      input      M5       510.684    235.392
332    ``stage2_req_handle[6]``      input      M5       511.260    235.392
333    ``stage2_req_handle[7]``      input      M5       511.836    235.392
334    ``stage2_req_handle[8]``      input      M5       512.412    235.392
335    ``stage2_req_handle[9]``      input      M5       512.988    235.392
336    ``stage2_req_handle[10]``     input      M5       513.564    235.392
337    ``stage2_req_handle[11]``     input      M5       514.140    235.392
338    ``stage2_req_handle[12]``     input      M5       514.716    235.392
339    ``stage2_req_handle[13]``     input      M5       515.292    235.392
340    ``stage2_req_handle[14]``     input      M5       515.868    235.392
341    ``stage2_req_handle[15]``     input      M5       516.444    235.392
342    ``stage2_req_handle[16]``     input      M5       517.020    235.392
343    ``stage2_req_handle[17]``     input      M5       517.596    235.392
344    ``stage2_req_handle[18]``     input      M5       518.172    235.392
345    ``stage2_req_handle[19]``     input      M5       518.748    235.392
346    ``stage2_req_handle[20]``     input      M5       519.324    235.392
347    ``stage2_req_handle[21]``     input      M5       519.900    235.392
348    ``stage2_req_handle[22]``     input      M5       520.476    235.392
349    ``stage2_req_handle[23]``     input      M5       521.052    235.392
350    ``stage2_req_ready``          output     M5       521.628    235.392
351    ``stage2_rsp_ready``          input      M5       522.204    235.392
352    ``stage2_rsp_valid``          output     M5       522.780    235.392
353    ``stage2_rsp_handle[0]``      output     M5       523.356    235.392
354    ``stage2_rsp_handle[1]``      output     M5       523.932    235.392
355    ``stage2_rsp_handle[2]``      output     M5       524.508    235.392
356    ``stage2_rsp_handle[3]``      output     M5       525.084    235.392
357    ``stage2_rsp_handle[4]``      output     M5       525.660    235.392
358    ``stage2_rsp_handle[5]``      output     M5       526.236    235.392
359    ``stage2_rsp_handle[6]``      output     M5       526.812    235.392
360    ``stage2_rsp_handle[7]``      output     M5       527.388    235.392
361    ``stage2_rsp_handle[8]``      output     M5       527.964    235.392
362    ``stage2_rsp_handle[9]``      output     M5       528.540    235.392
363    ``stage2_rsp_handle[10]``     output     M5       529.116    235.392
364    ``stage2_rsp_handle[11]``     output     M5       529.692    235.392
365    ``stage2_rsp_handle[12]``     output     M5       530.268    235.392
366    ``stage2_rsp_handle[13]``     output     M5       530.844    235.392
367    ``stage2_rsp_handle[14]``     output     M5       531.420    235.392
368    ``stage2_rsp_handle[15]``     output     M5       531.996    235.392
369    ``stage2_rsp_handle[16]``     output     M5       532.572    235.392
370    ``stage2_rsp_handle[17]``     output     M5       533.148    235.392
371    ``stage2_rsp_handle[18]``     output     M5       533.724    235.392
372    ``stage2_rsp_handle[19]``     output     M5       534.300    235.392
373    ``stage2_rsp_handle[20]``     output     M5       534.876    235.392
374    ``stage2_rsp_handle[21]``     output     M5       535.452    235.392
375    ``stage2_rsp_handle[22]``     output     M5       536.028    235.392
376    ``stage2_rsp_handle[23]``     output     M5       536.604    235.392
377    ``stage2_rsp_hit``            output     M5       537.180    235.392
378    ``stage2_rsp_action[0]``      output     M5       537.756    235.392
379    ``stage2_rsp_action[1]``      output     M5       538.332    235.392
380    ``stage2_rsp_action[2]``      output     M5       538.908    235.392
381    ``stage2_rsp_action[3]``      output     M5       539.484    235.392
382    ``stage2_rsp_action[4]``      output     M5       540.060    235.392
383    ``stage2_rsp_action[5]``      output     M5       540.636    235.392
384    ``stage2_rsp_action[6]``      output     M5       541.212    235.392
385    ``stage2_rsp_action[7]``      output     M5       541.788    235.392
386    ``stage2_rsp_action[8]``      output     M5       542.364    235.392
387    ``stage2_rsp_action[9]``      output     M5       542.940    235.392
388    ``stage2_rsp_action[10]``     output     M5       543.516    235.392
389    ``stage2_rsp_action[11]``     output     M5       544.092    235.392
390    ``stage2_rsp_action[12]``     output     M5       544.668    235.392
391    ``stage2_rsp_action[13]``     output     M5       545.244    235.392
392    ``stage2_rsp_action[14]``     output     M5       545.820    235.392
393    ``stage2_rsp_location[0]``    output     M5       546.396    235.392
394    ``stage2_rsp_location[1]``    output     M5       546.972    235.392
395    ``stage2_rsp_location[2]``    output     M5       547.548    235.392
396    ``stage2_rsp_location[3]``    output     M5       548.124    235.392
397    ``stage2_rsp_location[4]``    output     M5       548.700    235.392
398    ``stage2_rsp_location[5]``    output     M5       549.276    235.392
399    ``stage2_rsp_location[6]``    output     M5       549.852    235.392
400    ``stage2_rsp_location[7]``    output     M5       550.428    235.392
401    ``stage2_rsp_location[8]``    output     M5       551.004    235.392
402    ``stage2_rsp_location[9]``    output     M5       551.580    235.392
403    ``stage2_rsp_location[10]``   output     M5       552.156    235.392
404    ``stage2_rsp_location[11]``   output     M5       552.732    235.392
405    ``stage2_rsp_location[12]``   output     M5       553.308    235.392
406    ``stage2_rsp_location[13]``   output     M5       553.884    235.392
407    ``stage2_rsp_ecc_corrected``  output     M5       554.460    235.392
408    ``stage2_rsp_ecc_error``      output     M5       555.036    235.392
409    ``stage3_req_valid``          input      M5       685.356    235.392
410    ``stage3_req_bucket[0]``      input      M5       685.932    235.392
411    ``stage3_req_bucket[1]``      input      M5       686.508    235.392
412    ``stage3_req_bucket[2]``      input      M5       687.084    235.392
413    ``stage3_req_bucket[3]``      input      M5       687.660    235.392
414    ``stage3_req_bucket[4]``      input      M5       688.236    235.392
415    ``stage3_req_bucket[5]``      input      M5       688.812    235.392
416    ``stage3_req_bucket[6]``      input      M5       689.388    235.392
417    ``stage3_req_bucket[7]``      input      M5       689.964    235.392
418    ``stage3_req_bucket[8]``      input      M5       690.540    235.392
419    ``stage3_req_bucket[9]``      input      M5       691.116    235.392
420    ``stage3_req_bucket[10]``     input      M5       691.692    235.392
421    ``stage3_req_bucket[11]``     input      M5       692.268    235.392
422    ``stage3_req_key[0]``         input      M5       692.844    235.392
423    ``stage3_req_key[1]``         input      M5       693.420    235.392
424    ``stage3_req_key[2]``         input      M5       693.996    235.392
425    ``stage3_req_key[3]``         input      M5       694.572    235.392
426    ``stage3_req_key[4]``         input      M5       695.148    235.392
427    ``stage3_req_key[5]``         input      M5       695.724    235.392
428    ``stage3_req_key[6]``         input      M5       696.300    235.392
429    ``stage3_req_key[7]``         input      M5       696.876    235.392
430    ``stage3_req_key[8]``         input      M5       697.452    235.392
431    ``stage3_req_key[9]``         input      M5       698.028    235.392
432    ``stage3_req_key[10]``        input      M5       698.604    235.392
433    ``stage3_req_key[11]``        input      M5       699.180    235.392
434    ``stage3_req_key[12]``        input      M5       699.756    235.392
435    ``stage3_req_key[13]``        input      M5       700.332    235.392
436    ``stage3_req_key[14]``        input      M5       700.908    235.392
437    ``stage3_req_key[15]``        input      M5       701.484    235.392
438    ``stage3_req_key[16]``        input      M5       702.060    235.392
439    ``stage3_req_key[17]``        input      M5       702.636    235.392
440    ``stage3_req_key[18]``        input      M5       703.212    235.392
441    ``stage3_req_key[19]``        input      M5       703.788    235.392
442    ``stage3_req_key[20]``        input      M5       704.364    235.392
443    ``stage3_req_key[21]``        input      M5       704.940    235.392
444    ``stage3_req_key[22]``        input      M5       705.516    235.392
445    ``stage3_req_key[23]``        input      M5       706.092    235.392
446    ``stage3_req_key[24]``        input      M5       706.668    235.392
447    ``stage3_req_key[25]``        input      M5       707.244    235.392
448    ``stage3_req_key[26]``        input      M5       707.820    235.392
449    ``stage3_req_key[27]``        input      M5       708.396    235.392
450    ``stage3_req_key[28]``        input      M5       708.972    235.392
451    ``stage3_req_key[29]``        input      M5       709.548    235.392
452    ``stage3_req_key[30]``        input      M5       710.124    235.392
453    ``stage3_req_key[31]``        input      M5       710.700    235.392
454    ``stage3_req_key[32]``        input      M5       711.276    235.392
455    ``stage3_req_key[33]``        input      M5       711.852    235.392
456    ``stage3_req_key[34]``        input      M5       712.428    235.392
457    ``stage3_req_key[35]``        input      M5       713.004    235.392
458    ``stage3_req_key[36]``        input      M5       713.580    235.392
459    ``stage3_req_key[37]``        input      M5       714.156    235.392
460    ``stage3_req_key[38]``        input      M5       714.732    235.392
461    ``stage3_req_key[39]``        input      M5       715.308    235.392
462    ``stage3_req_handle[0]``      input      M5       715.884    235.392
463    ``stage3_req_handle[1]``      input      M5       716.460    235.392
464    ``stage3_req_handle[2]``      input      M5       717.036    235.392
465    ``stage3_req_handle[3]``      input      M5       717.612    235.392
466    ``stage3_req_handle[4]``      input      M5       718.188    235.392
467    ``stage3_req_handle[5]``      input      M5       718.764    235.392
468    ``stage3_req_handle[6]``      input      M5       719.340    235.392
469    ``stage3_req_handle[7]``      input      M5       719.916    235.392
470    ``stage3_req_handle[8]``      input      M5       720.492    235.392
471    ``stage3_req_handle[9]``      input      M5       721.068    235.392
472    ``stage3_req_handle[10]``     input      M5       721.644    235.392
473    ``stage3_req_handle[11]``     input      M5       722.220    235.392
474    ``stage3_req_handle[12]``     input      M5       722.796    235.392
475    ``stage3_req_handle[13]``     input      M5       723.372    235.392
476    ``stage3_req_handle[14]``     input      M5       723.948    235.392
477    ``stage3_req_handle[15]``     input      M5       724.524    235.392
478    ``stage3_req_handle[16]``     input      M5       725.100    235.392
479    ``stage3_req_handle[17]``     input      M5       725.676    235.392
480    ``stage3_req_handle[18]``     input      M5       726.252    235.392
481    ``stage3_req_handle[19]``     input      M5       726.828    235.392
482    ``stage3_req_handle[20]``     input      M5       727.404    235.392
483    ``stage3_req_handle[21]``     input      M5       727.980    235.392
484    ``stage3_req_handle[22]``     input      M5       728.556    235.392
485    ``stage3_req_handle[23]``     input      M5       729.132    235.392
486    ``stage3_req_ready``          output     M5       729.708    235.392
487    ``stage3_rsp_ready``          input      M5       730.284    235.392
488    ``stage3_rsp_valid``          output     M5       730.860    235.392
489    ``stage3_rsp_handle[0]``      output     M5       731.436    235.392
490    ``stage3_rsp_handle[1]``      output     M5       732.012    235.392
491    ``stage3_rsp_handle[2]``      output     M5       732.588    235.392
492    ``stage3_rsp_handle[3]``      output     M5       733.164    235.392
493    ``stage3_rsp_handle[4]``      output     M5       733.740    235.392
494    ``stage3_rsp_handle[5]``      output     M5       734.316    235.392
495    ``stage3_rsp_handle[6]``      output     M5       734.892    235.392
496    ``stage3_rsp_handle[7]``      output     M5       735.468    235.392
497    ``stage3_rsp_handle[8]``      output     M5       736.044    235.392
498    ``stage3_rsp_handle[9]``      output     M5       736.620    235.392
499    ``stage3_rsp_handle[10]``     output     M5       737.196    235.392
500    ``stage3_rsp_handle[11]``     output     M5       737.772    235.392
501    ``stage3_rsp_handle[12]``     output     M5       738.348    235.392
502    ``stage3_rsp_handle[13]``     output     M5       738.924    235.392
503    ``stage3_rsp_handle[14]``     output     M5       739.500    235.392
504    ``stage3_rsp_handle[15]``     output     M5       740.076    235.392
505    ``stage3_rsp_handle[16]``     output     M5       740.652    235.392
506    ``stage3_rsp_handle[17]``     output     M5       741.228    235.392
507    ``stage3_rsp_handle[18]``     output     M5       741.804    235.392
508    ``stage3_rsp_handle[19]``     output     M5       742.380    235.392
509    ``stage3_rsp_handle[20]``     output     M5       742.956    235.392
510    ``stage3_rsp_handle[21]``     output     M5       743.532    235.392
511    ``stage3_rsp_handle[22]``     output     M5       744.108    235.392
512    ``stage3_rsp_handle[23]``     output     M5       744.684    235.392
513    ``stage3_rsp_hit``            output     M5       745.260    235.392
514    ``stage3_rsp_action[0]``      output     M5       745.836    235.392
515    ``stage3_rsp_action[1]``      output     M5       746.412    235.392
516    ``stage3_rsp_action[2]``      output     M5       746.988    235.392
517    ``stage3_rsp_action[3]``      output     M5       747.564    235.392
518    ``stage3_rsp_action[4]``      output     M5       748.140    235.392
519    ``stage3_rsp_action[5]``      output     M5       748.716    235.392
520    ``stage3_rsp_action[6]``      output     M5       749.292    235.392
521    ``stage3_rsp_action[7]``      output     M5       749.868    235.392
522    ``stage3_rsp_action[8]``      output     M5       750.444    235.392
523    ``stage3_rsp_action[9]``      output     M5       751.020    235.392
524    ``stage3_rsp_action[10]``     output     M5       751.596    235.392
525    ``stage3_rsp_action[11]``     output     M5       752.172    235.392
526    ``stage3_rsp_action[12]``     output     M5       752.748    235.392
527    ``stage3_rsp_action[13]``     output     M5       753.324    235.392
528    ``stage3_rsp_action[14]``     output     M5       753.900    235.392
529    ``stage3_rsp_location[0]``    output     M5       754.476    235.392
530    ``stage3_rsp_location[1]``    output     M5       755.052    235.392
531    ``stage3_rsp_location[2]``    output     M5       755.628    235.392
532    ``stage3_rsp_location[3]``    output     M5       756.204    235.392
533    ``stage3_rsp_location[4]``    output     M5       756.780    235.392
534    ``stage3_rsp_location[5]``    output     M5       757.356    235.392
535    ``stage3_rsp_location[6]``    output     M5       757.932    235.392
536    ``stage3_rsp_location[7]``    output     M5       758.508    235.392
537    ``stage3_rsp_location[8]``    output     M5       759.084    235.392
538    ``stage3_rsp_location[9]``    output     M5       759.660    235.392
539    ``stage3_rsp_location[10]``   output     M5       760.236    235.392
540    ``stage3_rsp_location[11]``   output     M5       760.812    235.392
541    ``stage3_rsp_location[12]``   output     M5       761.388    235.392
542    ``stage3_rsp_location[13]``   output     M5       761.964    235.392
543    ``stage3_rsp_ecc_corrected``  output     M5       762.540    235.392
544    ``stage3_rsp_ecc_error``      output     M5       763.116    235.392
=====  ============================  =========  =====  =========  =========
