# Iqaluit-EMP

Iqaluit-EMP is the exact-match lookup pool of a switch pipeline, built on ASAP7 at 1.2 GHz. Four
match-action stages share it through four valid/ready ports. Each port issues one 76-bit lookup a
cycle (bucket, key, packet handle) and receives a 56-bit result in request order. A 4x4 crossbar of
registered lanes carries requests to four hardened slices of four SRAM banks and results back to
per-port reorder buffers. Bucket writes and bank groups are loaded through a request-and-acknowledge
register port on a 250 MHz management clock.

![Routed top level](runs/emp_top_final.png)

*The top of run emp_top r32 (commit 0ed0441), written by `flow/common/picture.tcl` (the recipe of
`make top-picture-final`), with its four slices as blocks along the south edge and the clock's routes drawn.
The slice, with its clock routes, is in [runs/emp_slice_final.png](runs/emp_slice_final.png) (run
emp_slice r27, commit 41fe700).*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review of the plan is kept in
[doc/design_review.rst](doc/design_review.rst). Integration notes for the neighbouring stages and the
chip are in [doc/integration.rst](doc/integration.rst).

## Targets and results

Each figure names the run that made it and the commit it ran from. Runs are listed in
[runs/runs.csv](runs/runs.csv) with a record of each run that decided something, and the sign-off
figures of the latest `make signoff` are in [runs/signoff.csv](runs/signoff.csv). Unless a row names
another run, the figures come from one `make signoff JOBS=8` from an empty build folder at commit
0ed0441, which built runs emp_slice r28 and emp_top r32
([runs/emp_top_r32_clean.rst](runs/emp_top_r32_clean.rst)); the flow files of that commit are those
of the current one.

| Target (specification) | Measured | Commit and run |
|---|---|---|
| 4 lookups a cycle with disjoint tables (bar 3.96) | 4.000 | signoff `bench`, runs emp_slice r28 and emp_top r32 |
| Request-to-result latency at most 13 cycles | 12 cycles | signoff `bench`, runs emp_slice r28 and emp_top r32 |
| Bench: 12 runs at most, under 40 s | 12 runs, 14.3 s of simulation | dfba84f, `signoff run --only lock,design,bench,mutants,coverage` |
| Mutants caught: 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (signoff `mutants`) | 449a384, `make mutants` |
| Coverage: 90% of lines and branches | 100% (457 of 457) and 100% (152 of 152) | 449a384, `make coverage` |
| Slice size about 26,000 cells, ceiling 52,000 (WAYS 2 to 4) | 20,799 synthesized (WAYS = 4), 31,203 placed at sign-off, 35,029 in the final database with taps and fill | run emp_slice r28 |
| Top's own logic, estimated 15,000 cells (plan corrected to about 27,000), ceiling 30,000 | 17,468 synthesized; 37,408 placed at sign-off; 45,739 in the final database with taps, clock, slew and hold buffers | run emp_top r32 |
| Slice utilization 52% | 52.01% at detailed placement (r08); 54.78% at sign-off with the tree and repair (r28) | a18e174, run emp_slice r16; run emp_slice r28 |
| Die area: slice at most 29,450 um2, top at most 196,000 um2 | 29,162 um2 (200.016 x 145.8 um); 194,063 um2 (824.256 x 235.44 um) | runs emp_slice r28, emp_top r32 |
| Core clock 833 ps at SS with 5% OCV, slice | met: `SIGNOFF PASS`, setup +4.99 ps at SS (`lane0_req_valid` to `u_lane0.body[4][34]`), hold +10.57 ps | run emp_slice r28 |
| Core clock 833 ps at SS with 5% OCV, top | met: 42 of 42 slack items pass, setup +5.2 ps at SS (`stage2_rsp_ready` to `u_port2.u_output.entry1[21]`), hold +11.5 ps; `SIGNOFF OPEN` with only the `tool:` row `ir` open | run emp_top r32 |
| Flat timing across both levels | not met: `FLAT FAIL` in the functional SS session on two of 5,120 boundary budgets, `u_slice0/lane3_req_key[15]` and `[18]` arriving 531.8 and 529.8 ps after the slice's late register mean against 525.0 ps; func SS setup +5.2 ps, hold +17.9 ps; func FF hold +11.5 ps; shift SS and FF pass (hold +30.1 ps and +10.7 ps) | runs emp_top r32 and emp_slice r28, `make flat-timing` |
| Clock insertion at most 600 ps, skew within 100 ps | met (flat, late derate): at SS 504.0 to 589.8 ps, skew 85.8 ps; at FF 308.8 to 358.0 ps, skew 49.2 ps | run emp_top r32, `make flat-timing` |
| Slice clock pins within a few ps | 233.6 to 252.9 ps nominal at SS | run emp_top r32, final stage |
| Clock slew at most 60 ps at TT | slice 22.6 ps, top 58.8 ps (signoff `clocks`) | runs emp_slice r28, emp_top r32 |
| Static IR drop: slice 0.5%, top 2.5% | slice 0.29% (2.05 mV); top at sign-off 6.490% (45.4 mV) on VDD and 4.507% (31.6 mV) on VSS, with each register file at its Liberty power plus 0.5 mW (open, `tool:`); own check (`make ir-spec`), each register file at 0.5 mW and each slice at its sign-off 57.66 mW: 2.296% (16.07 mV) on VDD and 1.919% (13.43 mV) on VSS | runs emp_slice r28, emp_top r32 |
| Power | slice 57.66 mW; top 385.87 mW with four slices, the register files at their typical Liberty power | runs emp_slice r28, emp_top r32 |
| SLVT cells at most 25% | 0.00% in the slice, the top and the pool (`make slvt-check`) | runs emp_slice r28, emp_top r32 |
| Outline about 3.5:1 | 824.256 x 235.440 um, 3.501:1 | run emp_top r07 |
| Channels between slices at most 12 um | 8.064 um | run emp_top r07 |
| Slice layers M1 to M6, top signals to M7, supplies to M9 | slice routed on M2 to M6 (signoff `routing`); top on M2 to M7, grid to M9 | 6604589, run emp_slice r19; run emp_top r13 |
| Chains of at most 500 flops | slice 12 x 405; top 10 x 453 and 1 x 299 | runs emp_slice r08, emp_top r05 |
| Scan shift through every chain | slice: 12 chains, 2,400 bits; top with slices: 59 chains, 14,256 bits | runs emp_slice r28 and emp_top r32, `make scan-shift` |

