# Iqaluit-EMP

Iqaluit-EMP is the exact-match lookup pool of a switch pipeline, built on ASAP7 at 1.2 GHz. Four
match-action stages share it through four valid/ready ports. Each port issues one 76-bit lookup a
cycle (bucket, key, packet handle) and receives a 56-bit result in request order. A 4x4 crossbar of
registered lanes carries requests to four hardened slices of four SRAM banks and results back to
per-port reorder buffers. Bucket writes and bank groups are loaded through a request-and-acknowledge
register port on a 250 MHz management clock.

![Routed top level](runs/emp_top_final.png)

*The top of run emp_top r21 (release run of commit 48da610), written by `flow/common/picture.tcl`, with its four slices as blocks along the south
edge and the clock's routes drawn. The slice of run emp_slice r16, with its clock routes, is in
[runs/emp_slice_final.png](runs/emp_slice_final.png).*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review of the plan is kept in
[doc/design_review.rst](doc/design_review.rst). Integration notes for the neighbouring stages and the
chip are in [doc/integration.rst](doc/integration.rst).

## Targets and results

Each figure names the run that made it and the commit it ran from. Runs are listed in
[runs/runs.csv](runs/runs.csv) with a record of each run that decided something, and the sign-off
figures of the last full runs are in [runs/signoff.csv](runs/signoff.csv). The latest release run,
`make signoff` on a clean clone of commit 48da610 (4 h 44 min), built run emp_slice r17 and run
emp_top r21 ([runs/release_r21.rst](runs/release_r21.rst)). Rows below that name an earlier run have
not yet been brought to it.

| Target (specification) | Measured | Commit and run |
|---|---|---|
| 4 lookups a cycle with disjoint tables (bar 3.96) | 4.000 | a18e174, signoff `bench`, run emp_slice r16 |
| Request-to-result latency at most 13 cycles | 12 cycles | a18e174, signoff `bench`, run emp_slice r16 |
| Bench: 12 runs at most, under 40 s | 11 runs, 15.7 s of simulation | a18e174, signoff `bench`, run emp_slice r16 |
| Mutants caught: 26 of 30, 14 of 20 in control | 100% and 100% (signoff `mutants`) | a18e174, run emp_slice r16; 791cd7f, run emp_top r13 |
| Coverage: 90% of lines and branches | 100% and 100% | a18e174, run emp_slice r16 |
| Slice size about 26,000 cells, ceiling 52,000 (WAYS 2 to 4) | 20,799 synthesized (WAYS = 4), 30,563 placed at sign-off, 34,389 routed with taps and fill | a18e174, run emp_slice r16 |
| Top's own logic, estimated 15,000 cells (plan corrected to about 27,000), ceiling 30,000 | 17,525 synthesized; 43,631 routed with taps, clock, slew and hold buffers (r17) | run emp_top r17 (b174b3c) |
| Slice utilization 52% | 52.01% at detailed placement (r08); 54.60% at sign-off with the tree and repair | a18e174, run emp_slice r16 |
| Die area: slice at most 29,450 um2, top at most 196,000 um2 | 29,162 um2 (200.016 x 145.8 um); 194,063 um2 (824.256 x 235.44 um) | runs emp_slice r16 (goals pass), emp_top r07 |
| Core clock 833 ps at SS with 5% OCV, slice | release run: setup -0.45 ps at SS on one internal path (sign-off FAIL), hold +13.6 ps; with the ECO's setup margin at 8 ps on the same routed database: setup +2.37 ps, hold +13.6 ps (`SIGNOFF PASS`) | 48da610, runs emp_slice r17 and r18 |
| Core clock 833 ps at SS with 5% OCV, top | every signoff `slack` item passes: setup +1.9 ps at SS, hold +2.9 ps at FF | 48da610, run emp_top r21 (release run) |
| Flat timing across both levels | fails only on the slice's own -0.4 ps path at SS in func; no boundary path over budget (0 of 5,120 func, 0 of 1,272 shift, both corners); hold +5.6 ps at SS, +2.9 ps at FF | 48da610, runs emp_top r21 and emp_slice r17, `make flat-timing` |
| Clock insertion at most 600 ps, skew within 100 ps | flat, late derate at SS: 511.4 to 586.2 ps, skew 74.8 ps; at FF 303.6 to 362.4 ps; 72 macro clock pins included | 48da610, run emp_top r21, `make flat-timing` |
| Slice clock pins within a few ps | 268.1 to 284.8 ps nominal at SS (r16: 256.9 to 259.5 ps) | run emp_top r17 |
| Clock slew at most 60 ps at TT | slice and top pass every clock item (r16: 85.97 ps at 8 top pins) | runs emp_slice r16, emp_top r17 |
| Static IR drop: slice 0.5%, top 2.5% | slice 0.29% (2.06 mV); top at sign-off 6.47% on VDD and 4.49% on VSS, with each register file at its Liberty power plus 0.5 mW (open, `tool:`); own check with 0.5 mW each (`make ir-spec`): 1.84% on VDD and 1.82% on VSS | 48da610, runs emp_slice r17, emp_top r21 |
| Power | slice 57.66 mW; top 385.38 mW with four slices, the register files at their typical Liberty power | runs emp_slice r16, emp_top r17 |
| SLVT cells at most 25% | 0.00% in the slice, the top and the pool of 157,552 cells (`scripts/check_slvt.py`) | runs emp_slice r16, emp_top r17 |
| Outline about 3.5:1 | 824.256 x 235.440 um, 3.501:1 | run emp_top r07 |
| Channels between slices at most 12 um | 8.064 um | run emp_top r07 |
| Slice layers M1 to M6, top signals to M7, supplies to M9 | slice routed on M2 to M6; top on M2 to M7, grid to M9 | runs emp_slice r16, emp_top r13 |
| Chains of at most 500 flops | slice 12 x 405; top 10 x 453 and 1 x 299 | runs emp_slice r08, emp_top r05 |
| Scan shift through every chain | slice: 12 chains pass; top with slices: 59 chains pass, 14,258 bits checked | runs emp_slice r16, emp_top r17 |

