# Iqaluit-EMP

Iqaluit-EMP is the exact-match lookup pool of a switch pipeline, built on ASAP7 at 1.2 GHz. Four
match-action stages share it through four valid/ready ports. Each port issues one 76-bit lookup a
cycle (bucket, key, packet handle) and receives a 56-bit result in request order. A 4x4 crossbar of
registered lanes carries requests to four hardened slices of four SRAM banks and results back to
per-port reorder buffers. Bucket writes and bank groups are loaded through a request-and-acknowledge
register port on a 250 MHz management clock.

![Routed top level](runs/emp_top_final.png)

*The top of run emp_top r22 (release run of commit 6604589), written by `flow/common/picture.tcl`, with its
four slices as blocks along the south edge and the clock's routes drawn. The slice, with its clock routes,
is in [runs/emp_slice_final.png](runs/emp_slice_final.png) (run emp_slice r22, release run of commit 3efefd5).*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review of the plan is kept in
[doc/design_review.rst](doc/design_review.rst). Integration notes for the neighbouring stages and the
chip are in [doc/integration.rst](doc/integration.rst).

## Targets and results

Each figure names the run that made it and the commit it ran from. Runs are listed in
[runs/runs.csv](runs/runs.csv) with a record of each run that decided something, and the sign-off
figures of the last full runs are in [runs/signoff.csv](runs/signoff.csv). The latest complete release
run, `make signoff` on a clean clone of commit 6604589, built run emp_slice r19 and run emp_top r22
([runs/release_r22.rst](runs/release_r22.rst)); `signoff run --release` ran at each level on the same
build. The release run of commit 1ca78f4 (runs emp_slice r20 and emp_top r23,
[runs/release_r23.rst](runs/release_r23.rst)) stopped in the top's first ECO round, so the table keeps
the figures of r22 unless a row names another run. Rows that name another run were not measured by it.
The three release runs after it (runs emp_slice r20 to r22) rebuilt the slice to every figure of r19;
none of them reached the top's sign-off (section Status).

