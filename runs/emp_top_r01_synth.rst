######################################################
emp_top r01: first synthesis and early constraints
######################################################

The top was synthesized at full size with the four slices as black boxes
(``make top-synth``, ORFS synthesis up to the Yosys netlist, SS corner, LVT
cells, no adder map, ABC's speed script). The flat netlist
``build/emp_top/1_synth.v`` holds the 20 register files, the four slices and
about 17,600 standard cells. The RTL was edited while the runs went on: the
first netlist of the day held 17,527 standard cells, that of run r05 17,602
and that of run r06 17,525. The figures below are those of run r05, whose
standard cells cover 2,467 um2, 1,410 um2 of it in flops.

Black box
=========

The slice is elaborated with the top and kept as a black box. With the
reader's black-box option alone, the two generate variables of the slice
(``bank`` and ``lane``) came through as instance parameters, and the
flow's netlist reader stopped on them:

.. code-block:: text

   [ERROR STA-0171] build/emp_top/1_synth.v line 117772, syntax error
     emp_slice #(
       .bank(32'b00000000000000000000000000000011),

``flow/emp_top/blackbox.tcl`` now removes every parameter from the slice
instances before synthesis. The netlist does not depend on the slice's
views, so the top synthesizes in CI before the slice has been hardened.

Cells by unit
=============

The flat netlist keeps no module boundaries, so a second synthesis with the
hierarchy kept (``make top-units``, ``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=0``) gave the split below. It holds 18,853 cells,
7% more than the flat netlist, because logic is not merged across module
boundaries.

======================================================  =========  ======  ======
Unit                                                    Instances  Flops   Cells
======================================================  =========  ======  ======
Input buffers (``emp_input_buffer``)                    4          628     3,120
Launch, credits, group copy, receive registers          4          932     3,124
Interleave map (``emp_interleave``)                     4          0       296
Tags and done bits (``emp_reorder``)                    4          196     2,016
Output buffers (``emp_output_buffer``)                  4          688     4,092
Lane middle registers (``emp_lane_middle``)             16         1,488   3,056
Core control (``emp_core_ctl``)                         1          585     1,943
Management block (``emp_mgmt``)                         1          305     1,135
Reset control (``emp_reset_ctl``)                       1          12      39
Register-file wrappers and top-level buffers                       0       32
Total                                                              4,834   18,853
======================================================  =========  ======  ======

The plan's estimate by unit holds 4,880 flops and 8,500 cells of logic, to
which it adds 10,400 cells of lane repeaters, write-bus repeaters,
register-file hold buffers and clock build-out. The flops match it within
1%, and the lane middle registers exactly (1,488 against 1,490). The logic
is twice the estimate, for two reasons. ASAP7's plain flop has only an
inverted output, so 4,221 of the cells are output inverters, and it has no
enable flop, so every loaded register bit carries its own multiplexer.

Placement (run r05) added 4,746 buffers, most of them repeaters on the lanes
and the write bus, so the placed top holds 22,346 cells of its own besides
1,262 tie cells and 8,331 tap and end cells. With the clock tree, its
build-out buffers and the register files' hold buffers still to come, the
top's own logic is on course for about 26,000 to 28,000 cells, against the
plan's 19,000 and the specification's estimate of 15,000. The
specification's planned size should be corrected to about 27,000 cells.

Scan chains
===========

After scan replacement of this first netlist, 4,525 scan flops lay on
``clk`` and 301 on ``mgmt_clk``. Nine core chains would then hold 502 or
503 flops each, over the specification's limit of 500, and the first
placements were stitched so and failed the limit. The scan ports were
widened to 59 bits in the RTL for a tenth core chain (chains 0 to 9 core,
chain 10 management, slice s chain c at 11 + 12s + c). Run r05 stitches
ten core chains of 452 or 453 flops and a management chain of 299.

Early sign-off
==============

``signoff run signoff/emp_top.toml --early build/emp_top/1_synth.v`` first
failed on the SDC in two ways, and both were fixed in the SDC and in the
top's own part of the sign-off configuration:

* The core clock's period of 833.3 ps lay above the design's target of
  0.833 ns. It is now 833 ps, and the crossings are bounded to the same.
* The scan ports, the clock, reset and test inputs, and the shift mode had
  no ``[[timing.port]]`` entry. The entries now give the shift mode the
  functional budgets and the scan ports their own.

With the slice's views of 15:37 and the netlist with 59 scan ports, the run
ends as follows:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: mgmt_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
           note: the design's flow.sdc names constraints/emp_top.shift.sdc, which the main [[mode]] does not list
   SIGNOFF PARTIAL emp_top (not signed off): 4 passed; not applicable: placement

The two notes stand. Both resets are asynchronous and are bounded by
``set_max_delay`` with no port budget, as the specification gives none.
The second note concerns ``design.json``, whose flow SDC list names both
modes. The chains are not stitched in this netlist, so the early run did not
judge the scan inputs, whether the scan outputs have a delay or whether the
scan exceptions match a path. The crossings are listed in the sign-off
configuration but are judged only on a final netlist, so they have not been
checked.
