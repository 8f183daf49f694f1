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
derived in the specification (Iqaluit-EMP Specification).


===========
1. Views
===========

The views for chip integration are listed below with the make target that
writes them and their state. Paths are relative to the repository.

=================================  ==========================================  ==================  ==========================================
View                               File                                        Target              State
=================================  ==========================================  ==================  ==========================================
Slice abstract (LEF)               ``build/emp_slice/views/emp_slice.lef``     ``slice-views``     Routed database, run emp_slice r15
Slice timing (Liberty, SS/FF/TT)   ``build/emp_slice/views/emp_slice_*.lib``   ``slice-views``     Routed and extracted, one corner a session
Slice GDS, netlist, SPEF           ``build/handoff/emp_slice/``                ``handoff``         Signed off, run emp_slice r15
Slice constraints                  ``constraints/emp_slice.{func,shift}.sdc``  none                Source
Slice budgets                      ``signoff/emp_slice.toml``                  none                Source
Top GDS, netlist, SPEF             ``build/handoff/emp_top/``                  ``handoff``         Routed, run emp_top r13, not signed off
Top abstract and Liberty           ``build/emp_top/views/``                    ``top-views``       Routed and extracted, one corner a session
Top constraints                    ``constraints/emp_top.{func,shift}.sdc``    none                Source
Flat timing reports                ``build/flat/``                             ``flat-timing``     Run on run emp_top r13, fails (README)
=================================  ==========================================  ==================  ==========================================

The slice views carry no slew limit on their input pins and scalar setup
and hold values, so a slow edge at a slice pin is seen only by flat timing.
The top's flow therefore sets the cells' 320 ps limit on the whole design.


=============================
2. Stage Ports
=============================

Each stage group holds 136 pins on the north edge, on M5 at a 0.576 um
pitch, centred over the slice of the same number. Groups lie in stage order
from west to east. Within a group the pins run from west to east in the
order below, every bus from bit 0 upward.

====  ==============================  =====  ===  ==============
Step  Signal                          Width  Dir  Pins in group
====  ==============================  =====  ===  ==============
1     ``stageN_req_valid``            1      in   1
2     ``stageN_req_bucket``           12     in   2 to 13
3     ``stageN_req_key``              40     in   14 to 53
4     ``stageN_req_handle``           24     in   54 to 77
5     ``stageN_req_ready``            1      out  78
6     ``stageN_rsp_ready``            1      in   79
7     ``stageN_rsp_valid``            1      out  80
8     ``stageN_rsp_handle``           24     out  81 to 104
9     ``stageN_rsp_hit``              1      out  105
10    ``stageN_rsp_action``           15     out  106 to 120
11    ``stageN_rsp_location``         14     out  121 to 134
12    ``stageN_rsp_ecc_corrected``    1      out  135
13    ``stageN_rsp_ecc_error``        1      out  136
====  ==============================  =====  ===  ==============

The groups lie at the positions below, read from the placed database of
run emp_top r05 (floorplan of run emp_top r02, die 824.364 um wide). The
positions are pin centres from the top's west edge.

=====  ===========================
Stage  First to last pin (um)
=====  ===========================
0      61.116 to 138.876
1      269.244 to 347.004
2      477.372 to 555.132
3      685.500 to 763.260
=====  ===========================

Every stage output comes from a register, and every stage input goes to
one, except ``stageN_rsp_ready``, which passes one gate level. The budgets
of the stage ports are given in the specification, section 8, and count
from the mean clock arrival at the pool's port registers.


=============================
3. Clocks, Resets and Test
=============================

The clock, reset and test pins are listed below with their hook-up.

================  ============  ===========================================================
Pin               Edge          Hook-up
================  ============  ===========================================================
``clk``           north centre  Core clock, 1.2 GHz. Every flop and macro clock pin of both
                                levels is planned at 480 ps +/- 40 ps of insertion at SS
``rst_n``         north centre  Core reset, active low, asserted at any time, any length
``mgmt_clk``      west          Management clock, 250 MHz, asynchronous to ``clk``
``mgmt_rst_n``    west          Management reset, active low, asserted at any time
``scan_en``       east          0 in functional operation, 1 in shift
``test_mode``     east          0 in functional operation, 1 in shift
``scan_in``       east          59 chain inputs, chain order in the interface document
``scan_out``      east          59 chain outputs
================  ============  ===========================================================

``rst_n`` lies at 411.900 um and ``clk`` at 412.476 um on the north edge,
on M5. The other pins lie on M4 at a 0.576 um pitch, from south to north in
the order below, with positions measured from the south edge (run emp_top
r05).

==========  ==================================================================  ===================
Edge        Pins, south to north                                                Position (um)
==========  ==================================================================  ===================
west        ``ctl_req``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata``,            168.204 to 211.980
            ``mgmt_clk``, ``mgmt_rst_n``, ``ctl_ack``, ``ctl_rdata``
east        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``               155.820 to 224.364
==========  ==================================================================  ===================

Buses run from bit 0 upward.

The stages balance their port registers to the pool's insertion figure, so
that the stage budgets hold as written. The figure of 480 ps is the plan's
target (specification, section 9.7). No clock tree has been built yet, so
it is an estimate.

Each reset is captured asynchronously and reaches its domain's logic
through two ordinary flops, so its clock must run while it is asserted.
What each reset does at the ports is specified in the interface document,
section 7. After a core reset every port waits for software to set its
enable. While the control port is in use, ``clk`` must run faster than 1.5
times ``mgmt_clk``. In shift mode both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` at 1.


=============================
4. Slice Abstract
=============================

The slice abstract of run emp_slice r08 has the figures below.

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
with the west edge, with plain channels of 8.064 um between them (run
emp_top r07).

The slice's port budgets are given in the specification, section 8, and
stand in ``signoff/emp_slice.toml``. The top must deliver every slice input
between 20 ps and 500 ps after the mean clock arrival at the slice's
registers, and must capture every slice output with no more than 450 ps of
its own wire, logic and setup. The same budgets hold in all four positions
and in both modes.


=============================
5. Estimates
=============================

The figures below are estimates, and are replaced as the runs that settle
them are made:

* Every timing figure that passes through an SRAM or register-file arc.
  Both macros have only a typical Liberty view, which the constraints derate
  by 10%.
* The power figures of the specification, section 7, for the top. The
  top's power and IR-drop checks stop on the power entry of the
  specification, so only the slice's have been measured.

The outlines, pin positions, cell counts and utilization are measured on
the databases of the runs named with them. Flat timing across both levels
has been run on run emp_top r13. Its boundary figures lie outside the
slice's budgets on 504 of 5,120 paths at SS, mostly on the hold side of
the slice outputs and on the write data into the slices, and the budgets
have not yet been revised.
