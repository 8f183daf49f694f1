# Iqaluit-EMP

Iqaluit-EMP is the exact-match lookup pool of a switch pipeline, built on ASAP7 at 1.2 GHz. Four
match-action stages share it through four valid/ready ports. Each port issues one 76-bit lookup a
cycle (bucket, key, packet handle) and receives a 56-bit result in request order. A 4x4 crossbar of
registered lanes carries requests to four hardened slices of four SRAM banks and results back to
per-port reorder buffers. Bucket writes and bank groups are loaded through a request-and-acknowledge
register port on a 250 MHz management clock.

![Routed top level](runs/emp_top_final.png)

*The top of run emp_top r29 (commit 5c55437), written by `flow/common/picture.tcl` (`make top-picture-final`), with its
four slices as blocks along the south edge and the clock's routes drawn. The slice, with its clock routes,
is in [runs/emp_slice_final.png](runs/emp_slice_final.png) (run emp_slice r27, commit 41fe700).*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are specified in
[doc/interface.rst](doc/interface.rst), and the review of the plan is kept in
[doc/design_review.rst](doc/design_review.rst). Integration notes for the neighbouring stages and the
chip are in [doc/integration.rst](doc/integration.rst).

## Targets and results

Each figure names the run that made it and the commit it ran from. Runs are listed in
[runs/runs.csv](runs/runs.csv) with a record of each run that decided something, and the sign-off
figures of the last full runs are in [runs/signoff.csv](runs/signoff.csv). The latest release run,
`make signoff` on a clean clone of commit 3efefd5, built run emp_slice r22 and run emp_top r25
([runs/release_r25.rst](runs/release_r25.rst)). It spanned two sessions, its second ECO round's second
attempt was run by hand with the flow's own command, and its functional SS flat timing session was run
again by hand after a time-out. `signoff run --release` ran on the slice of that build and did not run
on its top. The table gives the figures of that run unless a row names another run; rows that name
another run were not measured by it. The slice of r22 has every sign-off figure of run emp_slice r19.

