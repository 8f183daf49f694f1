######################################################
emp_top r08: clock trees built out to the window
######################################################

Every flop and macro clock pin of the core clock must see 480 ps +/- 40 ps
of insertion at SS, at both levels. The slice's routed view gives its own
insertion as its clock pin's ``max_clock_tree_path``, 221.6 ps at SS, so the
top's trunk has to reach the slice clock pins at 258.4 ps, while the top's
own 4,536 flops and 40 register file clock pins are built out to 480 ps.
Latencies below are nominal (the late arrival over its 5% derate) and are
counted from the clock port's first load.

Construction
============

``flow/emp_top/cts.tcl`` with the procedures of
``flow/emp_top/clock_tree.tcl`` builds the tree in five steps:

1. The slice and register file clock pins are taken off the core clock, and
   the tree builder runs on both clocks (sink clustering, BUFx4 to BUFx12f).
   It gave the core flops 279.7 ps to 386.3 ps (mean 334.7 ps) and the
   management flops 260.1 ps to 381.9 ps. Its 15 delay buffers are removed.
2. Each register file clock pin gets a BUFx4 of its own, fed from the input
   net of the nearest leaf buffer that no clock gate feeds.
3. A chain of BUFx4 delay buffers at the root moves the whole core tree to
   the window (5 buffers of about 24 ps). Each of the 18 gated branches is
   then brought to 480 ps +/- 6 ps by the size of its gate and by delay
   buffers ahead of it, and register file taps more than 15 ps late are
   moved one level up the tree (18 of 40).
4. The slice trunk is an H of BUFx12f cells from the port: a root under the
   port, a centre buffer 14 um above the slices, a repeater and an end
   buffer on each side, each end feeding the clock pins of two slices. Every
   branch has the same length. Its own delay came to the target without
   delay buffers.
5. After legalization the SDC is read again with ``::clock_tree_built`` set,
   and setup and hold are repaired with both corners loaded (hold to 20 ps).

Result
======

The sinks of the stage database (``make top-cts``) at SS are listed below.

==============================  ======  ==========  ==========  ==========
Sinks                           Count   Min (ps)    Max (ps)    Mean (ps)
==============================  ======  ==========  ==========  ==========
Core flops                      4,536   471.3       532.4       490.1
Register file clock pins        40      478.3       546.4       507.2
Slice clock pins                4       244.1       245.9       245.1
Slice registers (pin + 221.6)   4       465.7       467.5
Management flops                305     259.9       380.5       359.2
==============================  ======  ==========  ==========  ==========

The slices' registers then sit 23 ps before the mean of the top's flops.
The skew across both levels, from the earliest slice register to the
latest register file pin, is 80.7 ps on the placement estimate. Ten of the
register file clock pins and the latest flops lie above the window's
upper edge of 520 ps, by up to 26 ps, because a tap drives a larger pin than
a leaf's flops do. A second round of tap lifting was not tried.

The placement estimate with the SDC read before the tree gave -319.8 ps on
the stage outputs (their budgets still counted from an ideal clock). With
the SDC read again, setup repair had nothing to do, and hold repair
inserted 5,982 buffers, most of them on the scan paths between branches and
on the register files' inputs, whose hold needs about 50 ps. The stage
ended at +3.6 ps of setup and +18.5 ps of hold slack on the placement
estimate, with 40,911 cells (4,522.4 um2).

Runtime
=======

The stage took 8 minutes with six threads, while the experiments of run
r09 shared the machine.
