..
   ==========================================================================
   interface.rst
   Port and register behaviour of the scheduler
   ==========================================================================

=====================================
Durgan-ISQ Interface Specification
=====================================

Durgan-ISQ accepts up to six micro-ops per core clock cycle from rename,
holds them in eight scheduler slices, and issues the oldest ready op of each
slice on that slice's execution port. This document gives what is seen at the
ports of ``isq_top`` and ``isq_slice`` and at the AHB-Lite registers, cycle by
cycle, so that the block can be verified from it. The reference model in
``model/`` implements it.

1 Conventions
=============

Cycle *n* of ``clk`` is the period that begins with rising edge *n*. A value
"in cycle *n*" is the value that a port shows during that period and that the
receiver samples at edge *n+1*. All outputs change only after a rising edge of
their clock. Bit fields are little-endian, and lane *k* of a bus occupies bits
*k·w+w-1* to *k·w*.

The core clock ``clk`` runs at 850 MHz (1.176 ns) and the fabric clock ``hclk``
at 400 MHz (2.5 ns). The two clocks are asynchronous. ``clk`` must run faster
than ``hclk``.

2 Ports
=======

2.1 Top level
-------------

The ports of ``isq_top`` are listed in the following table.

============================ ===== ======== ======= =========================================
Port                         Dir   Width    Clock   Function
============================ ===== ======== ======= =========================================
``clk``                      in    1        --      core clock
``rst_n``                    in    1        async   core reset, active low
``disp_valid``               in    6        clk     dispatch lane valid, lane 0 oldest
``disp_op``                  in    6 x 88   clk     dispatch op per lane (section 3.1)
``cred_return``              out   8        clk     one credit returned for slice *s*
``wake_valid``               out   8        clk     broadcast lane *s* of the previous cycle
``wake_tag``                 out   8 x 8    clk     its tag
``iss_valid``                out   8        clk     slice *s* issues in this cycle
``iss_op``                   out   8 x 49   clk     issued op (section 3.3)
``hclk``                     in    1        --      fabric clock
``hresetn``                  in    1        hclk    fabric reset, active low, synchronous
``ahb_sel``                  in    1        hclk    HSEL
``ahb_addr``                 in    12       hclk    HADDR
``ahb_trans``                in    2        hclk    HTRANS
``ahb_write``                in    1        hclk    HWRITE
``ahb_size``                 in    3        hclk    HSIZE
``ahb_wdata``                in    32       hclk    HWDATA
``ahb_ready``                in    1        hclk    HREADY
``ahb_readyout``             out   1        hclk    HREADYOUT
``ahb_rdata``                out   32       hclk    HRDATA
``ahb_resp``                 out   1        hclk    HRESP, 1 is ERROR
``test_mode``                in    1        static  test mode
``scan_en``                  in    1        static  scan shift enable
``scan_in``                  in    74       --      scan chain inputs
``scan_out``                 out   74       --      scan chain outputs
============================ ===== ======== ======= =========================================

In functional operation ``test_mode`` and ``scan_en`` are 0 and ``scan_in``
is not read.

2.2 Slice
---------

The ports of ``isq_slice`` are listed in the following table. All of them are
on ``clk``.

=================== ===== ========= ==================================================
Port                Dir   Width     Function
=================== ===== ========= ==================================================
``clk``             in    1         core clock
``rst_n``           in    1         synchronous reset from the top, active low
``wr_valid``        in    2         write port valid, port 0 older
``wr_op``           in    2 x 85    write port op (section 3.2)
``bc_in_valid``     in    8         broadcast bus, valid flag of lane *s*
``bc_in_cancel``    in    8         broadcast bus, cancel flag of lane *s*
``bc_in_tag``       in    8 x 8     broadcast bus, tag of lane *s*
``bc_out_valid``    out   1         this slice's lane, valid flag
``bc_out_cancel``   out   1         this slice's lane, cancel flag
``bc_out_tag``      out   8         this slice's lane, tag
``iss_valid``       out   1         an op is issued (confirmed select)
``iss_op``          out   49        the issued op
``credit``          out   1         one credit returned
``empty``           out   1         no entry is valid
``cfg_early_en``    in    1         early wakeup enable
``test_mode``       in    1         test mode
``scan_en``         in    1         scan shift enable
``scan_in``         in    8         scan chain inputs
``scan_out``        out   8         scan chain outputs
=================== ===== ========= ==================================================

3 Formats
=========

3.1 Dispatch op
---------------

Each lane of ``disp_op`` carries one op in the format below.