| Target (specification) | Measured | Commit and run |
|---|---|---|
| 4 lookups a cycle with disjoint tables (bar 3.96) | 4.000 | 6604589, signoff `bench`, run emp_slice r19 |
| Request-to-result latency at most 13 cycles | 12 cycles | 6604589, signoff `bench`, run emp_slice r19 |
| Bench: 12 runs at most, under 40 s | 11 runs, 15.7 s of simulation | a18e174, signoff `bench`, run emp_slice r16 |
| Mutants caught: 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (signoff `mutants`) | 6604589, run emp_slice r19 |
| Coverage: 90% of lines and branches | 100% (164 of 164) and 100% (47 of 47) | 6604589, run emp_slice r19 |
| Slice size about 26,000 cells, ceiling 52,000 (WAYS 2 to 4) | 20,799 synthesized (WAYS = 4), 31,199 placed at sign-off, 35,025 in the final database with taps and fill | 6604589, run emp_slice r19 |
| Top's own logic, estimated 15,000 cells (plan corrected to about 27,000), ceiling 30,000 | 17,525 synthesized; 45,710 in the final database with taps, clock, slew and hold buffers | 6604589, run emp_top r22 |
| Slice utilization 52% | 52.01% at detailed placement (r08); 54.60% at sign-off with the tree and repair | a18e174, run emp_slice r16 |
| Die area: slice at most 29,450 um2, top at most 196,000 um2 | 29,162 um2 (200.016 x 145.8 um); 194,063 um2 (824.256 x 235.44 um) | 6604589, runs emp_slice r19 (goal passes), emp_top r07 |
| Core clock 833 ps at SS with 5% OCV, slice | setup +2.37 ps at SS, hold +13.6 ps; `signoff run --release`: `SIGNOFF PASS` | 6604589, run emp_slice r19 |
| Core clock 833 ps at SS with 5% OCV, top | release run: 41 of 42 signoff `slack` items pass; setup -14.5 ps at SS on one write-bus path into slice 3, timed on the slice's view. The same top on slice views with setup tables over the input transition: every `slack` item passes, setup +14.1 ps at SS, hold +10.35 ps at FF (check run r04, not a release run) | 6604589, run emp_top r22; 6d28237, [check r04](runs/checks_r04_view_tables.rst) |
| Flat timing across both levels | `FLAT PASS` at SS and FF in both modes: setup +4.5 ps at SS, hold +10.4 ps at FF in func; 0 of 5,120 (func) and 0 of 1,272 (shift) boundary paths over budget; least room 5.8 ps | 6604589, runs emp_top r22 and emp_slice r19, `make flat-timing` |
| Clock insertion at most 600 ps, skew within 100 ps | flat, late derate at SS: 507.0 to 596.6 ps, skew 89.6 ps; at FF 300.6 to 366.4 ps; 72 macro clock pins included | 6604589, run emp_top r22, `make flat-timing` |
| Slice clock pins within a few ps | 243.0 to 260.9 ps nominal at SS | 6604589, run emp_top r22 |
| Clock slew at most 60 ps at TT | slice and top pass every clock item | 6604589, runs emp_slice r19, emp_top r22 |
| Static IR drop: slice 0.5%, top 2.5% | slice 0.28% on VDD, 0.29% (2.06 mV) on VSS; top at sign-off 6.46% (45.2 mV) on VDD and 4.48% (31.4 mV) on VSS, with each register file at its Liberty power plus 0.5 mW (open, `tool:`); own check with 0.5 mW each (`make ir-spec`): 1.77% on VDD and 1.72% on VSS | 6604589, runs emp_slice r19, emp_top r22 |
| Power | slice 57.66 mW; top 385.47 mW with four slices, the register files at their typical Liberty power | 6604589, runs emp_slice r19, emp_top r22 |
| SLVT cells at most 25% | 0.00% in the slice, the top and the pool (`scripts/check_slvt.py`) | 6604589, runs emp_slice r19, emp_top r22 |
| Outline about 3.5:1 | 824.256 x 235.440 um, 3.501:1 | run emp_top r07 |
| Channels between slices at most 12 um | 8.064 um | run emp_top r07 |
| Slice layers M1 to M6, top signals to M7, supplies to M9 | slice routed on M2 to M6 (signoff `routing`); top on M2 to M7, grid to M9 | 6604589, run emp_slice r19; run emp_top r13 |
| Chains of at most 500 flops | slice 12 x 405; top 10 x 453 and 1 x 299 | runs emp_slice r08, emp_top r05 |
| Scan shift through every chain | slice: 12 chains pass; top with slices: 59 chains pass, 14,258 bits checked | 6604589, runs emp_slice r19, emp_top r22 |

## Status

Release 1.0 has not been made, and the pool is not signed off.

- The release run of commit 3efefd5 ([runs/release_r25.rst](runs/release_r25.rst)) signed off the slice
  again (run emp_slice r22, `SIGNOFF PASS` with `--release`, every figure equal to r19) and did not
  finish the top (run emp_top r25) within the session: on this machine (15 cores at 2.0 GHz) the slice's
  build took 6,172 s where earlier machines took about 3,000 s, so a whole release run takes about
  twice the 5.5 hours of run r22. The top's first ECO round passed at the first attempt (+5.1 ps
  setup, 0 violations); the second round repaired to +2.6 ps and its detailed route stopped once on a
  pin without access and was started again, where the session ended. No top sign-off, flat timing or
  hand-off ran. The top's detailed routes and ECO rounds now take 12 threads (commit 3efefd5).
- The release run of commit 4e820d0 ([runs/release_r24.rst](runs/release_r24.rst), runs emp_slice r21
  and emp_top r24) signed off the slice and was lost with its machine in the top's third ECO round.
  Its first round passed detailed routing at the first attempt with the reroute of commit 0bab0d7
  (run r23 had stopped there on DRT-1231, three times), and the third round, with the clock links kept
  (commit 4e820d0), started at +0.7 ps and repaired to +8.1 ps.
- On the third round's input of run r23's continuation (check run r06,
  [runs/checks_r06_last_round.rst](runs/checks_r06_last_round.rst), not a release run), the final
  stage read -1.0 ps at SS on `u_slice3/wr_data[137]` after the round had repaired to +8.1 ps: its
  reroute took 9.1 ps. Commit 9582285 asks 15 ps of the last round; no run has yet read its final
  stage.

The release run of commit 6604589 (`make signoff` on a clean clone,
[runs/release_r22.rst](runs/release_r22.rst)) gives:

- The slice (run emp_slice r19) is signed off: `SIGNOFF PASS` in the run and with `--release`, setup
  +2.37 ps at SS, and its figures within 2% of runs/signoff.csv.
