# Iqaluit-EMP

Iqaluit-EMP is the exact-match lookup pool of a switch pipeline, built on ASAP7 at 1.2 GHz. Four
match-action stages share it through four valid/ready ports. Each port issues one 76-bit lookup a
cycle (bucket, key, packet handle) and receives a 56-bit result in request order. A 4x4 crossbar of
registered lanes carries requests to four hardened slices of four SRAM banks and results back to
per-port reorder buffers. Bucket writes and bank groups are loaded through a request-and-acknowledge
register port on a 250 MHz management clock.

![Routed top level](runs/emp_top_final.png)

*The top of run emp_top r17 after its third ECO round, with its four slices as blocks along the south
edge and the clock's routes drawn. The slice of run emp_slice r16, with its clock routes, is in
[runs/emp_slice_final.png](runs/emp_slice_final.png).*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review of the plan is kept in
[doc/design_review.rst](doc/design_review.rst). Integration notes for the neighbouring stages and the
chip are in [doc/integration.rst](doc/integration.rst).

## Targets and results

Each figure names the run that made it and the commit it ran from. Runs are listed in
[runs/runs.csv](runs/runs.csv) with a record of each run that decided something, and the sign-off
figures of the last full runs are in [runs/signoff.csv](runs/signoff.csv). Run emp_slice r16 is the
slice of the last release run, `make signoff` on a clean clone of a18e174
([runs/emp_top_r15_release.rst](runs/emp_top_r15_release.rst)). The latest full top is run emp_top r17, built
outside a release run from its floorplan with the flow of commit b174b3c on the slice of run emp_slice
r16, and signed off with `--record` ([runs/emp_top_r17_views.rst](runs/emp_top_r17_views.rst)). The
committed flow has changed since (commit ef24f64, slice views with on-chip variation); its one run,
emp_top r18, was stopped by the kernel for memory in its second ECO round.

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
| Core clock 833 ps at SS with 5% OCV, slice | signed off: setup +2.6 ps at SS, hold +14.4 ps at FF; with the budgets of fefff10, +1.9 ps and +2.0 ps | a18e174 and fefff10, run emp_slice r16 (`SIGNOFF PASS` both) |
| Core clock 833 ps at SS with 5% OCV, top | signoff `slack`: setup -12.9 ps at SS on one stage-port path (3 endpoints); hold +11.9 ps (41 of 42 items pass) | b174b3c, run emp_top r17 |
| Flat timing across both levels | fails: setup -12.9 ps at SS on the same stage-port path, hold +2.7 ps at FF; no boundary path below 0 (r16: 33, down to -38.1 ps); against the per-field budgets of fefff10, FF passes in both modes and 279 (func) and 261 (shift) output minima are over at SS | run emp_top r17, `make flat-timing` |
| Clock insertion at most 600 ps, skew within 100 ps | flat, late derate at SS: 532.2 to 630.6 ps (over), skew 98.4 ps; at FF 316.9 to 380.6 ps; 72 macro clock pins included (r16: 598.7 ps and 79.9 ps) | run emp_top r17 with emp_slice r16, `make flat-timing` |
| Slice clock pins within a few ps | 268.1 to 284.8 ps nominal at SS (r16: 256.9 to 259.5 ps) | run emp_top r17 |
| Clock slew at most 60 ps at TT | slice and top pass every clock item (r16: 85.97 ps at 8 top pins) | runs emp_slice r16, emp_top r17 |
| Static IR drop: slice 0.5%, top 2.5% | slice 0.34% (2.37 mV); top at sign-off 6.46% on VDD and 4.48% on VSS, with each register file at its Liberty power plus 0.5 mW; own check with 0.5 mW each (`make ir-spec`): 1.96% on VDD and 1.85% on VSS | runs emp_slice r16, emp_top r17 |
| Power | slice 57.66 mW; top 385.38 mW with four slices, the register files at their typical Liberty power | runs emp_slice r16, emp_top r17 |
| SLVT cells at most 25% | 0.00% in the slice, the top and the pool of 157,552 cells (`scripts/check_slvt.py`) | runs emp_slice r16, emp_top r17 |
| Outline about 3.5:1 | 824.256 x 235.440 um, 3.501:1 | run emp_top r07 |
| Channels between slices at most 12 um | 8.064 um | run emp_top r07 |
| Slice layers M1 to M6, top signals to M7, supplies to M9 | slice routed on M2 to M6; top on M2 to M7, grid to M9 | runs emp_slice r16, emp_top r13 |
| Chains of at most 500 flops | slice 12 x 405; top 10 x 453 and 1 x 299 | runs emp_slice r08, emp_top r05 |
| Scan shift through every chain | slice: 12 chains pass; top with slices: 59 chains pass, 14,258 bits checked | runs emp_slice r16, emp_top r17 |