========= ============== ==================================================
Bits      Field          Meaning
========= ============== ==================================================
23:0      ``ctl``        control field, passed to the issue port unchanged
31:24     ``dest``       destination tag
39:32     ``src0``       parent tag of source 0
47:40     ``src1``       parent tag of source 1
55:48     ``gp0a``       first grandparent tag of source 0
63:56     ``gp0b``       second grandparent tag of source 0
71:64     ``gp1a``       first grandparent tag of source 1
79:72     ``gp1b``       second grandparent tag of source 1
82:80     ``port``       execution port, equal to the slice number
84:83     ``lat``        result latency minus one (0 to 3 for 1 to 4 cycles)
86:85     ``src_rdy``    bit *n* is 1 when source *n* is available
87        ``dest_vld``   the op writes ``dest``
========= ============== ==================================================

3.2 Write-port op
-----------------

Each lane of ``wr_op`` is the dispatch op without ``port``: bits 79:0 as in
the dispatch op, ``lat`` in 81:80, ``src_rdy`` in 83:82 and ``dest_vld`` in
bit 84. Its ``src_rdy`` includes the in-flight wakeup of section 5.4.

3.3 Issue op
------------

Each lane of ``iss_op`` carries the issued op in the format below.

========= ============== ==========================
Bits      Field          Meaning
========= ============== ==========================
23:0      ``ctl``        control field
31:24     ``dest``       destination tag
39:32     ``src0``       parent tag of source 0
47:40     ``src1``       parent tag of source 1
48        ``dest_vld``   the op writes ``dest``
========= ============== ==========================

A lane of ``iss_op`` is all zeros in every cycle in which its ``iss_valid``
bit is 0. A lane of ``wake_tag`` is zero in every cycle in which its
``wake_valid`` bit is 0.

4 Dispatch Rules
================

Rename keeps the rules below. The block's behaviour is specified only for
traffic that keeps them.

1. Rename holds one credit counter per slice, reset to zero by ``rst_n``. A
   ``cred_return[s]`` of 1 in cycle *t* adds one credit for slice *s*, usable
   from cycle *t+1*. Every op sent to slice *s* spends one credit.
2. At most two ops go to one slice in a cycle, and at most *k+2* ops to one
   slice in any *k* consecutive cycles.
3. Lower lanes are older. Any subset of the six lanes may be valid. An op may
   name, as a source, the ``dest`` of an op in a lower lane of the same cycle.
4. The ``src_rdy`` bit of source *n* of an op presented in cycle *u* is 1
   when the source's tag was shown on ``wake_tag`` in cycle *u-1* or earlier,
   or when no op in the block produces it. Otherwise it is 0, and the source
   names the ``dest`` of an op with ``dest_vld`` at 1 that was sent earlier, or
   in a lower lane of the same cycle.
5. A tag is used as ``dest`` of a new op only from the cycle after the
   previous op with that ``dest`` was shown on ``wake_tag``, and only while no
   op in the block or in flight still waits on it as a source. A broadcast can
   come after its op's issue (latencies 2 to 4 and moved broadcasts), and the
   in-flight match covers the bus of cycle *u-1*, so an earlier reuse could
   wake a consumer of the new op falsely.
6. Rename disables early wakeup of a source by giving both grandparent tags
   the value of the parent tag. It does so when the parent is multi-cycle, has
   been sent with both of its own sources available, or is itself available.
   When only one grandparent is still outstanding, rename repeats that tag in
   both fields. A grandparent is outstanding while its tag has not been shown
   on ``wake_tag`` in cycle *u-1* or earlier. When neither grandparent of a
   source is outstanding, rename gives the parent tag in both fields.
   Grandparent tags affect only when an op issues, never whether the issue is
   correct.

5 Operation
===========

5.1 Pipeline
------------

An op presented in cycle *u* moves through the stages below.

===== ============================ ================================================
Edge  Stage                        Work
===== ============================ ================================================
u+1   dispatch register (top)      capture op
u+2   steering register (top)      pick the op for its slice, in-flight wakeup
u+3   entry (slice)                allocate an entry, write the op, in-flight
                                   grandparent match
c+1   select register (slice)      the op wins select in cycle *c*, *c* ≥ u+3
c+2   issue register (top)         ``iss_valid`` and ``iss_op`` in cycle *c+2*
===== ============================ ================================================

An op with both sources available and no older requesting op in its slice is
therefore on the issue port in cycle *u+5*. Ops of one slice that arrive at
the write ports in the same cycle are written together, and the op from the
lower dispatch lane is the older.

