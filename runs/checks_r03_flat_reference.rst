##############################################
checks r03: flat timing's port references
##############################################

Flat timing reads the top's SDC, whose stage and control port budgets count
from ``at_mean_arrival``. Read flat, that helper takes the mean clock
arrival of every register in the session, so the slices' 19,492 registers
outweighed the top's 4,536, and the stage ports were judged against a
reference 47 ps later than the one that the top's sign-off uses. The slice
ports were judged against the mean of the capture and launch clocks of the
boundary paths themselves, a mix of early and late arrivals.

Both references now follow the sign-off of each level:

- Stage and control ports count from the top register nearest the mean of
  the top's own registers, at (early + late) / 2, as at the top's sign-off,
  where the slices and register files are blocks. The SDC is read once
  without references, the registers are picked, and a copy of the SDC that
  names them is read over it (``scripts/flat_timing.tcl``).
- Slice ports count from the mean clock arrival of all registers inside
  that slice, late for max paths and early for min paths.

The corners and modes now run side by side, each in a session of its own
(``scripts/flat_timing.py``, two threads each by default).

Results
=======

Both columns are ``scripts/flat_timing.py`` on the sign-off netlists and
parasitics of run emp_top r13 with slice r15.

=======================================  ====================  ====================
Figure                                   Old references        New references
=======================================  ====================  ====================
Reference of the stage ports, SS         all registers         ``u_port0.u_output.entry0[37]``, top mean 490.2 ps
Setup WNS, func, SS                      -18.1 ps              -13.0 ps
Worst setup path, func, SS               ``stage3_rsp_ready``  write data into slice 3
``stage3_rsp_ready``, func, SS           -18.1 ps              +0.4 ps (top sign-off: +0.4 ps)
Hold WNS, func, SS and FF                +26.6, +3.9 ps        +26.6, +3.9 ps
Boundary paths over budget, func SS      504 of 5,120          431 of 5,120
Boundary paths over budget, func FF      219 of 5,120          299 of 5,120
Boundary paths over budget, shift SS     227 of 1,272          328 of 1,272
Boundary paths over budget, shift FF     123 of 1,272          312 of 1,272
=======================================  ====================  ====================

The slice registers' mean arrivals at SS (early and late derate) were
478.6 and 552.5 ps in slice 0, 468.2 and 540.2 in slice 1, 485.3 and
558.6 in slice 2, and 479.9 and 552.7 in slice 3.

At SS in the functional mode the 431 misses are 119 on input max (the write
bus, up to 596 ps against 500), 2 on output max (``lane3_credit`` of slice
0 at 472 ps against 450) and 310 on output min (lane responses, down to
-87 ps against 0). At FF an input min of 7.5 ps against 20 ps appears on
``lane3_req_valid`` of slice 3. These are the figures that the slice's new
budgets are to be derived from once the top's clock is rebuilt.

The worst setup path now runs from ``u_core_ctl.wr_data[62]``, whose gated
branch is clocked at 545 ps at the late derate, through four buffers on the
top and four hold buffers inside slice 3. The stage input path keeps its
+0.4 ps, with three hold buffers on it that the tree's and global route's
hold margins of 20 and 25 ps put there.

Not checked
===========

All four sessions of this run printed their verdict line and then stopped
on an error, because ``flat_timing.tcl`` was edited while they ran:
OpenSTA reads a script while it runs it. The summaries were complete, and
the figures above come from them. The runs were not repeated.