## Status

Release 1.0 has not been made. The last release run (`make signoff` on a clean clone of a18e174)
signed off the slice and built a top that missed the clock insertion limit. No release run has used the
flow since.

- Signed off: the slice, run emp_slice r16 of the release run (`SIGNOFF PASS`, 27 checks, the die-area
  goal included), and again with the port budgets of commit fefff10, one for each port field
  (`SIGNOFF PASS`, 27 checks; setup +1.9 ps at SS, hold +2.0 ps at FF), its database unchanged.
- Not signed off: the top. Run emp_top r17 ends `SIGNOFF FAIL` with 25 checks passed, DRC and LVS among
  them. Every clock item passes (the grouped split of slow clock sinks, commit 31dd910), and hold passes
  with the ECO's 15 ps margin. Setup misses by 12.9 ps at SS on one stage-port path (`stage3_rsp_ready`
  to port 3's output buffer). That run's flow asked 50 ps more setup margin on every slice input, and its
  repair ended on those inputs. The `clocks` item failed only because its pending row had nothing left
  to hold, and the row is removed.
- The slice's timing views were optimistic: OpenSTA's `write_timing_model` leaves the 5% derates out,
  and its setup values assume an ideal edge at each input. The committed flow (commit ef24f64) writes
  the views with the derates and a 160 ps slew limit on each input, in place of run r17's flow margin. On
  run r16's top the new views read the 108 closest slice inputs 2.6 to 32.1 ps worse than flat timing,
  where the old ones read 17 to 49 ps better. The one run of that flow, emp_top r18, was killed by the
  kernel for memory in its second ECO round, beside run r17's sign-off and flat timing, at -5.1 ps after
  that round's repair on the flow's timing.
- The IR check is open as a `tool:` item. Sign-off adds the limits' 0.5 mW to each register file's own
  Liberty power (6.46 mW internal), where the requirements assume 0.5 mW in all; sign-off 1.6d gave the
  same figures again. The project's own check, `make ir-spec` (OpenROAD, each register file at 0.5 mW,
  default activity), stands in and passes on run r17 (1.96% on VDD, 1.85% on VSS against 2.5%), the
  first full run with the grid's north halo.
- Flat timing fails (run emp_top r17): setup -12.9 ps on the same stage-port path, and the latest slice
  register at 630.6 ps against the 600 ps insertion limit. No boundary path between the top and a slice
  has negative slack (run r16: 33, down to -38.1 ps). Against the per-field budgets every input and
  output maximum fits; 279 output minima at SS do not (-106.0 ps at worst).
- Slice budgets: `make slice-capacity` compares what the slice meets at each port with the flat
  figures. On run r17 every input and output maximum has room, and every output minimum has none: the
  top's capture of slice outputs is worst at SS and the slice's hold at FF, and a budget is one figure
  for both corners.
- Closed: the specification, the interface document, the review table, the reference model, both Murphi
  models, the RTL of both levels, the testbench with coverage and mutants, the lane buffer occupancy
  check with two mutants, the constraints of both levels and modes, the SLVT check, and CI.
- Every open item is listed with its figure and run in `signoff/pending`.
- Known weaknesses: the SRAM and register-file timing views are typical only, so every slack that
  touches them is an estimate, and the register files' typical Liberty gives them 13 times the
  specification's power. No bench run fills a lane buffer to all 8 entries, which the design cannot do
  (design review, DR-6); the one-extra-credit mutant is caught at 7 held. In the `clock_ratio` run every
  management reset pulse spans a `mgmt_clk` edge, because in signoff's mutant netlists a pulse between
  two edges does not reach the synchronizer's first flop; such pulses are tested at 1.2 GHz in
  `mgmt_reset`. The own IR check times cells with OpenSTA's default activity, which gives them
  42.5 mW against sign-off's 13.3 mW from the workload, so its cell-driven drops read high. Runs emp_top
  r17 and r18 ran in clones with the slice's stages and the top's synthesis copied from run r16's build,
  and their sign-off ran with no lock to compare (the limits are the committed ones, which CI's lock check
  compares). The ECO's 15 ps hold margin in every round put 2,481 hold buffers into run r17's first
  round (786 at 8 ps in r16), and the next extraction read setup 70 to 130 ps worse in both runs; only the
  last round needs that margin.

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
