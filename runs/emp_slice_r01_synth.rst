######################################################
emp_slice r01: first synthesis and the choice of WAYS
######################################################

The slice was synthesized at full size with ``WAYS`` = 4 (``make
slice-synth``, ORFS synthesis on the SS corner, LVT cells, no adder map, ABC's
speed script). The flat netlist holds 20,761 standard cells and the eight
SRAMs. The RTL was edited while the runs went on, and later netlists held
20,820 and 20,807 cells.

Cells by unit
=============

The flat netlist keeps no module boundaries, so a second synthesis with the
hierarchy kept (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``) gave
the split below. It holds 22,436 cells, 8% more than the flat netlist, because
logic is not merged across module boundaries.

====================================================  =========  ========  ============  ============
Unit                                                  Instances  Flops     Cells         Plan (cells)
====================================================  =========  ========  ============  ============
Lane buffers and credits (``emp_lane_fifo``)          4          1,820     9,680         4,500
Bank registers, grant select, compare and way select  4          2,612     6,087         5,000
ECC decoders with their syndrome encoders             16         0         5,136         7,500
Bank arbiters                                         4          16        176           600
Lane result registers (``emp_slice_result``)          1          144       780           750
Bucket write register and reset                       1          268       560           1,100
Clock gates                                           9          0         9
Total                                                            4,860     22,436        19,450
====================================================  =========  ========  ============  ============

The lane buffers are twice the estimate, because every body flop needs a load
multiplexer (ASAP7 has no enable flop) and the head is reloaded from a 7:1
read multiplexer. The decoders are a third below it. The plan adds 6,500 cells
for SRAM hold buffers, repair and the clock tree to its 19,450. Placement
added 1,033 repair buffers (21,840 cells in run r08), so the slice is on course
for about 26,000 to 28,000 cells once the tree and the hold buffers are in.

Ways
====

The same RTL was synthesized with ``WAYS`` set to 2 and 3 in a scratch copy.
Each way adds about 2,200 cells and 550 flops.

=====  ============  =======  ===============================================
WAYS   Flat cells    Flops    SRAMs kept by synthesis
=====  ============  =======  ===============================================
2      16,382        3,768    4 (the idle hi macros have no load and are removed)
3      18,602        4,316    8
4      20,761        4,860    8
=====  ============  =======  ===============================================

The count at ``WAYS`` = 4 is close to the plan's, so ``WAYS`` stays at 4.
At 2 ways synthesis removes the idle hi macros, which the specification keeps
at two a bank. That build would need the macros kept, and it was not placed.