| Target (specification) | Measured | Commit and run |
|---|---|---|
| 4 lookups a cycle with disjoint tables (bar 3.96) | 4.000 | 6604589, signoff `bench`, run emp_slice r19 |
| Request-to-result latency at most 13 cycles | 12 cycles | 6604589, signoff `bench`, run emp_slice r19 |
| Bench: 12 runs at most, under 40 s | 12 runs, 14.3 s of simulation | dfba84f, `signoff run --only lock,design,bench,mutants,coverage` |
| Mutants caught: 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (signoff `mutants`) | dfba84f, the same run |
| Coverage: 90% of lines and branches | 100% (457 of 457) and 100% (152 of 152) | dfba84f, the same run |
| Slice size about 26,000 cells, ceiling 52,000 (WAYS 2 to 4) | 20,799 synthesized (WAYS = 4), 31,199 placed at sign-off, 35,025 in the final database with taps and fill | 3efefd5, run emp_slice r22 |
| Top's own logic, estimated 15,000 cells (plan corrected to about 27,000), ceiling 30,000 | 17,525 synthesized; 38,822 placed at sign-off; 47,153 in the final database with taps, clock, slew and hold buffers | 3efefd5, run emp_top r25 |
| Slice utilization 52% | 52.01% at detailed placement (r08); 54.60% at sign-off with the tree and repair | a18e174, run emp_slice r16 |
| Die area: slice at most 29,450 um2, top at most 196,000 um2 | 29,162 um2 (200.016 x 145.8 um); 194,063 um2 (824.256 x 235.44 um) | 6604589, runs emp_slice r19 (goal passes), emp_top r07 |
| Core clock 833 ps at SS with 5% OCV, slice | run r27: setup +2.47 ps at SS, hold +12.7 ps at FF, `SIGNOFF PASS` (29 passed, `signoff run` with its own `--out`, not in `make signoff`); run r26, the same build before the round `eco3`: FAIL, -2.66 ps at SS on `rst_n` to `_34581_/D` | 41fe700, run emp_slice r27; eda423b, run emp_slice r26 |
| Core clock 833 ps at SS with 5% OCV, top | not met at the latest commit that reached sign-off: `make signoff` from an empty build folder at 5c5ccfd fails `setup/func/SS` at -12.6 ps (`stage0_req_valid` to `u_port0.u_input.entry1[62]`, 9 of 12,482 endpoints). The layout with the input buffer's change (run r31) ends its final stage at +5.1 ps on the flow's timing (hold +7.1 ps at FF); its sign-off had not ended when this was written. Run r29 read +7.4 ps with all 42 items passing on stages kept from run r27, which no commit rebuilds | 5c5ccfd, build from an empty folder; 41fe700, run emp_top r31; 5c55437, run emp_top r29 |
| Flat timing across both levels | run r29 (not rebuildable, see the row above): `FLAT PASS` in all four sessions: func SS setup +8.1 ps, hold +19.8 ps, 5,120 boundary paths within budget; func FF hold +13.1 ps; shift SS and FF hold +21.2 ps and +13.2 ps | 5c55437, runs emp_top r29 and emp_slice r25, `make flat-timing` in `make signoff` |
| Clock insertion at most 600 ps, skew within 100 ps | met in run r29 (not rebuildable): flat, late derate at SS, 508.8 to 591.4 ps, skew 82.7 ps; at FF 309.7 to 356.7 ps, skew 47.0 ps | 5c55437, run emp_top r29 |
| Slice clock pins within a few ps | 238.4 to 259.0 ps nominal at SS | 3efefd5, run emp_top r25 |
| Clock slew at most 60 ps at TT | slice and top pass every clock item | 3efefd5, runs emp_slice r22, emp_top r25 |
| Static IR drop: slice 0.5%, top 2.5% | slice 0.29% (2.05 mV), run r25; top at sign-off 6.478% (45.3 mV) on VDD and 4.508% (31.6 mV) on VSS, with each register file at its Liberty power plus 0.5 mW (open, `tool:`); own check (`make ir-spec`), each register file at 0.5 mW and each slice at its sign-off 57.66 mW: 2.295% (16.07 mV) on VDD and 1.919% (13.43 mV) on VSS | 4cc02fc, run emp_slice r25; 5c55437, run emp_top r29 |
| Power | slice 57.66 mW (run r25); top 385.38 mW with four slices, the register files at their typical Liberty power (run r29) | 4cc02fc, run emp_slice r25; 5c55437, run emp_top r29 |
| SLVT cells at most 25% | 0.00% in the slice, the top and the pool (`scripts/check_slvt.py`) | 5c55437, runs emp_slice r25, emp_top r29 |
| Outline about 3.5:1 | 824.256 x 235.440 um, 3.501:1 | run emp_top r07 |
| Channels between slices at most 12 um | 8.064 um | run emp_top r07 |
| Slice layers M1 to M6, top signals to M7, supplies to M9 | slice routed on M2 to M6 (signoff `routing`); top on M2 to M7, grid to M9 | 6604589, run emp_slice r19; run emp_top r13 |
| Chains of at most 500 flops | slice 12 x 405; top 10 x 453 and 1 x 299 | runs emp_slice r08, emp_top r05 |
| Scan shift through every chain | slice: 12 chains pass (run emp_slice r19); top with slices: 59 chains pass, 14,256 bits checked | 6604589, run emp_slice r19; 5c55437, runs emp_top r29 and emp_slice r25 |

## Status

Release 1.0 has not been made, and the pool is not signed off.

