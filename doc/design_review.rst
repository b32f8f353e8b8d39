..
   ==========================================================================
   design_review.rst
   Findings against the plan and their fixes
   ==========================================================================

==========================
Durgan-ISQ Design Review
==========================

The plan was read against the requirements by people who had no part in it,
working concrete cases through it. A second reading added three cases. Every
finding that held is listed below with its severity, the fix that the
specification now carries and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench, and names in ``tests/cases``
are traces of the reference model that the ``traces`` run replays.

1 Findings
==========

The findings are listed in the following table.

==== ============================================ ========== ==================================================== ==========================================
No.  Failing case                                 Severity   Fix                                                  Covered by
==== ============================================ ========== ==================================================== ==========================================
1    A chain A to F of dependent single-cycle     serious    A speculative source is ready in both cycles T+1     ``test=chain``, trace ``chain``
     ops over two slices lost a cycle at every               and T+2. A select squashed in the first may
     second link, because a grandchild was                   request again in the second, so at most one
     speculative for one cycle only.                         select is squashed at the head of a chain.
2    Six ready ops for one slice, two per cycle,  serious    Rename sends at most two ops for one slice per       ``test=storm`` (FIGURE issue_latency),
     issued eight cycles after dispatch, and a               cycle and at most k+2 in any k cycles. The bound     ``test=rate``, trace ``rate_limit``
     random storm gave 18.                                   of seven cycles is stated with this condition.
3    A consumer squashed in the cycle of its      serious    Every valid entry compares in every cycle,           ``test=lost_select``, trace
     parent's only broadcast waited forever.                 including select and confirm cycles.                 ``lost_select``
4    A squash marker could overwrite a pending    moderate   A pending broadcast always owns its lane cycle,      ``test=squash``, trace
     latency-4 broadcast in the same lane cycle.             and the squash marker is shown only in a free one.   ``lane_conflict``
5    Reset credits and issue credits fell in one  moderate   Each slice counts the credits it owes and returns    ``test=storm``, trace
     cycle, and a storm right after reset lost               one per cycle while the count is not zero.           ``reset_storm``
     up to 14 credits per slice.
6    The write-port op was given as 84 bits, but  moderate   ``wr_op`` is 2 x 85 bits.                            every run (all fields checked at issue)
     the 88-bit op less its 3-bit port is 85.
7    After a reset of one domain the counter      serious    Four-phase request and acknowledge, each side        ``test=core_reset``, ``test=fabric_reset``
     snapshot handshake went out of step.                    resetting its own level, holding register loaded
                                                             only on a request seen with the acknowledge low,
                                                             core reset state synchronized to ``hclk``.
8    With a two-stage synchronizer on             serious    ``hresetn`` is deasserted synchronously to ``hclk``  ``test=fabric_reset`` (write and read-back
     ``hresetn``, a write in the first cycle                 and is the synchronous reset of ``isq_csr``          in the first cycle after release)
     after release was lost.                                 directly.
9    A stream of latency-4 ops kept the lane      serious    Superseded by finding 13. Select keeps strict age    ``test=lanes``, trace ``age_stream``
     reserved, so an older single-cycle op                   order and is never held back by the lane.
     starved.
10   After a core reset alone the core ran on     moderate   Every control for the core is a single-bit level     ``test=ctrl``
     defaults that AHB-Lite did not read back.               through a two-stage synchronizer (see finding 18).
11   The unit estimates gave 18,000 cells per     serious    The outline is drawn for 24 entries and corrected    first synthesis count and the placed
     slice, and the outline missed 52%                       from the first synthesis, never padded or cut.       utilization check (runs/)
     utilization.
12   The in-flight match at the west end and a    moderate   The live bus is matched at each column's steering    placed timing at the slow corner
     route to the east column gave 450 um.                   register input, where it passes.                     (runs/)
13   Ready ops L4, L4, L1 repeating to one        serious    A select that wants an owned lane cycle takes the    ``test=lanes``, trace
     slice: with select held for a reserved                  next free one, at most three cycles after select,    ``mixed_latency``
     lane cycle the slice issued three ops in                so select never stalls. Only the broadcast moves,
     five cycles, 4.8 per cycle over the block.              and its flags follow the op's latency.
14   Clock-gate test enables on ``test_mode``     serious    The test enable of every entry clock gate is         ``scripts/check_clock_gates.py`` on the
     keep every gate open in capture, so a                   ``scan_en``. ``test_mode`` only bypasses the reset   placed slice, in CI
     stuck enable is never seen by scan test.                synchronizers.
15   A fabric reset of one cycle during a         moderate   ``isq_csr`` raises no request for six ``hclk``       ``test=fabric_reset`` (read during a
     counter read let the late acknowledge                   cycles after ``hresetn`` is released or a read       short fabric reset, then a checked read)
     complete the next read with old data.                   ends with ERROR.
16   ``hresetn`` at the 1250 ps of an AHB-Lite    serious    ``hresetn`` takes 1250 ps into every register in     ``test=fabric_reset`` (reset asserted in
     input, through the gates that force the                 both modes. The paths from it to the three outputs   mid-cycle within a write's and a read's
     idle response onto ``ahb_readyout``,                    are false: the release moves no output, since        data phase, then accesses in the first
     ``ahb_resp`` and ``ahb_rdata``, leaves 0 ps             ``state_q`` is idle after a reset of one edge or     cycle after it), the bench's assertion
     of the 1250 ps output budget, and a 600 ps              more, and the assertion may be asynchronous.         at every release, and the ``[[fault]]``
     input delay was a budget that the                                                                            of the top's sign-off configuration
     specification does not give.
17   Single-cycle ops A to F, each reading the    serious    Grandparent tags are matched in flight against the   ``test=chain`` (one op per cycle over six
     one before and sent one per cycle, issued               lanes of cycles *u-1* to *u+2*, as parent tags are,  slices and within one slice), and the
     C two cycles after B, because A broadcast               and *T* is the cycle of the later sighting.          predictor in every run
     while C was in flight and C never saw its
     grandparent.
18   After ``CTRL`` went from 0x7 to 0x1, or a    moderate   The counters add on a run level, COUNT_EN and not    crossing bench (``make crossing-bench``),
     fabric reset returned it to 0x1, the                    COUNT_CLEAR registered on ``hclk``, that crosses     ``test=counters``
     counters could count one or two cycles,                 beside COUNT_CLEAR. The counters clear on the one
     because COUNT_EN and COUNT_CLEAR crossed                and add on the other.
     in separate synchronizers and a first
     stage can resolve a cycle late.
==== ============================================ ========== ==================================================== ==========================================

2 Notes
=======

Finding 13 replaces the plan's rule of finding 9, in which a slice selected
nothing when the oldest ready op's lane cycle was reserved. A two-entry queue
for displaced broadcasts was also considered. Moving the broadcast to the
next free lane cycle needs no queue, because the cycle three after a select is
never owned before that select. A moved single-cycle broadcast keeps
``cancel=0`` and still confirms. This is correct because a confirm only needs
the parent to have been selected before its consumer.