## Status

Release 1.0 has not been made, and the pool is not signed off. Every open item is listed with its figure
and run in `signoff/pending`. `make signoff` from an empty build folder at commit 0ed0441 (runs
emp_slice r28 and emp_top r32, 5.6 hours on 15 cores) ends `signoff_all: FAIL` on one step,
`flat_timing`:

- Slice (run emp_slice r28): `SIGNOFF PASS` (28 passed) and `make slice-check` pass.
- Top (run emp_top r32): `SIGNOFF OPEN`, 28 checks passed, all 42 slack items among them. `ir` stays
  open as a `tool:` row: sign-off adds the limits' 0.5 mW to each register file's own typical Liberty
  power (6.46 mW of it), where the requirements assume 0.5 mW, and has no setting to put that figure in
  its place. Tried again in this run with sign-off 1.6d, it reads 6.490% on VDD and 4.507% on VSS. The
  own check that stands in, `make ir-spec` (`scripts/ir_spec.tcl`, each register file at 0.5 mW),
  passes at 2.296% and 1.919% against 2.5%.
- Flat timing fails two boundary budgets in its functional SS session: `u_slice0/lane3_req_key[15]`
  and `[18]`, which cross the die from port 3's lane to slice 0, arrive up to 6.8 ps after the slice's
  input budget allows, while flat setup passes (+5.2 ps; those two paths +24.5 and +30.8 ps). The other
  three sessions pass. Run emp_top r31 missed a different budget, an output minimum of slice 3
  (-62.2 ps against -55.0 ps). The top's flow times the slice's inputs on the setup arcs of the slice's
  timing view and its outputs from the slice's reference register (`flow/common/view_budget.tcl`),
  while the budgets count from the mean clock arrival of the slice's registers, so a top path can meet
  its own timing and still take more than the slice's budget. No fix has been made.
- Four-state, scan shift (12 and 59 chains), SLVT, `make ir-spec` and the hand-off pass in the same run.
- The top's earlier failing item, `setup/func/SS` at -12.6 ps from `stage0_req_valid` in `make signoff`
  at commit 5c5ccfd, passes: since commit 449a384 the input buffers' entry enables come from registers.
