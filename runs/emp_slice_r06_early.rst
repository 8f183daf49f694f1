######################################################
emp_slice r06: early sign-off of the constraints
######################################################

``signoff run signoff/emp_slice.toml --early`` was run on the global placement
database of ``make slice-ci``. It failed on the SDC in both modes:

.. code-block:: text

   FAIL  sdc          11 of 20 items passed, 37 s
     fail input_delay/func: lane0_req_bank[0], lane0_req_bank[1], lane0_req_key[0] and 488 more:
          [0.03, 0.5] ns as written at SS (min at most 0.02, max at least 0.5); rst_n: no
          [[timing.port]] gives input_ns ...; scan_in[0], ... no [[timing.port]] gives input_ns
     fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 9 more: no [[timing.port]] gives output_ns
     fail driver/func: clk, rst_n, scan_in[0] and 11 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
     fail input_delay/shift: lane0_req_bank[0], ... no [[timing.port]] gives input_ns
     fail target/clk: 0.8333 ns (at most 0.833), the shortest period of any mode, against the design's target_ns

Diagnosis and fix
=================

Four faults were found, all in the constraints or the budget file, none in the
limits.

- The SDC held 30 ps as the minimum input delay, more than the 20 ps that the
  slice's budget gives, so it assumed an earlier arrival was impossible. It
  now uses 20 ps on every lane, write, reset and scan input, in both modes.
- The budgets named only the lane and write ports, and only in func. They now
  hold in both modes, and ``rst_n``, ``clk`` (driver only) and the scan ports
  have entries of their own: 100 ps in func, where only the last flop of a
  chain reaches ``scan_out``, and 2 ns in shift.
- The clock was 833.3 ps against the design's target of 0.833 ns. It is now
  833 ps, which the specification's limit of 0.8333 ns also allows.

The following table compares the two early runs.

===========  ==============  ==============
Check        Before          After
===========  ==============  ==============
lock         pass            pass
placement    pass (taps)     pass (taps)
exceptions   3 of 3          3 of 3
constrained  19 of 19        19 of 19
sdc          11 of 20        20 of 20
Verdict      SIGNOFF FAIL    SIGNOFF PARTIAL
===========  ==============  ==============

The run still notes that ``designs/emp_slice.json`` lists the shift SDC under
``flow.sdc`` while the main mode does not. An early run judges no slack,
legal placement, clock latency or reference pin, and the scan chains were
stitched, so their ports were judged.
