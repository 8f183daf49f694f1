##########################################
Iqaluit-EMP Interface and Register Map
##########################################

The exact-match lookup pool (``emp_top``) serves four consecutive
match-action stages. Each stage port takes one lookup a cycle on ``clk``
(1.2 GHz), finds a 40-bit key in a four-way bucket held in one of 16 SRAM
banks, and returns a 56-bit result to the same port in request order. The
banks lie in four instances of one hardened slice (``emp_slice``). Bucket
contents and the bank group of each port are written through a register
port on ``mgmt_clk`` (250 MHz), which is asynchronous to ``clk``.

Edges are counted as rising edges of ``clk``. Edge 0 is the edge at which a
request transfers.


========
1. Ports
========

1.1 Stage ports
===============

Each of the four stage ports (N = 0 to 3) has the request and result
signals below, all synchronous to ``clk``.

=============================  ===  =====  =========================================
Signal                         Dir  Width  Meaning
=============================  ===  =====  =========================================
``stageN_req_valid``           in   1      Request present
``stageN_req_ready``           out  1      Port can accept a request
``stageN_req_bucket``          in   12     Hashed bucket address A within the table
``stageN_req_key``             in   40     Key to be matched
``stageN_req_handle``          in   24     Packet handle, returned with the result
``stageN_rsp_valid``           out  1      Result present
``stageN_rsp_ready``           in   1      Stage can take the result
``stageN_rsp_handle``          out  24     Handle of the request
``stageN_rsp_hit``             out  1      A valid way matched the key
``stageN_rsp_action``          out  15     Action pointer of the matching way
``stageN_rsp_location``        out  14     Location of the matching entry
``stageN_rsp_ecc_corrected``   out  1      A single-bit error was corrected
``stageN_rsp_ecc_error``       out  1      An uncorrectable error was found
=============================  ===  =====  =========================================

1.2 Control port, clocks and resets
===================================

The control port and both clock and reset pairs are listed below.

===============  ===  =====  ========  =============================================
Signal           Dir  Width  Clock     Meaning
===============  ===  =====  ========  =============================================
``clk``          in   1      clock     Core clock, 1.2 GHz
``rst_n``        in   1      async     Core reset, active low
``mgmt_clk``     in   1      clock     Management clock, 250 MHz
``mgmt_rst_n``   in   1      async     Management reset, active low
``ctl_req``      in   1      mgmt_clk  Access request (four-phase)
``ctl_write``    in   1      mgmt_clk  1 for a write, 0 for a read
``ctl_addr``     in   8      mgmt_clk  Word address of the register
``ctl_wdata``    in   32     mgmt_clk  Write data
``ctl_ack``      out  1      mgmt_clk  Access acknowledge (four-phase)
``ctl_rdata``    out  32     mgmt_clk  Read data, valid while ``ctl_ack`` is high
===============  ===  =====  ========  =============================================

Each reset is captured asynchronously, so that a pulse of any length is
kept, and reaches the logic of its domain through two ordinary flops, so
that it asserts and releases on a clock edge. The clock of a domain must run
while its reset is asserted.

While the control port is in use, ``clk`` must run at least three times as
fast as ``mgmt_clk`` (750 MHz against 250 MHz), at any phase. At 1.2 GHz it
runs 4.8 times as fast. While no control access is open, either clock may
stop, and ``clk`` may run at any rate, except that ``clk`` keeps that ratio
until four ``mgmt_clk`` cycles after ``ctl_req`` or ``mgmt_rst_n`` falls.

1.3 Test
========

The scan ports are listed below. In functional operation ``scan_en`` and
``test_mode`` must be 0, and ``scan_out`` carries no defined value.

=============  ===  =====  =====================================================
Signal         Dir  Width  Meaning
=============  ===  =====  =====================================================
``scan_en``    in   1      Shift enable for every chain
``test_mode``  in   1      Test mode, forces clock gates open
``scan_in``    in   59     Chain inputs
``scan_out``   out  59     Chain outputs
=============  ===  =====  =====================================================

In shift mode both clocks run at 100 MHz. The chains are assigned as
listed below. Every chain holds at most 500 flops and lies in one clock
domain.

