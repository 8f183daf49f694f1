##########################################
Iqaluit-EMP Design Review
##########################################

The plan was reviewed before design work against the requirements and the
plan alone. The review worked concrete cases through it (ordinary
operation, limits and mode changes, budgets) and gave each fault with a
failing case. Findings DR-1 to DR-8 come from that review. The revised plan
was reviewed again, and cases R2-1 to R2-5 come from that second review.
M1 is a counterexample that the Murphi model of the control handshake found
after the RTL was written. M2 was found after layout, in cases worked at the
rated and at the lowest clock ratio. The specification and the interface document
carry every fix.

Bench runs are named by their ``+test`` argument, as listed in
``design.json``.


===========
1. Findings
===========

Each finding is listed below with its failing case, severity, fix and the
bench run or script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``stageN_rsp_ready`` registered before use, the output register
       cannot tell whether a result transferred, so it drops or repeats one,
       or runs at half rate (about 2 lookups a cycle in the workload).
     - high
     - ``stageN_rsp_ready`` drives only the output buffer's load select and
       count through one gate. The reorder read depends on the registered
       count alone.
     - ``+test=backpressure`` (random ready, and ready every other cycle
       with 150 results checked in 300 cycles), ``+test=workload`` (one
       result a cycle on every port)
   * - DR-2
     - A one-cycle ``rst_n`` pulse restarts the top before the slices reset,
       so an old result retires a new tag and a ninth credit overruns an
       eight-entry lane buffer.
     - high
     - The core reset is stretched, and the top leaves reset only after every
       slice has entered and left its own.
     - ``+test=core_reset`` (one-cycle and 60-cycle pulses in traffic, and a
       pulse with the lane buffers of one bank full), ``+test=random``
   * - DR-3
     - After a core reset alone, port 0 looks up port 3's buckets in the
       default banks and returns a false hit with port 3's action pointer.
     - high
     - Per-port enable in the core domain, cleared by core reset and readable.
       ``stageN_req_ready`` stays low until the group is rewritten with the
       enable set.
     - ``+test=core_reset`` (groups off their defaults, ready checked low
       until each port is enabled again)
   * - DR-4
     - ``rst_n`` during a control read clears the core's acknowledge and read
       data while the management synchronizer still shows the acknowledge,
       so ``ctl_ack`` rises with cleared data.
     - medium
     - The core's acknowledge and read data are kept while the synchronized
       request is high. No new control access starts while the core is in
       reset.
     - ``+test=core_reset_control`` (resets at ten offsets and five lengths
       across reads and writes of ``PORT_CFG_P`` and commits)
   * - DR-5
     - The top's own flops and register-file clock pins arrive at 300 ps to
       350 ps against 500 ps for slice flops, a spread of 150 ps to 200 ps
       against the 100 ps limit, with 72 macro clock pins, not 52.
     - high
     - One window of 480 ps +/- 40 ps for every sink at both levels, with the
       top's leaves built out by delay buffers. Worst sink 546 ps with derate.
     - ``make flat-timing`` (``scripts/flat_timing.tcl``) reads every
       register and the 72 macro clock pins of both levels at the late
       derate and fails above 600 ps or 100 ps of skew. In the release run
       (run emp_top r22) it read 507.0 ps to 596.6 ps at SS, with 89.6 ps of skew. In the release run of
       commit 3efefd5 (run emp_top r25) it read 508.4 ps to 625.1 ps and 116.7 ps of skew and fails, on
       one gated lane branch whose gate hangs on a distant leaf (signoff/pending, key ``flat_timing``).
       With the ECO rounds taking leaf delay links off late gated branches (commit aefa962), development
       run emp_top r26 read 511.2 ps to 594.9 ps and 83.7 ps of skew at SS, within both limits; it is not
       a release run.
       The window as built
       is derived in the specification, sections 4 and 9.7. Signoff's
       ``clocks`` check sees each level's own registers only.
   * - DR-6
     - Counted on the plan's registers, the credit loop is 6 to 8 cycles, not
       5, and at 8 cycles the 8 credits leave no margin.
     - medium
     - The lane input register is the buffer's write port, the credit
       register loads at the pop edge, and a received credit is usable at
       once. The loop is 6 cycles with 2 credits to spare.
     - ``model/murphi/run.sh`` (pipeline model with invariant "credits
       conserved", and a copy that returns the credit early, which fails).
       ``+test=sharing`` and ``+test=core_reset`` fill lanes to their credits
       with four ports on one bank. ``scripts/lane_check.sh`` binds the
       occupancy check ``tb/emp_lane_check.sv`` into every lane buffer. It
       passes on all 11 bench runs and fires on two mutants, one whose
       returned credits count twice and one whose port starts with a ninth
       credit (``scripts/lane_check.sh mutant_init``), and all three runs
       are in CI. Signoff's own bench does not run it, because signoff's
       design check rejects a bench that reaches inside the design. The
       ninth credit is caught in ``+test=update``, where four ports share
       bank 9 at full rate while six bucket writes go to that bank. Each
       write leaves five cycles between two grants of a lane, so a request
       reaches a buffer that holds 7, or 8 with the extra credit. The
       script prints each run's peak. Six runs hold 7 requests in a buffer,
       and only ``+test=update`` writes one into a buffer that holds 7. No
       run fills a buffer to all 8 entries, and no stimulus can, because
       that needs six cycles without a pop. A popped request is replaced
       five edges later by the one sent on its credit, and two grants of a
       waiting lane are at most five cycles apart, since bucket writes to
       one bank are at least five cycles apart.
   * - DR-7
     - The top's registers, lane and write-bus repeaters and register-file
       hold buffers come to 18,000 to 19,000 cells against 15,000.
     - medium
     - The plan expects about 19,000 and the first synthesis decides. Nothing
       is padded or cut.
     - Cell counts of runs emp_slice r01 and emp_top r01 (synthesis, by
       unit) and emp_slice r08 and emp_top r05 (placement). The plan now
       records about 27,000 cells for the top's own logic.
   * - DR-8
     - Point-fed bumps drop 1.9% to 2.5% in the top grid against a 2.0%
       share, while a slice drops only about 0.2%.
     - medium
     - Split of 0.5% in the slice and 2.5% in the top, with each bump
       modelled as source points along the M9 straps on a stated pitch.
     - Signoff's ``ir`` check at both levels in the release run: the
       slice drops 0.28% on ``VDD`` and 0.29% on ``VSS`` against its 0.5% share (runs emp_slice r19 and r22). At the top it stays open (signoff/pending,
       key ``emp_top:ir``), because the check counts each register file at
       its typical Liberty power plus 0.5 mW rather than at 0.5 mW, and
       reads 6.46% on ``VDD`` and 4.48% on ``VSS`` (run emp_top r22; 6.48% and 4.49% in run emp_top r25).
       ``make ir-spec`` counts each register file at 0.5 mW and reads 1.77% on ``VDD`` and 1.72% on
       ``VSS`` on the same database (1.81% and 1.81% in run emp_top r25).
   * - R2-1
     - A two-entry output buffer either loses a result when the stage stops
       taking them, or, if a read waits for a free entry, returns only two
       results in three cycles while the stage is ready.
     - high
     - Three entries. A reorder read is issued only when held results plus
       reads in flight are below three.
     - ``+test=workload``, ``+test=backpressure``, ``model/murphi/run.sh``
       (a copy that counts held results only fails)
   * - R2-2
     - With group and enable in separate registers, a core reset between the
       group write and the enable write returns the group to its default,
       and the enable then starts the port on the wrong banks.
     - high
     - ``PORT_CFG_P`` holds base, size and enable in one register, so an
       enable always arrives with its group.
     - ``+test=core_reset`` (group and enable written, then a reset, with
       ready and ``PORT_CFG_0`` checked)
   * - R2-3
     - An asynchronously asserted reset drives the synchronous resets of many
       flops without timing. A reset that falls just before the edge that
       raises a commit clears some bits of the command and not others, so
       the core can write a wrong bucket with valid check bits.
     - high
     - ``emp_reset_sync`` captures each reset asynchronously and passes it
       through two ordinary flops. Every synchronous reset comes from the
       last one, so assertion and release are both timed.
     - ``+test=mgmt_reset`` (resets a few picoseconds before and after each
       edge of a commit), ``+test=core_reset_control``, signoff's
       ``crossings`` and ``slack`` checks
   * - R2-4
     - A management reset clears the write command while the core is copying
       it, so the core writes a mix of old and cleared staging over live
       entries.
     - medium
     - The staging, ``BUCKET``, ``OVERRIDE`` and command registers are kept
       out of the management reset, and the core copies the whole command
       at the edge at which it accepts it.
     - ``+test=mgmt_reset`` (each bucket under test must read back as its
       whole old or whole new contents)
   * - R2-5
     - A bucket that was never written holds whatever the SRAM powered up
       with, so its lookups report uncorrectable ECC errors.
     - medium
     - The specification requires software to write every bucket of a
       port's group before setting the port's enable. The SRAM is not
       cleared in hardware.
     - Every bench run writes the buckets of its groups first, and fails on
       an enable before its group is written and on a lookup of a bucket it
       never wrote.
   * - M1
     - After a management reset shorter than the synchronizer delay, the
       management side withdraws its core request and raises the next one a
       ``mgmt_clk`` cycle later. A core that has not yet seen the request low
       completes the old access, and its acknowledge answers the new one.
       An abandoned commit can likewise copy staging written after it.
     - high
     - A withdrawn core request stays low for four ``mgmt_clk`` cycles, and
       the next core access starts only with the core's acknowledge seen
       low (specification, section 4).
     - ``model/murphi/run.sh`` (the messages model, and copies whose
       hold-off ends before the core has followed its request or is not
       waited for, which fail). ``+test=mgmt_reset`` runs at 1.2 GHz.
   * - M2
     - The core has already taken a request that is then withdrawn, by a
       management reset or by ``ctl_req`` falling after the pool took an
       acknowledged access again. Its acknowledge rises late, and passes
       the management synchronizer after the next core access has started
       with ``core_ack_sync`` low. It completes that access: a ``COMMIT``
       is acknowledged before its bank write, or never written when a core
       reset follows, a ``PORT_CFG_P`` read returns 0, and lookups after
       the acknowledge of a ``PORT_CFG_P`` write use the old group.
     - high
     - The hold-off of M1, counted with both synchronizers and the sampling
       edge, with each crossing bounded to 833 ps in the constraints.
     - ``+test=withdrawn`` (fails on the RTL without the hold-off),
       ``model/murphi/run.sh broken`` (``broken_no_holdoff``)
