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
