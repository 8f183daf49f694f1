######################################################
emp_slice r09: clock tree built out to its window
######################################################

The slice's 4,860 flops, its nine clock gates and its eight SRAM clock pins
must all see 230 ps +/- 25 ps of insertion from the ``clk`` pin at SS, so that
the top's trunk of 250 ps puts every sink of the pool inside one window of
480 ps +/- 40 ps. Latencies below are nominal (the late arrival over its 5%
derate) and counted from the ``clk`` pin, whose driving cell in the SDC adds
about 35 ps ahead of it.

Stock tree
==========

The tree builder was first run on the placed database with its defaults
(sink clustering, BUFx4, BUFx8 and BUFx12f, BUFx12f at the root) and the SRAM
clock pins taken off the net. It split the clock net into a "macro" tree for
the nine clock gates and a register tree for the 2,244 free flops, and padded
the register tree with a chain of five delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 9 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2244 sinks.
   [INFO CTS-0037] Total number of delay buffers: 9

The gated branches then landed up to 42 ps apart, which no setting of the
builder closed. The scratch runs (not kept) gave:

=============================================  ==============  ==============
Builder settings                               Flops (ps)      Spread (ps)
=============================================  ==============  ==============
Defaults                                       204 to 271      67
Clock gates moved to their sinks' centroid     204 to 271      67
Defaults and ``-balance_levels``               204 to 271      67
Clusters of 12, 25 um                          216 to 283      68
Clusters of 20, 40 um, buffers every 40 um     219 to 283      65
Clusters of 16, 30 um, two clustering levels   194 to 277      83
=============================================  ==============  ==============

Balancing
=========

``flow/emp_slice/clock_tree.tcl`` now finishes the tree. The builder's
delay buffers are taken out, each SRAM clock pin gets a BUFx4 of its own fed
from the input net of the nearest leaf buffer (so it sits at the level of the
flops that feed it), and then two steps alternate until nothing moves:

- Siblings under each buffer of one branch are sized one step toward their
  group's mean (BUFx3 to BUFx16f).
- Each branch (a clock gate's fan-out, or the free flops) is moved to the
  target at its anchor: the gate is sized between ICGx1 and ICGx5, and a BUFx4
  delay buffer is added above it when the smallest gate is still early, or
  taken out when the largest is still late. A branch whose target lies
  between two chain lengths keeps the shorter.

The branches before and after, at the CTS stage on the placement estimate:

==============================  =========  ================  ==================
Branch                          Sinks      Unpadded mean     Balanced mean
==============================  =========  ================  ==================
Free flops                      2,244      169.6             230.4
``u_bank0.u_entry_gate``        281        230.1             223.3
``u_bank0.u_raw_gate``          309        252.6             230.2
``u_bank1.u_entry_gate``        281        209.3             227.5
``u_bank1.u_raw_gate``          309        216.0             232.8
``u_bank2.u_entry_gate``        281        219.8             230.2
``u_bank2.u_raw_gate``          309        222.6             221.1
``u_bank3.u_entry_gate``        281        234.7             223.0
``u_bank3.u_raw_gate``          309        253.0             240.7
``u_write_gate``                264        211.6             229.9
==============================  =========  ================  ==================

The entry branches hold 281 sinks, two SRAM taps among them.

Result
======

The following table gives the sinks of the stage database (``make
slice-cts``, RTL of commit 92a86ea).

=====================  ==============  ==============  ==============
Sinks                  Min (ps)        Max (ps)        Mean (ps)
=====================  ==============  ==============  ==============
Flops, stock tree      231.4           282.0           251.2
Flops, balanced        212.6           244.7           228.3
SRAM clock pins        218.9           232.7           227.2
=====================  ==============  ==============  ==============

After the tree the SDC is read again with ``::clock_tree_built`` set, and
setup and hold are repaired with both corners loaded (hold to 15 ps). The
stage ended at +3.1 ps of setup slack and +12.9 ps of hold slack on the
placement estimate, with 2,928 hold buffers, most of them on the scan paths
between flops of different branches and on the write and lane inputs, whose
minimum delay is 20 ps.

The window was measured on the placement estimate only. Routed figures are
in the record of the routed run.