- `make signoff` from an empty build folder at commit 5c5ccfd fails the top's sign-off on one item:
  `setup/func/SS` at -12.6 ps, `stage0_req_valid` to `u_port0.u_input.entry1[62]`, 9 of 12,482
  endpoints, 35.8 ps in all. Run emp_top r29 (commit 5c55437), which read +7.4 ps, kept its stages through
  the detailed route from run r27, placed and routed on the views of run emp_slice r24: the top's stamps
  before the first ECO round held the slice's abstract but not its timing views, which every top stage
  reads. Since commit eda423b the views are in the floorplan's stamp, so a new slice builds the top anew.
  No commit rebuilds run r29 ([runs/emp_top_r29_eco4.rst](runs/emp_top_r29_eco4.rst)), and its figures
  in the table above are marked so. The runs of this bullet list are recorded in
  [runs/emp_top_r31_clean.rst](runs/emp_top_r31_clean.rst).
- The input buffer's entries load on every cycle in which the port is ready, whether a request is
  present or not, and a request moves the write pointer (commit 449a384). `stageN_req_valid`, which
  arrives 330 ps into the cycle, drove the load enables of all 152 entry flops of its port; it now
  reaches four occupancy and pointer flops within three cell levels, and the enables come from
  registers. `make bench`, `make mutants` (30 of 30, 20 of 20 in control), `make coverage` (100% of
  lines and branches) and `make four-state` pass; with the enables taken from the write pointer alone,
  8 of the 16 bench runs fail.
- Slice, run emp_slice r26, the slice of a clean clone of commit eda423b on an empty build folder:
  `signoff run` fails `setup/func/SS` at -2.66 ps on `rst_n` to `_34581_/D` (2 of 10,833 endpoints),
  every other check passing. The sizing round's reroute left a 56-load branch of the reset net with
  52.8 ps of wire to `_21783_/C`. The far-load round of the top is now `flow/common/eco_split.tcl` and
  also runs on the slice as `eco3` (commit 41fe700); it undoes a split that does not lift its own path.
  On run r26's database it moved 22 of the 56 loads to two buffers. Run emp_slice r27: final stage
  +2.5 ps at SS, and `signoff run` with its own `--out`: `SIGNOFF PASS` (29 passed), setup +2.47 ps at
  SS, hold +12.7 ps at FF, 57.66 mW. It has not run inside `make signoff`.
- Top, run emp_top r31: `make signoff JOBS=8` in a clean clone of commit 41fe700, on run r27's slice
  build folder, from 06:35 UTC on 2026-12-26. Its top build passed at 10:20 UTC (12,814 s): the final
  stage reads setup +5.1 ps at SS, hold +17.0 ps at SS and +7.1 ps at FF, 45,716 cells, on the flow's
  timing. The detailed route's extraction read -58.9 ps of setup before the ECO rounds, the third round
  +5.1 ps, and the fourth round split no net. The worst path starts at `stage3_rsp_ready`, the one stage
  input that enters logic (the output buffer's load select), +5.1 ps into `u_port3.u_output.entry0[55]`.
  Its sign-off, flat timing, scan shift, drop check and hand-off were running when this was written,
  and have no verdict here: no sign-off of the top has ended at commit 449a384 or later.
- Paths from `stageN_req_valid`, read on routed extractions with the flow's SDC at SS (a probe outside
  the flow): 108.4 to 167.5 ps of setup slack on the first ECO round of run emp_top r30 (the top of
  commit eda423b on slice r26), and 118.3 to 188.7 ps on the detailed route of run r31, each ending on
  an occupancy flop. Run r30 was stopped in its second ECO round to give run r31 the machine; on the
  first round's extraction its worst setup paths at SS were write-bus and lane paths (-29.2 ps,
  `u_core_ctl.wr_bank[1]`).