==================  ========  ===============================  ===================
Chains              Clock     Contents                         Flops a chain
==================  ========  ===============================  ===================
0 to 9              clk       Top core logic                   452 or 453
10                  mgmt_clk  Top management logic             299
11 + 12s + c        clk       Chain c (0 to 11) of slice s     405
==================  ========  ===============================  ===================

The chain lengths come from runs emp_top r05 and emp_slice r08.


===============================
2. Stage Request and Result
===============================

2.1 Request handshake
=====================

A request transfers at a rising edge of ``clk`` at which both
``stageN_req_valid`` and ``stageN_req_ready`` are high. ``stageN_req_ready``
comes straight from a register and does not depend on
``stageN_req_valid``. The stage may drop or change a request that has not
transferred. ``stageN_req_ready`` is low in three cases:

* the core is in reset (section 7.1),
* the enable bit of ``PORT_CFG_N`` is 0,
* the port's two-entry input buffer is full, because its oldest request
  cannot be launched for want of a free reorder tag or of a credit on the
  lane to its slice.

2.2 Result handshake
====================

A result transfers at a rising edge of ``clk`` at which both
``stageN_rsp_valid`` and ``stageN_rsp_ready`` are high. Once
``stageN_rsp_valid`` is high, it and every result field hold their values
until the result transfers. ``stageN_rsp_ready`` may change in any cycle.
Every request that transfers returns exactly one result, on the same port
and in the order of the requests, unless a core reset drops it.

2.3 Result fields
=================

A hit is a built way of the bucket that is valid after correction, has no
uncorrectable error, and holds a corrected key equal to the request key.
The lowest such way is reported. The result fields are given below.

=================  ==========================================================
Field              Value
=================  ==========================================================
``handle``         ``stageN_req_handle`` of the request
``hit``            1 when some way hits
``action``         Action pointer of the reported way, 0 on a miss
``location``       Location of the reported way, 0 on a miss
``ecc_corrected``  1 when any built way of the bucket had a corrected error
``ecc_error``      1 when any built way of the bucket was uncorrectable
=================  ==========================================================

Both ECC flags are reported on hits and misses alike. The location of an
entry has the format below. ``location[13:10]`` is the global bank g of
section 3.

===========  ========  ===================================
Bits         Field     Meaning
===========  ========  ===================================
``[13:12]``  slice     Slice, g[3:2]
``[11:10]``  bank      Bank within the slice, g[1:0]
``[9:2]``    row       Row of the bucket in the bank
``[1:0]``    way       Way of the entry in the bucket
===========  ========  ===================================

2.4 Latency and throughput
==========================

The figures below hold with ``stageN_rsp_ready`` high, in the absence of
contention at a bank, of requests queued in a lane buffer by earlier
contention, and of earlier results waiting on the port.