5.2 Broadcast bus
-----------------

The broadcast bus has one lane per slice. Each lane carries a valid flag, a
cancel flag and a tag. A select made in cycle *c* is confirmed or squashed in
cycle *c+1* (section 5.5). The flags have these meanings.

======= ======== ========================================================
valid   cancel   Meaning
======= ======== ========================================================
1       0        single-cycle result; wakes parent matches and confirms
1       1        multi-cycle result; wakes parent matches, confirms none
0       1        squashed select; wakes and confirms nothing
0       0        idle
======= ======== ========================================================

``wake_valid[s]`` and ``wake_tag[s]`` in cycle *t* show lane *s* of cycle
*t-1* when its valid flag was 1. The cancel flag is not shown.

5.3 Lane cycles
---------------

An issued op with ``dest_vld`` at 1 broadcasts its ``dest`` exactly once. An op
selected in cycle *c* with latency *L* wants the lane cycle *c+1* when *L* is 1
or 2, *c+2* when *L* is 3 and *c+3* when *L* is 4. Consumers that wake through
the parent match can then win select in cycle *c+L* for latencies 2 to 4, and
in cycle *c+2* for latency 1, where early wakeup gives *c+1*. An op with
``dest_vld`` at 0 wants no lane cycle.

Each slice keeps the ownership of its lane cycles *c+1* to *c+3*. When a
select in cycle *c* wants a lane cycle that an earlier select already owns, it
takes the first free cycle after it, which is at most *c+3*. Cycle *c+3* is
never owned before cycle *c*, so a select is never held back by the lane and
an op is never delayed at the issue port by a lane conflict. Only its
broadcast moves, by one or two cycles, so that its consumers issue later than
they could.

The flags of a broadcast follow from the op's latency alone: ``cancel`` is 0
for latency 1 and 1 for latencies 2 to 4, whether or not the broadcast was
moved. A moved single-cycle broadcast therefore still confirms. This is safe
because a confirm only needs the parent to have been selected before the
consumer.

A lane cycle owned by a select that is squashed in that same cycle is free to
a select made in that cycle. A squashed select releases the lane cycle that it
owned. In its confirm cycle the lane shows ``valid=0, cancel=1`` when the lane
cycle is not owned by another broadcast, and the other broadcast otherwise.

5.4 Wakeup
----------

Each entry compares its two parent tags and four grandparent tags with all
eight lanes in every cycle in which it is valid, including the cycles in
which it is selected or being confirmed.

A parent match is a lane with ``valid=1`` and the parent's tag. A parent match
in cycle *t* makes that source ready from cycle *t+1*. A ready source stays
ready until the entry is freed.

Between rename's ``src_rdy`` and the entry, the op's parent and grandparent
tags are matched in flight against every lane with ``valid=1`` of cycles
*u-1*, *u*, *u+1* and *u+2*, so that no broadcast is missed. The top folds the
parent matches into ``src_rdy`` (section 3.2). The slice matches the
grandparent tags at its write ports, against the lanes of the write cycle and
of the three cycles before it.

A grandparent is seen when a lane with ``valid=1`` carries its tag in one of
those cycles or while the entry is valid. Let the later of a source's two
grandparents be seen in cycle *T* (both may be seen in the same cycle). *T* is
the first cycle in which both have been seen. A later sighting of either tag,
after a reuse that rule 5 allows, opens no new window. The source is then
speculatively ready in cycles *T+1* and *T+2*, when ``cfg_early_en`` is 1 and
the source is not already ready. A source is never speculatively ready at any
other time. A window that ends before cycle *u+3*,
the first in which the entry is valid, has no effect.

5.5 Select, confirm and squash
------------------------------

An entry requests select in cycle *t* when it is valid and each source is
ready or speculatively ready, except when it is in its confirm cycle and is
being confirmed. Among the requesting entries of a slice the oldest wins.

A select in cycle *c* is confirmed in cycle *c+1* when every source that was
speculatively ready and not ready in cycle *c* had a parent match on a lane
with ``valid=1`` and ``cancel=0`` in cycle *c*. Otherwise it is squashed.

A confirmed select issues: the slice's ``iss_valid`` is 1 in cycle *c+1*, the
top shows the op on ``iss_valid`` and ``iss_op`` in cycle *c+2*, the slice owes
one more credit, and the entry is freed at edge *c+2*. A squashed select
issues nothing, returns no credit and keeps the entry, which may request again
in its confirm cycle *c+1*. A squashed select of latency 3 or 4 releases its
lane cycle. A squashed select wakes and confirms nobody.