- Closed: the specification, the interface document, the review table, the reference model, both Murphi
  models, the RTL of both levels, the testbench with coverage and mutants, the lane buffer occupancy
  check with two mutants, the constraints of both levels and modes, the slice budgets, the SLVT check,
  and CI.

Known weaknesses:

- The stages do not always repeat on the same inputs: the slice's first ECO round routed on its third
  attempt in run r28 and its final stage read +5.4 ps there, against -3.4 ps in run r26 from the same
  flow before the round `eco3`; the top's final stage read +5.1 ps in run r31 and +5.8 ps in run r32.
  A path within a few picoseconds of its limit can pass in one build and fail in the next. The slice's
  setup room is thin (+4.99 ps at sign-off in run r28, +2.47 ps in run r27), and so is the top's
  (+5.2 ps in run r32, +5.7 ps in run r31), on paths from `stageN_rsp_ready` into the output buffers.
- The extraction rules list their script by date, not by stamp, so a build folder copied under a newer
  checkout runs its ECO rounds again. `make -n` on the flow targets runs the synthesis recipes' inner
  `make` and overwrites their logs.
- The split round (`flow/common/eco_split.tcl`) times the nets that it changes without their wires and
  picks far loads by their edge rate.
- An ECO round's detailed route can stop on a pin without an access point (`DRT-1231`);
  `flow/common/eco_run.sh` then starts it again with that flop's neighbours routed afresh, about 10 to
  25 minutes each time (twice in the slice's first round and once in the top's in run r32).
- The SRAM and register-file timing views are typical only, so every slack that touches them is an
  estimate, and the register files' typical Liberty gives them 13 times the specification's power.
- Gated clock branches are balanced on the placement estimate and come 10 to 55 ps late on the routed
  extraction; the ECO rounds correct them only by taking leaf delay links off, so a late branch with no
  link below its gate stays late.
- The own IR check times cells with OpenSTA's default activity, so its cell-driven drops read high.
- `repair_timing` could not run on the slice's first ECO database (`RSZ-0074`, and a segmentation fault
  without the incremental route), so the slice's sizing round is the project's own script.
- Hold-off of a withdrawn core request (`emp_mgmt`, design review M2): `+test=withdrawn` reproduces
  cases B and C of the RTL before it only with exactly coincident clock edges; its check that `ctl_ack`
  comes at least two edges after the request is the only bound the interface supports; the Murphi
  messages model takes 188 s of its 300 s limit.
- The two levels' `pdn.tcl` and `detail_place.tcl` share their supply-net lines and stage bodies, which
  are not procedures.
- On this 15-core machine `make signoff` took 1.6 hours for the slice (with two ECO restarts), 2.9 hours
  for the top's stages and 1 hour for the sign-offs and flat timing (run r32); running the top's
  `--release` beside it needs more than 47 GB.

Earlier full runs, with their records: commit 41fe700 ([runs/emp_top_r31_clean.rst](runs/emp_top_r31_clean.rst),
slice from a copied build folder, top sign-off run again by hand; flat timing failed one output
budget), commit 3efefd5 ([runs/release_r25.rst](runs/release_r25.rst), flat timing failed on the clock
limits), commits aefa962 and b48917b ([runs/emp_top_r26_clock.rst](runs/emp_top_r26_clock.rst)),
commit 6604589 ([runs/release_r22.rst](runs/release_r22.rst)), and commits 1ca78f4 and 4e820d0
([runs/release_r23.rst](runs/release_r23.rst), [runs/release_r24.rst](runs/release_r24.rst)). Run
emp_top r29 ([runs/emp_top_r29_eco4.rst](runs/emp_top_r29_eco4.rst)) kept stages placed on an older
slice's views, and no commit rebuilds it.

RTL freeze is declared at commit b58bf68. Later RTL changes need a reason from a report, a review or a
failing test. Two have been made since: the hold-off of a withdrawn core request (commit 4b2367a,
finding M2 of the design review, failing run `+test=withdrawn`), and the input buffer's entry loads
(commit 449a384, the top's failing setup item from `stage0_req_valid` in `make signoff` from an empty
build folder at commit 5c5ccfd).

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
| `make ir-spec` | static drop of the top with each register file at the requirements' 0.5 mW and each slice at its sign-off power (`scripts/ir_spec.tcl`) |

## Tools

The project needs the `signoff` command, which is the project's sign-off, together with Yosys (with
`read_slang`), Verilator, Icarus Verilog, OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, KLayout and Python 3.11. `make model` also needs the Debian package `rumur`.
