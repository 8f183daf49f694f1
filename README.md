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
| 4 lookups a cycle with disjoint tables (bar 3.96) | 4.000 | 791cd7f, signoff `bench`, runs emp_slice r15 and emp_top r13 |
| Request-to-result latency at most 13 cycles | 12 cycles | 791cd7f, signoff `bench` |
| Bench: 12 runs at most, under 40 s | 11 runs, about 16 s of simulation | 791cd7f, signoff `bench` |
| Mutants caught: 26 of 30, 14 of 20 in control | 30/30 and 20/20 at both levels, no survivor | 791cd7f, runs emp_slice r15 and emp_top r13 |
| Coverage: 90% of lines and branches | 100% and 100% | 791cd7f, signoff `coverage` in CI |
| Slice size about 26,000 cells (WAYS 2 to 4) | 20,799 synthesized, WAYS = 4; 34,389 routed with taps and buffers | runs emp_slice r01, r15 |
| Top's own logic, estimated 15,000 cells (plan corrected to about 27,000) | 17,602 synthesized, 45,959 routed with taps, clock, slew and hold buffers | runs emp_top r01, r13 |
| Slice utilization 52% | 52.01% at detailed placement | run emp_slice r08 |
| Core clock 833 ps at SS with 5% OCV, slice | signed off: setup +2.6 ps, hold +14.4 ps | run emp_slice r15 (`SIGNOFF PASS`) |
| Core clock 833 ps at SS with 5% OCV, top | signoff `slack` passes, 42 of 42 items: setup +0.4 ps at SS, hold +3.9 ps at FF | run emp_top r13 |
| Flat timing across both levels | fails: setup -18.1 ps at SS on `stage3_rsp_ready`, hold +3.9 ps (func, FF); 504 of 5,120 boundary paths over the slice budgets at SS, 219 at FF; shift mode meets setup and hold, 227 and 123 of 1,272 over budget | run emp_top r13, `make flat-timing` |
| Clock insertion at most 600 ps, skew within 100 ps | flat, late derate at SS: 494.1 to 575.5 ps over 24,028 registers and 72 macro pins, skew 81.4 ps; slice alone 209 to 255 ps from its pin | runs emp_slice r15, emp_top r13 |
| Static IR drop: slice 0.5%, top 2.5% | slice 0.29% VDD, 0.34% VSS; top not measured (see status) | runs emp_slice r15, emp_top r13 |
| Outline about 3.5:1 | 824.256 x 235.440 um, 3.501:1 | run emp_top r07 |
| Channels between slices at most 12 um | 8.064 um | run emp_top r07 |
| Slice layers M1 to M6, top signals to M7, supplies to M9 | slice routed on M2 to M6; top on M2 to M7, grid to M9 | runs emp_slice r15, emp_top r13 |
| Chains of at most 500 flops | slice 12 x 405; top 10 x 453 and 1 x 299 | runs emp_slice r08, emp_top r05 |
| Scan shift through every chain | slice: 12 chains pass; top with slices: 59 chains pass, 14,258 bits checked | runs emp_slice r15, emp_top r13 |

## Status

The slice is signed off. The top is routed to a GDS, and its full sign-off run (run emp_top r13) failed
on two pins that were 1.3 ps and 1.9 ps over the 320 ps slew limit, so the design as a whole is not
signed off. Every open item is listed with its figure and run in `signoff/pending`.

- Closed: the specification, the interface document, the review table, the reference model, both Murphi
  models, the RTL of both levels, the testbench with coverage and mutants, the constraints of both levels
  and modes, and CI.
- Signed off: the slice, run emp_slice r15 (`SIGNOFF PASS`, 27 checks), with its abstract, Liberty views
  written one corner a session from an SDC without driving cells, and its scan shift simulation.
- Routed, not signed off: the top, run emp_top r13, after two ECO rounds on the routed top of run r12
  ([runs/emp_top_r13_eco.rst](runs/emp_top_r13_eco.rst)). Slack, clocks, crossings, LVS, the grid and
  the port buffers pass. The electrical check fails on `wire27704/A` (0.3219 ns) and `wire27304/A`
  (0.3213 ns) against 0.32 ns at SS. The top's power and IR drop were not measured: the specification's
  power entry for the top names `fakeram_256x128`, which the top's layout holds only inside the slices,
  and the command stops on it. That limit is kept as locked and listed.
- The slice views give their input pins no slew limit, so neither the top's repair nor its sign-off saw
  the 958 ps edges that the write-data nets had at the far slices in run r12. The top's ECO now sets the
  cells' 320 ps limit on the whole design ([runs/checks_r02_flat_parasitics.rst](runs/checks_r02_flat_parasitics.rst)).
- Flat timing across both levels (`make flat-timing`, run emp_top r13) fails. The clock now meets its
  limits across both levels (skew 81.4 ps, insertion 575.5 ps at the late derate) and hold is met
  (+3.9 ps at FF), but the worst setup paths, from the stage inputs, miss by 18.1 ps at SS, and many
  slice boundary paths lie outside the slice's budgets: 504 of 5,120 at SS in the functional mode, most of them on the
  hold side of the slice outputs and on the write data into the slices. The flat runs count the port
  budgets from the mean clock of all registers, slice registers included, which lies about 45 ps after
  the top's own (545 ps against 498 ps at the late derate), so a top port register loses that margin.
  The slices were not budgeted again, because a new budget would have meant running the slice anew.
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