===========================================================  ===================================
Figure                                                       Value
===========================================================  ===================================
Latency, request edge to ``rsp_valid`` high                  12 cycles, every port and slice
Latency limit (the specification's)                          13 cycles
Lookups per port                                             1 per cycle
Lookups for the pool, groups on disjoint banks               4 per cycle (4.8 G/s)
Sustained workload figure (the specification's)              at least 3.96 per cycle
Lookups per port, all ports on one shared bank               1/2 (two ports), 1/4 (four ports)
Requests held by a port, at most                             37 (2 buffered, 32 tags, 3 results)
Control access to a staging register or an unlisted address  ``ctl_ack`` at most 2 cycles after
Control access to ``COMMIT`` or ``PORT_CFG_P``               ``ctl_ack`` at most 16 cycles after
===========================================================  ===================================

A port holds at most 37 requests: two in its input buffer that have no
tag yet, 32 that own a reorder tag, and three finished results in its
output buffer. This is a bound, not the point at which ready falls. With
``stageN_rsp_ready`` held low and no other port on its banks, the port
accepts 37 requests and then holds ``stageN_req_ready`` low. Under bank
contention ready can fall earlier, when the lane to the oldest request's
slice has no credit left (section 2.1). Control figures count ``mgmt_clk``
cycles from the edge at which ``ctl_req`` is sampled high, with the core
out of reset and ``clk`` running.


=============================
3. Bank Groups and Interleave
=============================

The 16 banks of the pool are numbered g = 0 to 15. Bank g lies in slice
g[3:2] as its local bank g[1:0]. Each bank holds 256 buckets (rows). The
table of port P occupies a group of 2^k banks set by ``PORT_CFG_P``, with
base b and size k. The bucket address A is mapped by the polynomial XOR
interleave of "Distributing Memory Bank Accesses in Many-Core
Architectures: Hardware approaches", section "Interleaving Scheme (PRIM)".

For k from 1 to 4, A is split as L = A[k-1:0] and U = A[k+7:k], and

* row = U,
* bank_in_group = L xor (U(x) x^k mod P_k(x)),
* g = {b[3:k], bank_in_group},

with P_1 = x + 1, P_2 = x^2 + x + 1, P_3 = x^3 + x + 1 and
P_4 = x^4 + x + 1. The term U(x) x^k mod P_k(x) is the XOR of the residues
R_k[i] = x^(i+k) mod P_k(x) over the bits i at which U[i] is 1. The residues
are listed below in hexadecimal.

===  ===  ===  ===  ===  ===  ===  ===  ===
k    i=0  1    2    3    4    5    6    7
===  ===  ===  ===  ===  ===  ===  ===  ===
1    1    1    1    1    1    1    1    1
2    3    1    2    3    1    2    3    1
3    3    6    7    5    1    2    4    3
4    3    6    C    B    5    A    7    E
===  ===  ===  ===  ===  ===  ===  ===  ===

The map has these further rules:

* For k = 0 the group is the single bank g = b, and the row is A[7:0].
* Bits of A above bit k + 7 are ignored (A[11:8] when k = 0, A[11] when
  k = 3).
* The low k bits of b are ignored, so a group is always aligned to its
  size.
* Size values 5, 6 and 7 act as 4, and the group is then the whole pool.
* Groups of different ports may overlap. The pool does not check this.

The examples below can be used to check a model.

=====  ==  =  ==  =====  ====  ====
A      b   k  g   slice  bank  row
=====  ==  =  ==  =====  ====  ====
0xABC  4   2  4   1      0     0xAF
0x5A3  8   3  12  3      0     0xB4
0xFFF  0   4  11  2      3     0xFF
0x123  13  0  13  3      1     0x23
0x7E1  2   1  3   0      3     0xF0
=====  ==  =  ==  =====  ====  ====


=================================
4. Entry Format and SEC-DED Code
=================================

A bucket is 256 bits, and way w occupies bits 64w+63 to 64w. Ways 0 and 1
lie in the bank's low macro and ways 2 and 3 in its high macro. The layout
of one 64-bit entry is given below. The data word d[55:0] is entry[55:0].

===========  ==========  ===========================================
Bits         Field       Meaning
===========  ==========  ===========================================
``[0]``      valid       Entry in use
``[40:1]``   key         Key
``[55:41]``  action      Action pointer
``[63:56]``  check       SEC-DED check bits c[7:0]
===========  ==========  ===========================================

The code is an odd-weight-column (Hsiao) (64,56) code. Data bit i is
covered by the check bits of the i-th three-element subset of {0, ..., 7}
in lexicographic order ({0,1,2}, {0,1,3}, ..., {0,1,7}, {0,2,3}, ...,
{5,6,7}). Check bit c[j] is the XOR of every d[i] whose subset contains j.
The column of each data bit, as a mask of check bits, is listed below in
hexadecimal. Row r and column n give data bit 8r + n.

====  ==  ==  ==  ==  ==  ==  ==  ==
i     +0  +1  +2  +3  +4  +5  +6  +7
====  ==  ==  ==  ==  ==  ==  ==  ==
0     07  0B  13  23  43  83  0D  15
8     25  45  85  19  29  49  89  31
16    51  91  61  A1  C1  0E  16  26
24    46  86  1A  2A  4A  8A  32  52
32    92  62  A2  C2  1C  2C  4C  8C
40    34  54  94  64  A4  C4  38  58
48    98  68  A8  C8  70  B0  D0  E0
====  ==  ==  ==  ==  ==  ==  ==  ==

An all-zero entry is a valid codeword and reads as an empty way. A read way
is decoded with the syndrome s = stored check XOR the check bits
recomputed from the stored data. The outcomes are given below.

=========================  ========================================  ==========
Syndrome                   Action                                    Flag
=========================  ========================================  ==========
s = 0                      Data used as read                         none
weight 1                   Check bit flipped, data used as read      corrected
weight 3                   Data bit whose column equals s inverted   corrected
weight 2, 4, 5, 6, 7, 8    Way is uncorrectable and never hits       error
=========================  ========================================  ==========

The parameter ``WAYS`` (2 to 4, 4 as built) sets the ways that are decoded
and compared. Ways from ``WAYS`` to 3 are written but never read, and the
ECC flags cover built ways only.


=================
5. Control Port
=================

5.1 Handshake
=============

An access follows four phases at the pins, all sampled on ``mgmt_clk``:

1. The host raises ``ctl_req`` with ``ctl_write``, ``ctl_addr`` and
   ``ctl_wdata`` valid, and holds all four until it sees ``ctl_ack`` high.
2. The pool raises ``ctl_ack`` from a register. For a read, ``ctl_rdata``
   is valid while ``ctl_ack`` is high. For a write, ``ctl_rdata`` stays 0.
3. The host drops ``ctl_req``.
4. The pool drops ``ctl_ack``, and ``ctl_rdata`` returns to 0. ``ctl_ack``
   falls at the first ``mgmt_clk`` edge at which ``ctl_req`` is sampled
   low.

A new access may start in any cycle after ``ctl_ack`` has been sampled low.
A write takes effect before ``ctl_ack`` rises. Accesses to ``COMMIT`` and
``PORT_CFG_P`` are carried to the core by a four-phase request and
acknowledge pair through two-flop synchronizers. The core raises its
acknowledge only after the access has taken effect in the core, including
the bank write of a commit.

A host drops ``ctl_req`` before ``ctl_ack`` only while ``mgmt_rst_n`` is
low or up to the fifth ``mgmt_clk`` edge after it rises. ``ctl_req`` can
also fall while an access to ``COMMIT`` or ``PORT_CFG_P`` is open in the
core when the pool has taken an acknowledged access again after a
management reset (section 7.2), and the host, which has already seen
``ctl_ack``, ends the access with an ordinary phase 3. In both cases the
management logic withdraws its request to the core at once and gives that
access no acknowledge. It then holds the request low for four ``mgmt_clk``
cycles before it starts the next core access, so that an acknowledge that
the core raises for the withdrawn access cannot answer the next one
(specification, section 4). A core acknowledge reaches ``ctl_ack`` only
while ``ctl_req`` is high.

5.2 Register map
================

The registers are 32-bit words at the word addresses below.
Bits not listed read 0 and ignore writes. Staging registers have no reset.

======  ==============  ======  ================  =================================================
Addr    Name            Access  Reset             Bits
======  ==============  ======  ================  =================================================
0x00    ENTRY_0_LO      RW      none              [31:0] key[31:0] of way 0
0x01    ENTRY_0_HI      RW      none              [7:0] key[39:32], [22:8] action, [31] valid
0x02    ENTRY_1_LO      RW      none              as ENTRY_0_LO, way 1
0x03    ENTRY_1_HI      RW      none              as ENTRY_0_HI, way 1
0x04    ENTRY_2_LO      RW      none              as ENTRY_0_LO, way 2
0x05    ENTRY_2_HI      RW      none              as ENTRY_0_HI, way 2
0x06    ENTRY_3_LO      RW      none              as ENTRY_0_LO, way 3
0x07    ENTRY_3_HI      RW      none              as ENTRY_0_HI, way 3
0x08    BUCKET          RW      none              [7:0] row, [11:8] global bank g
0x09    OVERRIDE        RW      none              [7:0] check bits, [19:16] way mask
0x0A    COMMIT          W       none              Any write starts a bucket write, reads 0
0x10    PORT_CFG_0      RW      0x0000_0020       [3:0] base b, [6:4] size k, [8] enable
0x11    PORT_CFG_1      RW      0x0000_0024       as PORT_CFG_0
0x12    PORT_CFG_2      RW      0x0000_0028       as PORT_CFG_0
0x13    PORT_CFG_3      RW      0x0000_002C       as PORT_CFG_0
other   none            none    none              Reads 0, writes ignored, acknowledged
======  ==============  ======  ================  =================================================

The staging registers (``ENTRY``, ``BUCKET``, ``OVERRIDE``) lie in the
management domain and are kept through both resets. ``PORT_CFG_P`` lies in
the core domain and is reset by the core reset only. Its reset value gives
port P the four banks of slice P (b = 4P, k = 2) with the enable at 0.
``PORT_CFG_P`` reads back base and size as written, so a size of 5 reads
as 5 though it acts as 4.

5.3 Bucket write
================

``BUCKET`` names a physical bucket (global bank and row), not a hashed
address. Software applies the map of section 3 to place an entry. A bucket
is written as follows:

1. Write ``ENTRY_w_LO`` and ``ENTRY_w_HI`` for w = 0 to 3. An unused way is
   written as all zeros.
2. Write ``BUCKET``.
3. Write ``OVERRIDE`` with way mask 0.
4. Write any value to ``COMMIT``.

On ``COMMIT`` the core copies the staging registers, encodes the check
bits of each way, and writes both macros of the bank in one cycle. The
bucket changes as a whole. When ``ctl_ack`` rises, the bank holds the new
bucket. Staging keeps its values after a commit, so a later commit needs
only the registers that change.

5.4 Error injection
===================

A way whose bit is set in the ``OVERRIDE`` way mask is written with
``OVERRIDE[7:0]`` as its check bits in place of the encoded ones. Only check
bits can be overridden. The three kinds of error are therefore made as
follows, with d the intended data word and c(d) its check bits:

* Check-bit error: stage d, override with c(d) XOR a single check bit.
* Data-bit error in bit i: stage d XOR (1 << i), override with c(d). The
  decoder corrects the way back to d.
* Double error: stage d, override with c(d) XOR two check bits.

5.5 Port configuration and enable
=================================

A write to ``PORT_CFG_P`` replaces base, size and enable together. It
applies to every request that the port launches after the core takes the
write, and requests already launched keep their banks. Every request that
transfers after ``ctl_ack`` has risen uses the new group. A table is
therefore moved by clearing the enable, waiting for the port's results,
writing the new group, and setting the enable. ``stageN_req_ready`` can
rise before ``ctl_ack`` does.

Clearing the enable lowers ``stageN_req_ready``. Requests already accepted
are completed and return their results.


===============
6. Idle Values
===============

Every output is defined in every functional cycle, as listed below.

===========================================  ================================  =====
Output                                       Condition                         Value
===========================================  ================================  =====
``stageN_rsp_*`` other than ``rsp_valid``    ``stageN_rsp_valid`` low          0
``stageN_req_ready``, ``stageN_rsp_valid``   core in reset                     0
``ctl_rdata``                                ``ctl_ack`` low                   0
``ctl_ack``                                  management logic in reset         0
===========================================  ================================  =====


=======================
7. Resets and Power-Up
=======================

Reset figures count rising clock edges of the reset's own domain from the
first edge at which the reset pin is sampled low, which is the first or the
second edge after it falls. Release figures count in the same way from the
first edge at which the pin is sampled high. For a pulse shorter than a
cycle, counting starts at the first edge after the fall, and release
figures at the first edge after the rise.

7.1 Core reset alone
====================

A pulse on ``rst_n`` of any length has the following effects:

* From the third edge ``stageN_req_ready`` is low on every port, so no
  request transfers into logic that is in reset. From the fourth edge
  ``stageN_rsp_valid`` is low on every port.
* Every lookup whose result has not transferred by then is dropped, and no
  result will be returned for it.
* Reorder tags and lane credits are reloaded, and every ``PORT_CFG_P``
  returns to its reset value with the enable at 0.
* The SRAM contents and the staging registers are kept.
* The management domain keeps running. Accesses to staging registers
  complete normally, and core accesses wait as in section 8.

The core logic leaves reset between the 16th and the 24th edge after
``rst_n`` rises. The pool holds its own logic in reset until every slice
has entered and left its own reset, so a short pulse cannot let an old
result or credit reach the restarted logic. No lookup transfers after a
core reset until software has written ``PORT_CFG_P`` with the enable set,
because a table must not be looked up in the default banks by accident. A
stage request held high from the first cycle after the reset ends therefore
waits for that write. No status bit records a core reset. Software learns of
it from the system's reset control, and ``PORT_CFG_P`` then reads its reset
value.

7.2 Management reset alone
==========================

A pulse on ``mgmt_rst_n`` of any length, including one shorter than a
``mgmt_clk`` cycle, has the following effects:

* From the fourth edge ``ctl_ack`` is low, and no access completes while
  the management logic is in reset.
* An open access is abandoned. A write to a staging register may or may
  not have taken effect. A write to ``COMMIT`` or ``PORT_CFG_P`` is carried
  out once or not at all. Read data is lost. If ``ctl_req`` is still high
  when the management logic leaves reset, the access is taken again, so a
  write to ``COMMIT`` or ``PORT_CFG_P`` can be carried out twice in all.
* The staging registers keep their values.
* The core is not affected. Lookups continue, and ``PORT_CFG_P`` and the
  SRAM are unchanged.

The management logic leaves reset within five edges after ``mgmt_rst_n``
rises. A request that is high then is taken as a new access. The
management logic holds its request to the core low from the reset until
the fourth edge after it leaves reset, however short the reset pulse, and
starts no core access before it has seen the core's acknowledge low
(specification, section 4). The new access may therefore take longer than
section 2.4 states, but completes normally.

7.3 Power-up
============

The SRAM contents are random at power-up, and a lookup of a bucket that
was never written can return a false hit or an ECC flag. Software brings
the pool up as follows:

1. Assert ``rst_n`` and ``mgmt_rst_n`` with both clocks running, and
   release them in either order.
2. Write every staging register (``ENTRY_w_LO``, ``ENTRY_w_HI``,
   ``BUCKET`` and ``OVERRIDE``) before the first ``COMMIT``.
3. Write every bucket of each port's group (256 x 2^k buckets), with
   unused ways as zeros.
4. Write ``PORT_CFG_P`` with its base, size and the enable set.

After a core reset alone, only step 4 is repeated.


===========================
8. Ordering and Conflicts
===========================

The table below gives the outcome wherever requests can meet on one
address or resource. Where the order is not stated, it is free and a
testbench must accept every order.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two or four ports on one bank
     - The bank's arbiter grants one lane head a cycle in round-robin order.
       The pointer moves past the lane last granted, so a waiting head is
       granted within three grants to other lanes, plus one cycle for each
       bucket write to that bank. Each port keeps its own order. The order
       between ports is free.
   * - Lookups of one port to one bucket
     - Granted and returned in request order.
   * - Lookup and bucket write on one bucket
     - A bucket write takes priority over lookups at its bank for one cycle.
       A lookup sees the whole old or the whole new bucket, never a mix.
       Every request that transfers after ``ctl_ack`` of the ``COMMIT`` has
       risen sees the new bucket. Earlier requests may see either, but once
       a lookup of a port has seen the new bucket, every later lookup of that
       port does too.
   * - Two bucket writes
     - Carried out in the order of their ``COMMIT`` accesses, one at a time.
   * - ``PORT_CFG_P`` change with lookups in flight
     - Each lookup is mapped wholly with the old or wholly with the new base,
       size and enable. Requests that transfer after ``ctl_ack`` has risen
       use the new group. Results keep request order.
   * - Control access and core reset
     - An access that the core had taken before the reset finishes with its
       own data, because the core's acknowledge and read data are kept while
       the request is high. A ``PORT_CFG_P`` write whose core acknowledge was
       raised before the reset acts at its third edge (section 7.1) is undone
       by it. Any other is carried out
       after the reset, on the reset values, even if it had already taken
       effect before it. A ``COMMIT`` is written before or after the reset,
       possibly twice, and ``ctl_ack`` rises only after a complete write. An
       access that reaches the core while it is in reset waits and is carried
       out after the core leaves reset, on the reset values.
   * - Control access and management reset
     - As section 7.2. The core completes or ignores the abandoned access by
       the four-phase rules. The next core access starts four ``mgmt_clk``
       cycles after the withdrawal at the earliest, and only with the core's
       acknowledge low.
   * - Results from several slices for one port
     - Returned in request order. A result that arrives before an earlier one
       waits in the reorder buffer.
   * - Duplicate keys within a bucket
     - The lowest matching way is reported. The others are never reported.
   * - Stage stalls its result port
     - Results wait in the three-entry output buffer and then in the reorder
       buffer. When 32 tags are in use and the input buffer is full,
       ``stageN_req_ready`` falls (37 requests held). No result is lost or
       repeated, and the port returns to one result a cycle when
       ``stageN_rsp_ready`` rises.
   * - R2-1: result port at full rate
     - A reorder read is issued only when the registered count of held
       results and reads in flight is below three. The output buffer has
       three entries, so the port sustains one result a cycle and loses
       nothing when ``stageN_rsp_ready`` falls.
   * - R2-2: core reset between configuration writes
     - Base, size and enable lie in one register, so an enable always
       arrives with its group. A core reset clears both together.
   * - R2-3: new access after a management reset
     - After a withdrawal the management side holds its core request low
       for four ``mgmt_clk`` cycles and then starts a core access only with
       the core's acknowledge seen low. An acknowledge raised for the
       abandoned access has by then fallen and passed the synchronizer
       (specification, section 4), so it cannot complete the new access.
   * - R2-4: management reset during a commit
     - The staging, ``BUCKET`` and ``OVERRIDE`` registers have no reset, and
       the core copies the whole command when it accepts it. A commit that
       the core takes writes the bucket that software staged, never a mix
       of old and new staging.
   * - R2-5: lookup of a bucket never written
     - Software writes every bucket of a group before setting the enable.
       The pool does not clear its SRAM.


=======================
9. Slice Ports
=======================

``emp_slice`` is hardened once and placed four times. All its ports lie on
its north edge, lanes 0 to 3 from west to east, and are synchronous to
``clk``. Lane P carries requests from stage port P and results back to it.
Every input is taken by a register at the next edge, through no more than
that register's write select, reset or clock gate, and every output comes
straight from a register. The port budgets of section 8 of the
specification apply. The slice's ports are listed below.

=============================  ===  =====  ====================================================
Signal                         Dir  Width  Meaning
=============================  ===  =====  ====================================================
``clk``                        in   1      Core clock
``rst_n``                      in   1      Synchronous reset, active low, from a top register
``scan_en``                    in   1      Shift enable
``test_mode``                  in   1      Test mode
``scan_in``                    in   12     Slice chain inputs
``scan_out``                   out  12     Slice chain outputs
``laneP_req_valid``            in   1      Request on lane P
``laneP_req_tag``              in   5      Reorder tag
``laneP_req_bank``             in   2      Local bank
``laneP_req_row``              in   8      Row
``laneP_req_key``              in   40     Key
``laneP_credit``               out  1      One-cycle pulse per request popped from lane P
``laneP_rsp_valid``            out  1      Result on lane P
``laneP_rsp_tag``              out  5      Tag of the request
``laneP_rsp_hit``              out  1      Hit
``laneP_rsp_action``           out  15     Action pointer, 0 on a miss
``laneP_rsp_location``         out  12     {bank, row, way}, 0 on a miss
``laneP_rsp_ecc_corrected``    out  1      Corrected error in the bucket
``laneP_rsp_ecc_error``        out  1      Uncorrectable error in the bucket
``wr_valid``                   in   1      Bucket write, one cycle
``wr_bank``                    in   2      Local bank of the write
``wr_row``                     in   8      Row of the write
``wr_data``                    in   256    Bucket with check bits, way w in bits 64w+63:64w
=============================  ===  =====  ====================================================

Each request lane feeds an eight-entry buffer, and the top holds eight
credits for it. A request popped from the buffer at an edge raises
``laneP_credit`` for the following cycle. The slice returns at most one result a cycle on each lane,
in grant order, and drives its result fields to 0 while
``laneP_rsp_valid`` is low. A bucket write is taken into an input register
and written into the bank at the next edge, ahead of any lookup. A slice
reset empties the lane buffers and clears every valid, credit pulse,
arbiter pointer and pending write, and keeps the SRAM contents.