- Weaknesses: the stages do not always repeat on the same inputs (the slice's final stage read +0.2 ps
  in run r23 and -3.7 ps in run r24; the top's global route -39.1 ps in run r25 and -45.1 ps in runs
  r23 and r24), so a path within a few picoseconds of its limit can pass in one build and fail in the
  next. The extraction rules list their script by
  date, not by stamp, so a build folder copied under a newer checkout runs its ECO rounds again (seen
  when run r31 first started; the clone's files were then dated before the copied folder). The split
  round times the nets that it changes without wires and picks far loads by their edge rate. The top's
  ECO rounds can stop on a pin without an access point (`DRT-1231`); run r31's first round needed
  two restarts, one for each of two such pins, after about 25 minutes each.
- Hold-off of a withdrawn core request: `emp_mgmt` holds a withdrawn request low for four `mgmt_clk`
  cycles (commit 4b2367a, design review M2). `+test=withdrawn` fails on the RTL before it and passes
  after it, but reproduces cases B and C of the old RTL only with exactly coincident clock edges; its
  check that `ctl_ack` comes at least two edges after the request is the only bound the interface
  supports; the Murphi messages model takes 188 s of its 300 s limit.
- Other open items: the top's `ir` stays open as a `tool:` row (sign-off counts each register file at
  its Liberty power plus 0.5 mW and reads 6.478% on VDD and 4.508% on VSS on run r29; `make ir-spec`,
  with each register file at 0.5 mW, read 2.295% and 1.919% against 2.5% on the same run).
  `repair_timing` could not run on the slice's first ECO database (`RSZ-0074`, and a segmentation
  fault without the incremental route), so the slice's sizing round is the project's own script.

The release run of commit 3efefd5 ([runs/release_r25.rst](runs/release_r25.rst)), before the hold-off, gives:

- The slice (run emp_slice r22) is signed off: `SIGNOFF PASS` in the run and with `--release`, every
  sign-off figure equal to run emp_slice r19 (setup +2.37 ps at SS).
- The top (run emp_top r25) ends `SIGNOFF OPEN`: every check passes, all 42 slack items among them
  (setup +5.7 ps at SS, hold +11.4 ps at FF), except `ir`, which stays open as a `tool:` item. Sign-off
  adds the limits' 0.5 mW to each register file's own Liberty power, where the requirements assume
  0.5 mW, and reads 6.48% on VDD and 4.49% on VSS; tried again in this run with sign-off 1.6d, same
  cause. `make ir-spec` (each register file at 0.5 mW) stands in and passes (1.81% and 1.81% against
  2.5%). The top's `signoff run --release` did not run on this build: started twice beside the run, it
  was stopped both times by a memory guard that kept the run's own sign-off and flat timing alive.
- Flat timing fails. In the make step the functional SS session was killed by the script's 3,600 s
  time-out; `scripts/flat_timing.py` now has one 7,200 s deadline. Run again on the same databases, the
  session meets setup (+4.5 ps), hold and every boundary budget, and misses the clock limits: `clk`
  insertion 625.1 ps and skew 116.7 ps at the late derate, against 600 ps and 100 ps. The latest sinks
  are the 17 flops of one leaf of lane port 1 to slice 1's gated branch (571.2 ps nominal, the top's
  mean 496.8 ps): its clock gate hangs on a register-tree leaf 108 um away (51 ps of wire), and two leaf
  delay links below the gate stay in place. The other three sessions pass. Run r22 met both limits
  (596.6 ps, 89.6 ps). The fix, not made yet, is in the tree step and the ECO rounds: take leaf delay
  links off a branch that ends past the window on the routed extraction, and hang each clock gate on a
  leaf near it.
- A development run after it (runs emp_slice r23 and emp_top r26,
  [runs/emp_top_r26_clock.rst](runs/emp_top_r26_clock.rst)) tested the clock fix. It is not a release
  run: the top's stages through the route extraction came from a clone of commit b48917b, and its ECO
  rounds, final stage, views and sign-off ran at commit aefa962 in one `make signoff`. On the
  detailed route's extraction every gated branch came 10 to 55 ps after the free-running sinks, the
  latest behind a leaf delay link. The first two ECO rounds now take the link off every leaf that
  comes more than 30 ps after those sinks (54 and 16 links). The final stage put the top's flops at
  474.9 to 542.4 ps nominal at SS (run r25: 468.2 to 571.2 ps), with setup +2.8 ps at SS and hold
  +2.4 ps at FF. Flat timing now holds the clock limits
  (`clk` 511.2 to 594.9 ps, skew 83.7 ps at SS) but fails its functional SS session on 3 of 5,120
  boundary paths over the slice's input budgets by 0.2 to 13.8 ps (two on the lane from port 3 to
  slice 0, whose request branch stayed 41 ps late with no link to take off, and one write-bus bit);
  the other three sessions pass. The slice signs off (`SIGNOFF PASS`, 28 passed), and the top
  ends `SIGNOFF OPEN` with 28 checks passing, all 42 slack items among them, and only the `tool:`
  item `ir` open (`make ir-spec`: 1.82% and 1.86%). Its hand-off step stopped on view dates, an effect
  of how the run's slice outputs were carried over (run record).
