##########################################
Iqaluit-EMP Design Review
##########################################

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through it (ordinary
operation, limits and mode changes, budgets) and reported faults with a
failing case. Findings DR-1 to DR-8 come from that review. The revised plan
was reviewed again, and cases R2-1 to R2-5 come from that second review.
The specification and the interface document carry every fix.


===========
1. Findings
===========

Each finding is listed below with its failing case, severity, fix and the
bench run or script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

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
     - ``test=ready_toggle``, ``test=workload``
   * - DR-2
     - A one-cycle ``rst_n`` pulse restarts the top before the slices reset,
       so an old result retires a new tag and a ninth credit overruns an
       eight-entry lane buffer.
     - high
     - The core reset is stretched, and the top leaves reset only after every
       slice has entered and left its own.
     - ``test=core_reset`` (one-cycle and long pulses in mid-traffic)
   * - DR-3
     - After a core reset alone, port 0 looks up port 3's buckets in the
       default banks and returns a false hit with port 3's action pointer.
     - high
     - Per-port enable in the core domain, cleared by core reset and readable.
       ``stageN_req_ready`` stays low until the group is rewritten with the
       enable set.
     - ``test=core_reset``
   * - DR-4
     - ``rst_n`` during a control read clears the core's acknowledge and read
       data while the management synchronizer still shows the acknowledge,
       so ``ctl_ack`` rises with cleared data.
     - medium
     - The core's acknowledge and read data are kept while the synchronized
       request is high. No new control access starts while the core is in
       reset.
     - ``test=ctl_reset``
   * - DR-5
     - The top's own flops and register-file clock pins arrive at 300 ps to
       350 ps against 500 ps for slice flops, a spread of 150 ps to 200 ps
       against the 100 ps limit, with 72 macro clock pins, not 52.
     - high
     - One window of 480 ps +/- 40 ps for every sink at both levels, with the
       top's leaves built out by delay buffers. Worst sink 546 ps with derate.
     - Flat insertion and skew script (``scripts/clock_window.tcl``), after
       clock tree and after routing, both corners
   * - DR-6
     - Counted on the plan's registers, the credit loop is 6 to 8 cycles, not
       5, and at 8 cycles the 8 credits leave no margin.
     - medium
     - The lane input register is the buffer's write port, the credit
       register loads at the pop edge, and a received credit is usable at
       once. The loop is 6 cycles with 2 credits to spare.
     - Murphi pipeline model (``model/murphi/emp_pipeline.m``), and a bench
       assertion that no lane buffer holds more than 8 in ``test=shared_bank``
       and ``test=workload``
   * - DR-7
     - The top's registers, lane and write-bus repeaters and register-file
       hold buffers come to 18,000 to 19,000 cells against 15,000.
     - medium
     - The plan expects about 19,000 and the first synthesis decides. Nothing
       is padded or cut.
     - Cell count in ``runs/`` at the first synthesis and after routing
   * - DR-8
     - Point-fed bumps drop 1.9% to 2.5% in the top grid against a 2.0%
       share, while a slice drops only about 0.2%.
     - medium
     - Split of 0.5% in the slice and 2.5% in the top, with each bump
       modelled as source points along the M9 straps on a stated pitch.
     - Signoff's ir check at both levels
   * - R2-1
     - A two-entry output buffer holds one result and one read in flight at
       full rate, so the count of 2 blocks the next read and the port returns
       a result every other cycle.
     - high
     - Three entries. A read is issued while held results plus reads in
       flight are below three.
     - ``test=workload``, ``test=ready_toggle``, ``test=stall``
   * - R2-2
     - With enable and group in separate registers, a core reset between the
       group write and the enable write enables the port on the default
       banks.
     - high
     - Base, size and enable lie in one register (``PORT_CFG_P``), so an
       enable always arrives with its group.
     - ``test=core_reset``
   * - R2-3
     - A reset synchronizer that asserts its output asynchronously drives the
       synchronous resets of many flops. A reset that falls just before the
       edge that raises a commit request clears the bucket address at some
       flops and not at others, so the core can write a wrong bucket with
       valid check bits. The assertion is not timed.
     - high
     - Each reset is captured asynchronously and then passes two ordinary
       flops (``emp_reset_sync``). Every synchronous reset comes from the last
       one, so assertion and release are both timed.
     - ``test=mgmt_reset`` (resets at random offsets around commits), and
       signoff's crossings and timing checks
   * - R2-4
     - A management reset clears the request and the staging registers at one
       edge, while the core, just leaving its own reset, still sees the
       request and copies staging as it changes, writing a mixed bucket over
       live entries.
     - medium
     - The staging registers have no reset. A commit that the core takes
       always writes the bucket that software staged.
     - ``test=mgmt_reset``
   * - R2-5
     - SRAM contents are random at power-up, so a lookup of a bucket never
       written can return a false hit or an ECC flag.
     - medium
     - Software writes every bucket of a group before setting its enable.
       The SRAM is not cleared in hardware, because software loads every
       table before use in any case.
     - ``test=random``, ``test=workload`` (both write every bucket they look
       up)
