# Iqaluit-EMP

Iqaluit-EMP is the exact-match lookup pool of a switch pipeline, built on ASAP7 at 1.2 GHz. Four
match-action stages share it through four valid/ready ports. Each port issues one 76-bit lookup a
cycle (bucket, key, packet handle) and receives a 56-bit result in request order. A 4x4 crossbar of
registered lanes carries requests to four hardened slices of four SRAM banks and results back to
per-port reorder buffers. Bucket writes and bank groups are loaded through a request-and-acknowledge
register port on a 250 MHz management clock.

![Routed top level](runs/emp_top_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review of the plan is kept in
[doc/design_review.rst](doc/design_review.rst). Integration notes for the neighbouring stages and the
chip are in [doc/integration.rst](doc/integration.rst).

## Targets and results

Each figure names the run that made it. Runs are listed in [runs/runs.csv](runs/runs.csv) with a record
of each run that decided something, and the sign-off figures of the last full runs are in
[runs/signoff.csv](runs/signoff.csv).

| Target (specification) | Measured | Commit and run |
|---|---|---|
| 4 lookups a cycle with disjoint tables (bar 3.96) | 4.000 | 791cd7f, signoff `bench`, runs emp_slice r15 and emp_top r12 |
| Request-to-result latency at most 13 cycles | 12 cycles | 791cd7f, signoff `bench` |
| Bench: 12 runs at most, under 40 s | 11 runs, about 16 s of simulation | 791cd7f, signoff `bench` |
| Mutants caught: 26 of 30, 14 of 20 in control | 30/30 and 20/20 at both levels, no survivor | 791cd7f, runs emp_slice r15 and emp_top r12 |
| Coverage: 90% of lines and branches | 100% and 100% | 791cd7f, signoff `coverage` in CI |
| Slice size about 26,000 cells (WAYS 2 to 4) | 20,799 synthesized, WAYS = 4; 34,389 routed with taps and buffers | runs emp_slice r01, r15 |
| Top's own logic, estimated 15,000 cells (plan corrected to about 27,000) | 17,602 synthesized, 44,326 routed with taps, clock and hold buffers | runs emp_top r01, r12 |
| Slice utilization 52% | 52.01% at detailed placement | run emp_slice r08 |
| Core clock 833 ps at SS with 5% OCV, slice | signed off: setup +2.6 ps, hold +14.4 ps | run emp_slice r15 (`SIGNOFF PASS`) |
| Core clock 833 ps at SS with 5% OCV, top | setup met; hold -0.5 ps at FF on one endpoint, -0.7 ps in shift on two | run emp_top r12 (signoff `slack`, open) |
| Flat timing across both levels | fails at SS in the functional mode: setup -31.5 ps, hold +15.2 ps, 184 of 5,120 slice boundary paths over budget; fast corner and shift mode not finished | run emp_top r12, `make flat-timing` |
| Clock insertion at most 600 ps, skew within 100 ps | flat, late derate at SS: 494.6 to 607.7 ps over 24,028 registers and 72 macro pins, skew 113.1 ps (missed); slice alone 209 to 255 ps from its pin | runs emp_slice r15, emp_top r12 |
| Static IR drop: slice 0.5%, top 2.5% | slice 0.29% VDD, 0.34% VSS; top not measured (see status) | runs emp_slice r15, emp_top r12 |
| Outline about 3.5:1 | 824.256 x 235.440 um, 3.501:1 | run emp_top r07 |
| Channels between slices at most 12 um | 8.064 um | run emp_top r07 |
| Slice layers M1 to M6, top signals to M7, supplies to M9 | slice routed on M2 to M6; top on M2 to M7, grid to M9 | runs emp_slice r15, emp_top r12 |
| Chains of at most 500 flops | slice 12 x 405; top 10 x 453 and 1 x 299 | runs emp_slice r08, emp_top r05 |
| Scan shift through every chain | slice: 12 chains pass; top with slices: 59 chains pass, 14,258 bits checked | runs emp_slice r15, emp_top r12 |

## Status

The slice is signed off. The top is routed to a GDS and has had its first full sign-off run, which
did not pass, so the design as a whole is not signed off. Every open item is listed with its figure and
run in `signoff/pending`.

- Closed: the specification, the interface document, the review table, the reference model, both Murphi
  models, the RTL of both levels, the testbench with coverage and mutants, the constraints of both levels
  and modes, and CI.
- Signed off: the slice, run emp_slice r15 (`SIGNOFF PASS`, 27 checks), with its abstract, Liberty views
  written one corner a session from an SDC without driving cells, and its scan shift simulation.
- Routed, not signed off: the top, run emp_top r12. Its sign-off run failed on scan inputs to the slices
  that lacked a crossing entry (added since, and checked alone with `--only crossings`), on slew at 60
  pins and 17 ports without a buffer, on hold by -0.5 ps and -0.7 ps at three endpoints, and on the
  management clock's pin slew. These want one more ECO round, which has not been run. DRC, LVS,
  routing, the grid and the level check passed. The top's power and IR drop were not measured: the
  specification's power entry for the top names `fakeram_256x128`, which the top's layout holds only
  inside the slices, and the command stops on it. That limit is kept as locked and listed.
- Flat timing across both levels (`make flat-timing`, run emp_top r12) fails: setup -31.5 ps on an input
  port path, clock skew 113.1 ps against 100 ps across both levels, 607.7 ps of insertion at the late
  derate against 600 ps, and 184 of 5,120 slice boundary paths outside the slice's hold-side budgets; the
  fast corner and the shift mode did not finish inside the 50 minutes given on a loaded machine. The
  routed trunk brings the slice pins 267 to 300 ps from the port, against 250 ps in the plan, and on the
  extraction the top's leaves spread from 445 to 520 ps although they were balanced on global routes.
- Known weaknesses: the SRAM and register-file timing views are typical only, so every slack that
  touches them is an estimate. The bench cannot see the lane buffers' occupancy, so an overrun would show
  only as a lost result. The ECC run sweeps every data bit of every way in one bank of each slice
  position; the other twelve bank instances get one random faulted bit per way, so a decoder mutant
  confined to one of them may survive a future mutant draw. In the `clock_ratio` run every management
  reset pulse spans a `mgmt_clk` edge, because in signoff's mutant netlists a pulse between two edges does
  not reach the synchronizer's first flop; such pulses are tested at 1.2 GHz in `mgmt_reset`.

RTL freeze is declared at commit b58bf68. Later RTL changes need a reason from a report, a review or a
failing test; none has been made since.


## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the lock check of the limits, the reference model's self-test and vector check, the Icarus
four-state check, `signoff run --only lock,design,bench,mutants` at the top, the slice flow through
global placement with its constraint and supply checks, `signoff run --early` on the placed slice and
on the synthesized top, and the floorplan check of the placed slice.

Other targets:

| Target | What it does |
|---|---|
| `make slice-place`, `make top-place` | synthesis (ORFS) and the own stages through detailed placement |
| `make slice-final`, `make top-final` | clock tree, routing, fill and GDS |
| `make slice-views`, `make top-views` | abstract LEF and Liberty per corner of each level |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make flat-timing`, `make scan-shift` | flat timing of both levels and the scan flush, on signoff's netlists and SPEF |
| `make model` | the Murphi models of the messages and of the pipeline (outside CI) |
| `make four-state` | Icarus check that no output is unknown after reset |
| `make coverage` | `signoff run --only coverage` |
| `make signoff` | every level to GDS, `signoff run` on each, the flat timing and scan shift scripts |

## Tools

The project needs the `signoff` command, which is the project's sign-off, together with Yosys (with
`read_slang`), Verilator, Icarus Verilog, OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, KLayout and Python 3.11. `make model` also needs the Debian package `rumur`.
