######################################################
emp_top r06: reset registers at their loads
######################################################

Run r05 met every path with the flow's placement parasitics, but a scratch
global route of its database missed by 86.8 ps on the slice reset. One flop
at the centre of the band drove the ``rst_n`` pins of all four slices, and
the slice's view asks for ``rst_n`` 269 ps before its clock:

.. code-block:: text

   u_reset.slice_reset_stage2$_DFF_P_/QN (SDFHx1)     24.73 fF  167.70   167.70 ^
   place16142/Y (BUFx5)                               73.40 fF   41.16   259.47 ^
   u_slice3/rst_n (emp_slice)            slew 1097.61 ps        366.40   625.87 ^
   library setup time                                          -268.95   539.05
   slack (VIOLATED)                                                      -86.82

The RTL now has one last slice reset stage for each slice and one core
reset register for each port and for core control, kept apart in synthesis.
The flow was rerun unchanged from synthesis to the timing reports on that
RTL, with four threads.

=============================================  ============  ============
Figure                                         r05           r06
=============================================  ============  ============
Synthesized standard cells                     17,602        17,525
Placed cells of the top's own                  22,346        22,365
Setup WNS, func, SS, placement RC              +61.0 ps      +54.2 ps
Setup WNS, shift, SS, placement RC             +621.6 ps     +622.1 ps
Hold WNS, FF (not repaired before the tree)    -13.7 ps      -13.8 ps
Worst path, scratch global route               -86.8 ps      +0.5 ps
Slice reset, scratch global route              -86.8 ps      above +100 ps
Scratch global route overflow                  0             0
=============================================  ============  ============

The worst path with the flow's parasitics is now the launch decision of
port 3 (``u_input.read_pointer`` through the head's bucket, the interleave
and the credit check to the tag counters, +54.2 ps). After the scratch
route the write bus to slice 3 is the worst (+0.5 ps, ``u_core_ctl.wr_data``
to ``u_slice3/wr_data``), followed by the same launch decision (+32.0 ps).
Both leave the repair after global routing little to do. The early sign-off
run on this placed database ends SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passed. The placed picture in run r05 was
redrawn from this database.

The stage times were 22 s for synthesis, 6 s for the floorplan, 14 s for the
grid, 9 s for the scan swap, 214 s for global placement, 244 s for detailed
placement and 33 s for the timing reports of both modes.