- The top (run emp_top r22) is not signed off. One of its 42 slack items fails: setup -14.5 ps at SS on
  the write-bus path from `u_core_ctl.wr_data[221]` into slice 3, timed on the slice's Liberty view,
  where flat timing of the same databases meets it (600.2 ps at the slice pin against its 620 ps
  budget). The cause was the view: its setup value at each input held the slack that the slice's
  derates take at a 160 ps input edge, where this pin sees 14 ps. Commit 6d28237 writes each setup arc
  as a table over the input transition; on it the same top database passes every slack item with setup
  +14.1 ps at SS ([runs/checks_r04_view_tables.rst](runs/checks_r04_view_tables.rst), a sign-off run on
  the r22 database, not a release run). The release run of the new views stopped before the top's sign-off. Its IR check
  stays open as a `tool:` item: sign-off adds the limits' 0.5 mW to each register file's own Liberty
  power, where the requirements assume 0.5 mW; tried again in this run with sign-off 1.6d, same cause.
  `make ir-spec` (each register file at 0.5 mW) stands in and passes (1.77% and 1.72% against 2.5%).
  Clocks, DRC, LVS, electrical, power and the rest pass.
- Flat timing passes at SS and FF in both modes, with no boundary path over the slice budgets and the
  insertion and skew limits met (596.6 ps, 89.6 ps).
- The scan shift, SLVT, own drop, four-state and floorplan checks pass in the release run. The hand-off
  wrote every view but failed its own SDC check, because the check timed the top on the slice's actual
  view where the project's figures use the slice's budget views (hold 29.1 ps against 21.9 ps). With
  the check reading the budget views (`scripts/handoff_sdc_check.tcl`), `scripts/handoff.sh` on the same
  build passes (40 files); a release run has not run it yet.
- Closed: the specification, the interface document, the review table, the reference model, both Murphi
  models, the RTL of both levels, the testbench with coverage and mutants, the lane buffer occupancy
  check with two mutants, the constraints of both levels and modes, the slice budgets, the SLVT check,
  and CI.
- Every open item is listed with its figure and run in `signoff/pending`.
- Known weaknesses: the SRAM and register-file timing views are typical only, so every slack that
  touches them is an estimate, and the register files' typical Liberty gives them 13 times the
  specification's power. The slice's setup room is thin (+2.37 ps at sign-off, +4.5 ps in flat timing,
  both on the same internal path family in `u_bank1` to `u_result`). The latest `clk` sink lies 3.4 ps
  inside the 600 ps insertion limit. Slice 3 is clocked 12 to 19 ps later than the other three
  slices. The top's detailed routes in ECO rounds 1 and 3 each stopped once on pins without access
  (DRT-1231) and were started again by the flow, which added about 40 minutes. The own IR check times
  cells with OpenSTA's default activity, so its cell-driven drops read high. The top's global route in
  run emp_top r25 read -39.1 ps of setup and -27.5 ps of hold at SS where runs r23 and r24 read -45.1 ps
  and -11.4 ps on the same inputs; the cause was not found. A release run takes longer than an
  eight-hour session on a 2.0 GHz machine of 15 cores; its stamps let a run started again in the same
  folder keep every stage whose inputs did not change. Three places still repeat code between the
  levels that the merge into flow/common left: the removal of a buffer in both clock_tree.tcl (12
  lines), one procedure of the two floorplan checks (12 lines) and the neighbour search of the two
  eco.tcl (`duplicates`); they were not merged, since a change to the slice's scripts would have
  rebuilt the slice inside the release run.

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
| `make signoff` | every level to GDS, `signoff run` on each, flat timing, scan shift, SLVT, own drop (`ir-spec`), floorplan, hand-off and four-state checks, one verdict line (`build/release/steps.txt`) |
| `make release` | the same with `signoff run --release` at both levels |
| `make slvt-check` | SLVT share of each level and of the pool (`scripts/check_slvt.py`) |
| `make ir-spec` | static drop of the top with each register file at the requirements' 0.5 mW (`scripts/ir_spec.tcl`) |

## Tools

The project needs the `signoff` command, which is the project's sign-off, together with Yosys (with
`read_slang`), Verilator, Icarus Verilog, OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, KLayout and Python 3.11. `make model` also needs the Debian package `rumur`.