A chain of dependent single-cycle ops issues one op per cycle after its head,
provided that each link's grandparent tags were set by rule 6 and that no
broadcast of the chain is moved (section 5.3). At most one select is squashed
at the head of such a chain.

With ``cfg_early_en`` at 0 no source is speculatively ready, and a consumer of
a single-cycle op issues two cycles after it.

5.6 Issue order and timing
--------------------------

The following follow from sections 5.1 to 5.5 and hold at the ports.

- Dependency. For each source of op *C* with ``src_rdy`` at 0, let *P* be the
  op that produces it, issued in cycle *i_P*. Then *C* issues in cycle
  *i_C* ≥ *i_P + L_P*.
- Order. Let op *X* issue from slice *s* in cycle *i*. No older op *Y* of slice
  *s* that was presented in cycle *i-5* or earlier, and whose every source had
  ``src_rdy`` at 1 or had its producer's tag shown on ``wake_tag`` in cycle
  *i-2* or earlier, is still waiting to issue after cycle *i*.
- Latency. Under rule 2, an op presented with both sources available issues
  in cycle *u+5* to *u+7* when every op that its slice selected in the
  unbroken run of select cycles up to the op's own select was presented with
  its sources available.
- Throughput. Each slice issues at most one op per cycle, and all ops
  dispatched are issued exactly once.

5.7 Credits
-----------

After its reset each slice owes ENTRIES credits. It owes one more for every
confirmed select from the cycle after its confirm cycle, so the credit of a
select confirmed in cycle *c+1* is on ``credit`` in cycle *c+2* and on
``cred_return`` in cycle *c+3* at the earliest. In every cycle in which it owes
at least one credit and is not in reset, it returns one on ``credit``, and
``cred_return[s]`` shows it one cycle later. A slice with ENTRIES entries can therefore never be sent more ops
than it has free entries.

5.8 Two ops for one slice
-------------------------

When two ops for one slice are presented in one cycle, the op in the lower
dispatch lane goes to write port 0 and is the older. Both are written in the
same cycle. An op is written in the cycle in which its parent broadcasts: the
write-port match of section 5.4 makes the source ready in the entry.

6 Registers
===========

6.1 AHB-Lite transfers
----------------------

``isq_csr`` is an AHB-Lite subordinate on ``hclk``. A transfer starts when
``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are 1 in its address phase.
Only ``ahb_addr[11:2]`` is decoded, and every size is taken as a word access
to that word. Writes take their data in the data phase and have no wait
states. Reads of ``hclk`` registers have no wait states. Reads of counters
wait for the counter snapshot (section 6.3). An ERROR response takes two
cycles: ``ahb_readyout=0, ahb_resp=1`` and then ``ahb_readyout=1,
ahb_resp=1``.

``ahb_rdata`` is zero in every cycle except the last cycle of a read data
phase with an OKAY response. ``ahb_resp`` is 0 except during an ERROR
response. ``ahb_readyout`` is 1 whenever no data phase waits.

6.2 Register map
----------------

The registers are listed in the following table. Unmapped addresses read as
zero, ignore writes and respond OKAY.

========= =============== ====== ============ ===========================================
Address   Name            Type   Reset        Function
========= =============== ====== ============ ===========================================
0x000     ``ID``          RO     0x4953_5101  block identifier
0x004     ``CTRL``        RW     0x0000_0001  bit 0 EARLY_EN, bit 1 COUNT_EN, bit 2 COUNT_CLEAR
0x008     ``STATUS``      RO     --           bit 0 CORE_RESET, bits 15:8 ENTRIES, other
                                                bits read as zero
0x010     ``CYCLES``      RO     0            core cycles counted
0x014     ``DISPATCHED``  RO     0            ops captured by the dispatch register
0x018     ``ISSUED``      RO     0            ops issued
0x01C     ``BROADCASTS``  RO     0            lanes with ``valid=1``
0x020     ``CANCELS``     RO     0            lanes with ``valid=0, cancel=1``
0x024     ``IDLE_CYCLES`` RO     0            cycles with every slice empty
========= =============== ====== ============ ===========================================

Bits of ``CTRL`` above bit 2 read as zero. EARLY_EN drives ``cfg_early_en`` of
every slice. While COUNT_EN is 1 and COUNT_CLEAR is 0, each of the six counters
(addresses 0x010 to 0x024) adds its event count in every core cycle, wrapping
at 2^32. While COUNT_CLEAR is 1 every counter is held at zero. EARLY_EN,
COUNT_CLEAR and a run level (COUNT_EN and not COUNT_CLEAR, registered on
``hclk``) reach the core through two-stage synchronizers, so the core follows
a write within three core cycles of the end of its data phase. The counters
add only on the run level, so no core cycle counts unless ``CTRL`` held
COUNT_EN at 1 and COUNT_CLEAR at 0.

