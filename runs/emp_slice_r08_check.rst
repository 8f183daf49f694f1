######################################################
emp_slice r08: floorplan check on good and bad inputs
######################################################

``scripts/check_floorplan.tcl`` holds a placed slice database and the flow's
own settings to the floorplan and scan targets. ``make slice-check`` runs it on
the database of ``make slice-ci`` (global placement), and
``SLICE_CHECK_ODB=build/emp_slice/detail_place.odb`` on the legalized one. The
targets are listed below.

==============  ========================================================================
Check           Target
==============  ========================================================================
utilization     Cells, taps and SRAMs over the core, 52% +/- 2 points
macro           Eight SRAMs on the core's south edge, fixed, lo macros MY, hi macros R0
bank tiles      lo left of hi in each bank, channel 14 um to 16 um, banks 0 to 3 west to east
keep-out        No row, and no legalized cell, within 1.08 um of an SRAM
pins            Every signal pin on the north edge on M5, lanes 0 to 3 west to east,
                ``clk`` within 10 um of the centre
layers          No wire above M6, supply pins on M6 only
flow settings   utilization 0.52, keep-out 1.08 um, 12 chains, signal and clock layers
                ending at M6, supply pins on M6, pins on M5
scan chains     12 chains from ``scan_in[c]`` to ``scan_out[c]``, each at most 500 flops,
                every scan flop on one, none ending on a synchronizer's first stage
==============  ========================================================================

Good input
==========

On the placed slice every check passed:

.. code-block:: text

   PASS utilization: 52.01% of 28730.3 um2 (target 52.0% +/- 2.0)
   PASS keep_out: 0 rows and 0 cells within 1.08 um of a macro
   PASS scan_chains: 12 chains of 405/405/405/405/405/405/405/405/405/405/405/405 flops, 4860 of 4860 scan flops stitched
   13 passed, 0 failed

Bad inputs
==========

A copy of the placed database with the lo SRAM of bank 1 turned from MY to R0
(``setOrient`` by odb, which also moves it onto its partner) failed three
checks:

.. code-block:: text

   FAIL macro_placement: u_bank1.g_hi_used.u_sram_hi.u_macro overlaps u_bank1.u_sram_lo.u_macro;
        u_bank1.u_sram_lo.u_macro is R0, not MY; ...
   FAIL bank_tiles: bank 1 channel -1.56 um
   FAIL keep_out: 316 rows and 3091 cells within 1.08 um of a macro
   10 passed, 3 failed

A copy of the flow scripts with 11 chains and signal layers up to M7, run on
the good database, failed the settings check:

.. code-block:: text

   FAIL flow_settings: wrong: chains '11', signal_layers 'M2-M7'
   12 passed, 1 failed

Both runs exited with status 1 (``make`` reported 2). A pin moved off the north
edge and a chain over 500 flops were not injected.