## Status

Release 1.0 has not been made. The release run of commit 48da610 ended `signoff_all: FAIL` on three
steps, all from one cause and one stale row:

- The slice (run emp_slice r17) missed setup by 0.45 ps at SS on one internal path (1 of 10,833
  endpoints), and flat timing failed on the same path in each slice. The slice ECO now repairs setup to
  8 ps; on the same routed database that gives `SIGNOFF PASS` (run emp_slice r18, 28 items, setup
  +2.37 ps). No release run has used it yet.
- The top (run emp_top r21) passes every slack item (setup +1.9 ps at SS, hold +2.9 ps at FF), every
  clock item, DRC, LVS, power and the rest. Its verdict is FAIL because the pending row for its slack
  had nothing left under it (removed since) and because `levels` read the slice's FAIL. Its IR check stays
  open as a `tool:` item: sign-off adds the limits' 0.5 mW to each register file's own Liberty power
  (6.46 mW internal), where the requirements assume 0.5 mW; tried again with sign-off 1.6d in the release
  run, same figures. `make ir-spec` (each register file at 0.5 mW) stands in and passes (1.84% and
  1.82% against 2.5%).
- Flat timing: no boundary path over the slice budgets at either corner in either mode, and the
  insertion and skew limits met (586.2 ps, 74.8 ps) with the split clock trunk of commit 48da610.
- The scan shift, SLVT, own drop, four-state and floorplan checks and the hand-off pass in the release
  run; CI passes (14 of 14 steps).
- Closed: the specification, the interface document, the review table, the reference model, both Murphi
  models, the RTL of both levels, the testbench with coverage and mutants, the lane buffer occupancy
  check with two mutants, the constraints of both levels and modes, the SLVT check, and CI.
- Every open item is listed with its figure and run in `signoff/pending`.
- Known weaknesses: the SRAM and register-file timing views are typical only, so every slack that
  touches them is an estimate, and the register files' typical Liberty gives them 13 times the
  specification's power. The slice's setup room after the 8 ps ECO margin is thin (+2.37 ps at
  sign-off, +0.2 ps on the flow's timing). Slice 2's registers are clocked about 18 ps later than the
  other three slices' in the release run, not yet traced. The top's global route ended its incremental
  pass with three gcells over by one track. The own IR check times cells with OpenSTA's default
  activity, so its cell-driven drops read high. doc/plan.rst and doc/integration.rst still give the
  figures of runs emp_top r16 and r17 in most sections.

RTL freeze is declared at commit b58bf68. Later RTL changes need a reason from a report, a review or a
failing test; none has been made since.


## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the lock check of the limits, the reference model's self-test and vector check, the Icarus
four-state check, the SLVT script's self-test, the bench with the lane buffer occupancy check bound in and
its two mutants, `signoff run --only lock,design,bench,mutants,coverage` at the top, the slice flow
through global placement with its constraint and supply checks, `signoff run --early` on the placed
slice and on the synthesized top, and the floorplan check of the placed slice.

Other targets:

| Target | What it does |
|---|---|
| `make slice-place`, `make top-place` | synthesis (ORFS) and the own stages through detailed placement |
| `make slice-final`, `make top-final` | clock tree, routing, fill and GDS |
| `make slice-views`, `make top-views` | abstract LEF and Liberty per corner of each level |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make flat-timing`, `make scan-shift` | flat timing of both levels and the scan flush, on signoff's netlists and SPEF |
| `make slice-capacity` | what the slice meets at each port, field by field against the flat figures (`scripts/slice_capacity.tcl`, `.py`) |
| `make model` | the Murphi models of the messages and of the pipeline (outside CI) |
| `make four-state` | Icarus check that no output is unknown after reset |
| `make coverage` | `signoff run --only coverage` |
| `make signoff` | every level to GDS, `signoff run` on each, flat timing, scan shift, SLVT, hand-off and four-state checks, one verdict line (`build/release/steps.txt`) |
| `make slvt-check` | SLVT share of each level and of the pool (`scripts/check_slvt.py`) |
| `make ir-spec` | static drop of the top with each register file at the requirements' 0.5 mW (`scripts/ir_spec.tcl`) |

## Tools

The project needs the `signoff` command, which is the project's sign-off, together with Yosys (with
`read_slang`), Verilator, Icarus Verilog, OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, KLayout and Python 3.11. `make model` also needs the Debian package `rumur`.
