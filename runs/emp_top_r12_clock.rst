#######################################################
emp_top r12: leaf balancing, routing and the ECO round
#######################################################

The top was built again from the floorplan on the slice views of run r12
(the abstract is the same file in runs r13 to r15), with its tree balanced
leaf by leaf. The builder's own tree put the core flops 114 ps apart (281 to
395 ps at SS on the placement estimate). Sizing the late leaves up only
loaded their parents, so the early leaves are now brought up to the 90th
percentile of the leaf means by their size and by delay buffers ahead of
them, and the root chain then moves the whole tree back to 480 ps.

Global routing moved the leaves apart again, and the same balancing was
repeated there, each move legalized and routed incrementally before the next
was judged. The slice pins got a buffer each, and the core target followed
the slice registers (510 ps, the upper end allowed). Two tool stops were met:
repair after the incremental routes stopped on EST-0104 until the parasitics
were estimated from placement once and then from the routes again, and the
incremental router ended on a little congestion (GRT-0116), which is now
allowed until the stage's last report.

The balancing was judged on estimates that the extraction did not bear out:

==============================  ================  ================  ================
Core flops at SS, from the port  CTS (estimate)   Global routes     Extracted
==============================  ================  ================  ================
Minimum                         469.6 ps          501.0 ps          444.6 ps
Maximum                         532.1 ps          568.6 ps          535.7 ps
Mean                            478.3 ps          514.5 ps          476.3 ps
Slice clock pins                234.7-236.5 ps    265.3-317.0 ps    267.6-299.6 ps
==============================  ================  ================  ================

On the extraction the lane registers of one gated branch were clocked 154 ps
after the port registers that feed them, which gave the worst hold miss:

.. code-block:: text

   Startpoint: u_port1.launch_data[17]$_DFF_P_
   Endpoint: u_lane_p1_s1.req_data_out[17]$_DFF_P_
                  435.6  435.6   clock network delay (propagated)
                  589.7  589.7   clock network delay (propagated)
                        -40.2   slack (VIOLATED)

A second weakness of the global-route stage is that the SDC was read before
routing, so the port budgets counted from a register picked on the placement
estimate (556 ps nominal on routes, against a mean of 514 ps). The worst
setup path there, -18.5 ps from ``stage2_req_valid``, lost most of its slack
to that choice. The ECO reads the SDC after the SPEF, as sign-off does.

The ECO round (``flow/emp_top/eco.tcl``) left the slice pins as routed and
repaired the extracted timing:

==============================  ================  ================
Figure                          Before the ECO    After repair
==============================  ================  ================
Setup WNS, SS                   -7.5 ps           +0.3 ps
Hold WNS, FF                    -40.2 ps          +5.0 ps
Hold TNS, FF                    -2008.0 ps
Nets routed again                                 1,363
==============================  ================  ================

The ECO's detailed route stopped once on a pin it had not touched
(DRT-1231 on ``u_port3.u_reorder.done[16]`` SE) and routed on the second
attempt. The slice's views of run r15 were written after the top's ECO had
started, so the top's ECO was timed on those of run r14 (same abstract; the
two differ by one buffer inside the slice), and the final stage was run with
``make -o`` on the ECO's stamp rather than repeating the ECO. A rebuild from
the committed files runs the ECO on the r15 views.

================================  ==================
Figure (flow, final stage)        Run r12
================================  ==================
Setup WNS, SS                     0.0 ps
Hold WNS, FF                      -0.5 ps
Core flops from the port, SS      444.8 to 519.6 ps
Register-file clock pins, SS      455.2 to 476.7 ps
Slice clock pins, SS              266.5 to 299.5 ps
Cells                             44,326
Cell area                         4,753.5 um2
================================  ==================

Sign-off
========

``signoff run signoff/emp_top.toml --record`` ended SIGNOFF FAIL. Bench,
coverage, mutants (30/30 and 20/20), gate simulation, equivalence, the RTL
comparison, placement, grid, LVS, corners, parasitics, the SDC checks and the
port-register clock window passed. It failed on these items:

.. code-block:: text

   fail unlisted/func: 48 crossings with no [[crossing]] entry: scan_in[58] (asynchronous) to u_slice3.scan_in[11] (clk)
   fail slew/func/SS: 60 pins over; worst place12634/Y 0.365 ns (at most 0.32)
   fail port_buffers: 17 ports meet logic with no buffer or pad between: mgmt_rst_n, rst_n, scan_in[47], ...
   fail hold/func/FF: -0.000472 ns (at least 0), u_port3.launch_data[25]$_DFF_P_/QN to u_lane_p3_s3.req_data_out[25]$_DFF_P_/D
   fail hold/shift/FF: -0.000745 ns (at least 0), scan_in[47] to u_slice3/scan_in[0]
   fail slew/func/TT: 103.21 ps (at most 60), u_mgmt.u_ack_sync.stage1$_DFF_P_/CLK; 20 of 4841 pins over

DRC, LVS, routing, the grid, macros and the level check (the slice's run
r15 on the same GDS) passed. Power and IR drop stopped with an error,
because the specification's power entry for the top names
``fakeram_256x128``, which the top's layout holds only inside the slices:

.. code-block:: text

   ERROR power        0 of 1 items passed
         error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The crossing entry for the scan inputs has been added and passes alone
(``--only crossings``). The rest wants another ECO round: repair of slew
after the ECO's own reroute, buffers on the 17 ports, the two hold
endpoints, and larger leaves on the management clock. That round has not
been run.

Flat timing
===========

``make flat-timing`` (``scripts/flat_timing.py``, in sta, both netlists and
sign-off's parasitics) fails at SS in the functional mode:

.. code-block:: text

   design setup_wns_ps -31.5
   design hold_wns_ps 15.2
   clock clk registers 24028 insertion_min_ps 494.6 insertion_max_ps 607.7 skew_ps 113.1 OVER
   clock clk macro_pins 72
   judged 5120 boundary paths, 184 over budget

The fast corner and the shift mode were started in the same command and did
not finish inside the 50 minutes that it was given beside the sign-off run,
so they have no verdict. The setup miss is the input path from
``stage3_rsp_ready``: flat, the mean
clock arrival that the port budgets count from includes the slices'
registers, which lie later than the top's. The skew is the spread of late
arrivals from the earliest top leaf to slice 0's SRAM clock pins, whose
slice pin is the latest of the four. The boundary misses are on the
hold-side budgets of the slice ports.

Scan shift
==========

``scripts/scan_shift.py`` traced all 59 chains of the sign-off netlists of
both levels (24,269 flops, the slices' chains through their instances) and
flushed a random pattern through them in Icarus: SCAN PASS, 14,258 bits
checked.

The flat check was also run once on a bad input, a copy of the top's
netlist with the register file ``u_port0.u_handle_rf.u_macro`` taken out.
Its summary reported the missing clock pins as a miss; the run was then
stopped by the 30-minute time-out it was given, before its verdict line,
which also counts as a failure:

.. code-block:: text

   clock clk macro_pins 70
   clock clk macro pin count 70, 72 expected OVER
