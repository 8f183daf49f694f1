###########################################################################
Check run r04: the release top of run emp_top r22 on slice views with setup tables
###########################################################################

What was run
============

Commit 6d28237 writes the slice's setup arcs as tables over the input
transition (``flow/common/view_ocv.tcl``). Its three timing views were
written from the final database and SPEF of run emp_slice r19 (release run
of commit 6604589), one corner a session, each in about 4 minutes at 4
threads. ``signoff run signoff/emp_top.toml -j 4`` then ran, 22:58 to 23:56
UTC on 2026-12-22, in a build folder that held the top's synthesis
netlist, final database and GDS and the slice abstract of run emp_top r22,
the slice GDS of run emp_slice r19, and these views. No layout was changed:
this times the r22 top on the new views and is not a run of the flow.

The slice view, before and after
================================

``wr_data[221]``, slow view: the setup arc was one value, the model's plus
the derates' slack at a 160 ps edge (fall -68.23 ps, rise -69.79 ps). It
is now a table whose 160 ps entry is that same value::

    index (ps)  0        10       20       40       80       160
    fall        -100.95  -98.09   -94.83   -88.75   -80.26   -68.23
    rise        -102.51  -99.64   -96.38   -90.30   -81.82   -69.79

The added slack of that input rises from 15.48 ps at an ideal edge to
48.20 ps at 160 ps (``emp_slice_slow_ocv.tsv``). The pin sees a 14 ps
edge, where the table gives about 28 ps less setup than the single value.

Result
======

Slack passes: 42 items, and sign-off reports against the pending row
``emp_top:slack`` that nothing fails under it. Worst figures of the
signoff's own timing (``timing/MODE/CORNER/sta.tsv``)::

    func  SS  setup +14.10 ps  u_slice3/wr_data[221]      (r22 release: -14.5 ps)
    func  SS  hold  +29.13 ps  u_lane_p2_s1.req_data_out[47]
    func  FF  hold  +10.35 ps  u_port3.receive_data[65] (SI)
    shift SS  setup +604.41 ps, hold as func

The same path, as sign-off reports it at SS (excerpt)::

    u_core_ctl.wr_data[221]$_DFF_P_/CLK (SDFHx1)        0.5692
    u_core_ctl.wr_data[221]$_DFF_P_/QN                  0.6801
    ... 8 buffers along the write bus ...
    u_slice3/wr_data[221] (emp_slice)     slew 0.0140   1.1528   arrival
    u_slice3/clk (emp_slice)                            1.0951
    clock uncertainty                                  -0.0250
    library setup time                                  0.0968
    data required time                                  1.1669
    slack (MET)                                         0.0141

Other items as in the release run of commit 6604589, except three that
this folder cannot judge: ``levels`` fails because no slice run sits in
it, so the slice instances count with no power (``power_mw`` 154.83 where
the release run, with four slices at 57.66 mW each, gave 385.47); and
``record`` fails on that power and on the new setup figure. IR stays open
as the pending ``tool:`` row says (6.42% and 4.48%, without the slices'
power). Flat timing does not read the views and was not run again.

Decision
========

The pending row ``emp_top:slack`` leaves signoff/pending. The release run
of the views' commit times them on a top built on them from the start.