- The release run was not one uninterrupted `make signoff`. It spanned two sessions on a 2.0 GHz
  machine, and the second ECO round's second attempt was run by hand with the flow's command and the
  access list of its first attempt, since `flow/common/eco_run.sh` then started each stage with an empty
  list and would have repeated 50 minutes that were known to fail. From commit 2cc5f47 the list is kept
  while the stage's input database stays the same.
- The scan shift (59 chains), SLVT, own drop, four-state and floorplan checks and the hand-off
  (40 files) pass in the release run.
- Closed: the specification, the interface document, the review table, the reference model, both Murphi
  models, the RTL of both levels, the testbench with coverage and mutants, the lane buffer occupancy
  check with two mutants, the constraints of both levels and modes, the slice budgets, the SLVT check,
  and CI.
- Every open item is listed with its figure and run in `signoff/pending`.
- Known weaknesses: the SRAM and register-file timing views are typical only, so every slack that
  touches them is an estimate, and the register files' typical Liberty gives them 13 times the
  specification's power. The slice's setup room is thin (+2.47 ps at sign-off in run r27, -2.66 ps in run r26, +0.26 ps in run r25; +2.37 ps in run r22, +4.5 ps in its flat timing).
  In run r25 the top's third ECO round asked 15 ps of setup and reached +4.7 ps (`RSZ-0062` on
  `u_slice3/wr_data[15]`); the final stage read +5.7 ps. In run r26 the second round stopped at
  -12.7 ps on `u_slice3/wr_data[14]` and the final stage read +2.8 ps. Gated clock branches are
  balanced on the placement estimate and come 10 to 55 ps late on the routed extraction; the ECO
  rounds correct them only by taking leaf delay links off, so a late branch with no link below its
  gate stays late, and the split of slow clock pins adds a buffer stage (the latest flop after run
  r26's first round, 548.6 ps, sat behind one). The own IR check times cells with OpenSTA's default
  activity, so its cell-driven drops read high. The top's global route in run r25 read -39.1 ps of
  setup and -27.5 ps of hold at SS where runs r23 and r24 read -45.1 ps and -11.4 ps on the same
  inputs; the clone of run r26 read -45.1 ps and -11.4 ps again, so r25's figures were not repeated
  and their cause was not found. A release run takes longer than an eight-hour session on a
  2.0 GHz machine of 15 cores, and running the top's `--release` beside it needs more than 47 GB;
  on the 15-core machine of run r26 the slice built in 70 minutes and the top's stages in about
  3 hours (runs/emp_top_r26_clock.rst).
  The last code that the levels repeated (the removal of a clock buffer, the supply-pin check of the
  floorplan checks, and the rerouting of an ECO round's nets) now stands once in flow/common and
  scripts/floorplan_common.tcl; the slice built with it gave the same logs, through its ECO, as the
  scripts before (commit 2cc5f47); the two levels' pdn.tcl and detail_place.tcl still share
  their supply-net lines and stage bodies, which are not procedures.
- Earlier release runs: commit 6604589 ([runs/release_r22.rst](runs/release_r22.rst), runs emp_slice r19
  and emp_top r22) failed one top slack item on the slice's view (setup -14.5 ps), passed flat timing;
  commits 1ca78f4, 4e820d0 and the first session of 3efefd5 ([runs/release_r23.rst](runs/release_r23.rst),
  [runs/release_r24.rst](runs/release_r24.rst)) did not reach the top's sign-off.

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
