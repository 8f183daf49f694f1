# Iqaluit-EMP

Iqaluit-EMP is the exact-match lookup pool of a switch pipeline, built on ASAP7 at 1.2 GHz. Four
match-action stages share it through four valid/ready ports. Each port issues one 76-bit lookup a
cycle (bucket, key, packet handle) and receives a 56-bit result in request order. A 4x4 crossbar of
registered lanes carries requests to four hardened slices of four SRAM banks and results back to
per-port reorder buffers. Bucket writes and bank groups are loaded through a request-and-acknowledge
register port on a 250 MHz management clock.

![Placed top level](runs/emp_top_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review of the plan is kept in
[doc/design_review.rst](doc/design_review.rst). Integration notes for the neighbouring stages and the
chip are in [doc/integration.rst](doc/integration.rst).

## Targets and results

Each figure names the run that made it. Runs are listed in [runs/runs.csv](runs/runs.csv) with a record
of each run that decided something.

| Target (specification) | Measured | Commit and run |
|---|---|---|
| 4 lookups a cycle with disjoint tables (bar 3.96) | 4.000 | 650b7c4, bench `+test=workload` in CI |
| Request-to-result latency at most 13 cycles | 12 cycles | 650b7c4, bench `+test=workload` in CI |
| Bench: 12 runs at most, under 40 s | 11 runs, 15.0 s of simulation | 650b7c4, signoff `bench` |
| Mutants caught: 26 of 30, 14 of 20 in control | 30/30 and 20/20 (default draw) | 650b7c4, signoff `mutants` in CI |
| Coverage: 90% of lines and branches | 100% and 100% | 650b7c4, signoff `coverage` in CI |
| Slice size about 26,000 cells (WAYS 2 to 4) | 20,761 synthesized, WAYS = 4 | run emp_slice r01 |
| Top's own logic, estimated 15,000 cells (plan corrected to about 27,000) | 17,602 synthesized, 43,050 with buffers and taps at global route | runs emp_top r01, r10 |
| Slice utilization 52% | 52.01% at detailed placement | run emp_slice r08 |
| Core clock 833 ps at SS with OCV, slice | setup +5.6 ps, hold +1.8 ps at FF, routed and extracted | run emp_slice r11 (signoff `slack`) |
| Core clock 833 ps at SS with OCV, slice placed | +6.2 ps (ideal clock) | run emp_slice r08 |
| Core clock 833 ps at SS with OCV, top placed | +54.2 ps (ideal clock, slice by its abstract) | run emp_top r06 |
| Core clock, top after clock tree | +3.6 ps setup, +18.5 ps hold | run emp_top r08 |
| Core clock, top at global route | -21.1 ps setup, -7.8 ps hold (open) | run emp_top r10 |
| Clock insertion at most 600 ps, skew within 100 ps | top sinks 466 to 546 ps at SS, 80 ps spread (after the tree, before routing) | run emp_top r08 |
| Outline about 3.5:1 | 824.256 x 235.440 um, 3.501:1 | run emp_top r07 |
| Channels between slices at most 12 um | 8.064 um | run emp_top r07 |
| Slice layers M1 to M6 | routed on M2 to M6, 0 DRC faults | run emp_slice r11 |
| Chains of at most 500 flops | slice 12 x 405; top 10 x 453 and 1 x 299 | runs emp_slice r08, emp_top r05 |
| Static IR drop within 3% per rail | not measured | |
| Flat timing across both levels | not run | |


## Status

The design is not signed off. The state of each part is as follows.

- Closed: the specification, the interface document, the review table, the reference model, both Murphi
  models, the RTL of both levels, the testbench with coverage and mutants, the constraints of both levels
  and modes, the flow of both levels through detailed placement with placed timing recorded, and CI.
- Routed, not signed off: the slice is routed to a GDS (run emp_slice r11). Its first full sign-off run
  failed on four items (bench model of the register file, SRAM clocks behind a clock gate, port buffers,
  record); the fixes are in the flow, and the rerun is listed in `signoff/pending`.
- In progress: the top has its clock tree and a global route with no overflow (run emp_top r10). Its
  detailed routing was stopped in the second iteration, at 119 violations, so it has no final database,
  and its full sign-off has not run. IR drop, flat timing across both levels, and the scan
  shift simulation of the routed netlists have not run; the scripts for them are `scripts/flat_timing.py`
  and `scripts/scan_shift.py` (the latter passes on the placed slice, run checks r01).
- Known weaknesses: the SRAM and register-file timing views are typical only, so every slack that
  touches them is an estimate. The bench cannot see the lane buffers' occupancy, so an overrun would show
  only as a lost result. In the `clock_ratio` run every management reset pulse spans a `mgmt_clk` edge,
  because in signoff's mutant netlists a pulse between two edges does not reach the synchronizer's first
  flop; such pulses are tested at 1.2 GHz in `mgmt_reset`.

RTL freeze is declared at commit b58bf68. Later RTL changes need a reason from a report, a review or a
failing test.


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
| `make slice-views` | slice abstract: LEF, Liberty per corner, netlist and SPEF |
| `make model` | the Murphi models of the messages and of the pipeline (outside CI) |
| `make four-state` | Icarus check that no output is unknown after reset |
| `make coverage` | `signoff run --only coverage` |
| `make signoff` | every level to GDS, `signoff run` on each, the flat timing and scan shift scripts |

## Tools

The project needs the `signoff` command, which is the project's sign-off, together with Yosys (with
`read_slang`), Verilator, Icarus Verilog, OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, KLayout and Python 3.11. `make model` also needs the Debian package `rumur`.