CORE_RESET is the core's reset state seen through a synchronizer on ``hclk``
that ``hresetn`` does not reset, so it is valid in the first cycle after a
fabric reset. Writes to read-only registers are ignored and respond OKAY.

6.3 Counter reads
-----------------

A read of a counter takes a snapshot of that counter through a four-phase
handshake: ``isq_csr`` raises a request, the core loads a holding register
with the counter and raises an acknowledge, ``isq_csr`` completes the read
with the holding register and drops the request, and the core drops the
acknowledge. The data phase waits from the address phase until the
acknowledge is seen, which takes about six ``hclk`` cycles.

A read that follows a write setting COUNT_CLEAR returns zero. A read that
follows a write clearing COUNT_CLEAR returns a count from after the write.
Between a counter read and a clear that is not ordered by AHB-Lite, the order
is free: the read returns either the count before the clear or zero.

``isq_csr`` raises no request while CORE_RESET is 1, for six ``hclk`` cycles
after ``hresetn`` is released, and for six ``hclk`` cycles after a counter read
ends with ERROR. A counter read presented then waits. This lets any
acknowledge that was in flight during a reset pass through the synchronizer
before the next request.

6.4 Core-domain accesses during a core reset
--------------------------------------------

An access to a counter address while CORE_RESET is 1 responds ERROR, read or
write. A counter read that is waiting for its acknowledge when CORE_RESET
becomes 1 ends with ERROR. Accesses to ``ID``, ``CTRL`` and ``STATUS`` are
served normally during a core reset.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is asynchronous. It passes through a two-stage synchronizer on
``clk``, and the synchronized reset is a synchronous reset of the top's core
logic. Each slice registers it once more. Let edge *r* be the first rising
edge at which ``rst_n`` is sampled at 1. The top's core logic leaves reset in
cycle *r+1* and the slices in cycle *r+2*. Assertion takes the same path, so
the top enters reset two cycles and the slices three cycles after the first
edge at which ``rst_n`` is sampled at 0, so the first ``credit`` is in cycle
*r+2* and the first ``cred_return`` in cycle *r+3*. ``rst_n`` must be low for
at least eight ``clk`` cycles, and rename resets its credit counters with it.

A core reset alone empties every entry, the dispatch and steering registers,
the issue registers and the broadcast bus, clears the counters and the
credits owed, and stops credit return until it ends. While it lasts
``disp_valid`` is not captured, ``iss_valid``, ``wake_valid`` and
``cred_return`` are 0, and AHB-Lite accesses to counters respond ERROR. ``CTRL``
keeps its value and the core follows it again after the reset.

7.2 Fabric reset
----------------

``hresetn`` is deasserted synchronously to ``hclk`` and is used directly as a
synchronous reset of ``isq_csr``. In every cycle in which it is low,
``ahb_readyout`` is 1, ``ahb_resp`` and ``ahb_rdata`` are 0, and no transfer is
accepted. The release moves none of the three outputs, because the
response logic is idle after a reset that saw a rising ``hclk`` edge. In the
first cycle after it is released a transfer is accepted normally. A fabric reset alone returns ``CTRL`` to its reset value, which the
core follows within three core cycles, and drops any request. The core is not
reset: a snapshot in progress completes on the core side, and the holdoff of
section 6.3 keeps its acknowledge from completing a later read.

7.3 Payload
-----------

Only control state is reset. Payload flip-flops (entry fields, select and
issue data) are not reset, and the zeroing of ``iss_op`` and ``wake_tag`` in
section 3.3 is done by their valid bits.

8 Test
======

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. Every flip-flop is on one of 74 chains: chains 8*s* to 8*s+7* in
slice *s*, chains 64 to 72 in the top on ``clk``, and chain 73 in the top on
``hclk``. Each entry's payload is clocked through a clock gate whose enable is
the entry's write enable and whose test enable is ``scan_en``, so that the
functional enable is tested in capture. With ``test_mode`` at 1 the reset
synchronizer and each slice's reset register are bypassed, so that ``rst_n``
controls the core reset directly. With ``test_mode`` at 1, every core register
is reset at each ``clk`` edge that samples ``rst_n`` at 0 and runs from edge
*r*, the first that samples it at 1. The first ``cred_return`` is in cycle
*r*.
