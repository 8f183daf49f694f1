##################################################
checks r02: flat timing's parasitics at slice edges
##################################################

The flat timing script read the slices' SPEF files first, each with
``read_spef -path``, and the top's after them. On the signoff netlists and
parasitics of run emp_top r12 the timer then held every net that crosses a
slice edge only as far as the slice pin. OpenSTA's own annotation report
showed it::

   Found 2388 unannotated drivers.
   Found 2145 partially unannotated drivers.

The 2,388 unannotated drivers are the tree's dummy loads and unread
register-file outputs, which drive nothing. The 2,145 partly annotated
drivers are the boundary nets. Their wire past the slice pin was not
timed, so a top driver into a slice was timed as if it sat at the pin. The
case that showed it was a hold path into slice 0 at FF, which the top's own
timing on the slice view gives as +30.7 ps and the flat run gave as
-16.2 ps:

.. code-block:: text

   top, slice view        _13808_/Y 316.7   u_slice0/lane1_req_valid 360.9 (slew 154.3)
   flat, slices first     _13808_/Y 316.5   u_slice0/_22735_/Y 333.6

The top's parasitics are now read first, and the slices' after them. The
script then reads the annotation report and stops when any driver is partly
annotated. On a copy of the top's FF parasitics in which one boundary net's
node at the slice pin was renamed to an inner node (net ``*17565``, pin
``u_slice0:lane1_req_valid``), it stopped as intended::

   Error: flat_timing.tcl, 57 flat_timing: 1 drivers partly without parasitics
   flat_timing: shift fast: no verdict (exit 1)

With the fix, the partly annotated drivers of run r12 fell to 0. Its
figures moved as follows. Each column is a run of ``scripts/flat_timing.py``
on the same signoff netlists and parasitics.

=======================================  ==================  ==================
Run emp_top r12, functional mode         Slices read first   Top read first
=======================================  ==================  ==================
Setup WNS, SS                            -31.5 ps            -103.3 ps
Hold WNS, SS                             +15.2 ps            +15.2 ps
Hold WNS, FF                             (not finished)      -5.4 ps
Clock skew, SS, late derate              113.1 ps            117.5 ps
Largest insertion, SS, late derate       607.7 ps            612.1 ps
Boundary paths over budget, SS           184 of 5,120        208 of 5,120
Boundary paths over budget, FF           (not finished)      297 of 5,120
=======================================  ==================  ==================

Slew at the slice pins
======================

The worst setup path now runs from the core controller's write data into
slice 3. The net that carries one write-data bit to all four slices is
75 fF, driven by one BUFx5, and reaches the far slice with a 958 ps edge:

.. code-block:: text

   place12536/Y (BUFx5_ASAP7_75t_L)        75.00 fF   878.8
   u_slice3/wr_data[144] (emp_slice)       slew 957.9  1196.4   (top, slice view)
   u_slice3/hold5682/Y (BUFx2_ASAP7_75t_L)             1317.5   (flat)
   slack (flat, SS)                                    -103.3

The slice's Liberty views give their input pins no slew limit, so neither
the resizer nor the top's sign-off saw these edges, and the views' scalar
setup values do not grow with the edge. On the same run, 833 slice input
pins were over 272 ps (the resizer's limit with a 15% margin) on 601 nets,
and 695 were over 320 ps. The top's ECO now sets the cells' 320 ps limit
on the whole design before it repairs slew (``flow/emp_top/eco.tcl``).

Still open
==========

The flat runs take the mean clock arrival of the whole design, slice
registers included, as the reference of the top's port budgets. The core
flops were clocked about 50 ps before the slice registers in run r12, so
the stage ports lose that margin in flat timing (setup at SS on
``stage3_rsp_ready``, hold at FF on ``stage1_rsp_action``) while the top's
own sign-off, which counts only its own registers, meets them. The slow
shift run was not repeated with the fix on run r12.
