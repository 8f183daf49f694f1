######################################################
emp_slice r03: end caps left on blocked rows
######################################################

The outline is 200.016 um wide, so that four slices and three 8 um channels
fill the top's row. The 2.808 um left at each end beside the outer SRAMs was
kept free of cells by two hard placement blockages, added after ``tapcell``.
Global placement and setup repair ran through, but the final placement check
of the detailed placement stage failed:

.. code-block:: text

   legal_place: wns -71.4 ps, tns -4025.1 ps, hold 15.1 ps, 26872 cells, 3737.8 um2, utilization 52.12%
   [INFO RSZ-0040] Inserted 5 buffers.
   [WARNING DPL-0004] Placed in rows check failed (1264).
   [ERROR DPL-0033] detailed placement checks failed.

Diagnosis
=========

The 1,264 cells were the end caps that ``tapcell`` had put on the short row
segments beside the outer SRAMs (rows ``*_1`` and ``*_9``), two caps on each of
316 rows at each end. The blockages took those sites away from the rows afterwards, so the caps
no longer stood on a legal site. The strips hold only 1.7 um of rows beyond the
1.08 um keep-out, and a cell there is reached only from the north.

Fix
===

The blockages were removed, and ``tapcell`` drops every row segment narrower
than 5 um (``-row_min_width 5.0``). The 13 um rows of the SRAM channels stay.
The run that followed (r04) legalized and passed the check.

The following table compares the two runs.

=======================  ==================  ==================
Figure                   r03 (blockages)     r04 (rows dropped)
=======================  ==================  ==================
End caps                 4,224               2,960
Tap cells                872                 872
Placement check          DPL-0033            clean
Setup WNS at SS          +8.7 ps (repaired)  +15.8 ps
Utilization              52.12%              52.00%
=======================  ==================  ==================

Both runs placed the same netlist. The slack differs because the placement
itself changed, and routing was not run.
