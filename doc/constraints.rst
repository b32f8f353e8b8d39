..
   ==========================================================================
   constraints.rst
   Clocks, modes and port budgets of both levels
   ==========================================================================

===============================
Durgan-ISQ Timing Constraints
===============================

Both levels are constrained in picoseconds and femtofarads, the units of the
ASAP7 Liberty views. Each level has one SDC file for each sign-off mode and one
for the implementation flow. Port budgets count from the mean clock arrival at
the registers (``at_mean_arrival`` of the sign-off package), so the same file
holds before and after the clock tree.

1 Files
=======

The constraint files are listed in the following table.

=========================== ========= ========= =========== ==========================
File                        Level     scan_en   test_mode   Use
=========================== ========= ========= =========== ==========================
``isq_slice_func.sdc``      slice     0         0           sign-off, functional
``isq_slice_shift.sdc``     slice     1         1           sign-off, scan shift
``isq_slice_flow.sdc``      slice     free      free        placement and repair
``isq_top_func.sdc``        top       0         0           sign-off, functional
``isq_top_shift.sdc``       top       1         1           sign-off, scan shift
``isq_top_flow.sdc``        top       free      free        placement and repair
=========================== ========= ========= =========== ==========================

The flow files leave ``scan_en`` and ``test_mode`` free with an input delay of
300 ps, so that repair sees the functional paths and the shift paths in one
session. The top's flow file also gives the dispatch inputs a minimum input
delay of -10 ps in place of 0, so that hold repair leaves room for flat
timing, which counts their budget from the mean arrival over the slices'
registers as well and read that mean about 13 ps earlier at FF. OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
the shift file leaves the gated registers untimed in OpenROAD, although the
sign-off timer times them.

2 Clocks and Variation
======================

The clocks are listed in the following table. ``clk`` and ``hclk`` are
asynchronous in both modes.

========= ========== ============= ============== =============== ==============
Clock     Port       Period func   Period shift   Setup uncert.   Hold uncert.
========= ========== ============= ============== =============== ==============
``clk``   ``clk``    1176 ps       10000 ps       35 ps           8 ps
``hclk``  ``hclk``   2500 ps       10000 ps       35 ps           8 ps
========= ========== ============= ============== =============== ==============

All files derate cell and net delays by 5%, early and late. Inputs are driven
by ``BUFx4_ASAP7_75t_R``, and outputs drive 6 fF, which is a receiving buffer
(about 0.6 fF) and 30 um of M4 at about 0.19 fF/um.

3 Top-Level Port Budgets
========================

The top's budgets are the specification's. They are listed in the following
table, with all ``-min`` delays at 0.

===================================== ======= ======== =========
Ports                                 Dir     Clock    Delay
===================================== ======= ======== =========
``disp_*``                            in      ``clk``  530 ps
``iss_*``                             out     ``clk``  590 ps
``cred_return``, ``wake_*``           out     ``clk``  590 ps
``ahb_*`` inputs                      in      ``hclk`` 1250 ps
``hresetn``                           in      ``hclk`` 1250 ps
``ahb_*`` outputs                     out     ``hclk`` 1250 ps
``scan_in[72:0]``                     in      ``clk``  600 ps
``scan_in[73]``                       in      ``hclk`` 600 ps
``scan_out[72:0]``, func              out     ``clk``  71 ps
``scan_out[73]``, func                out     ``hclk`` 150 ps
``scan_out[72:0]``, shift             out     ``clk``  600 ps
``scan_out[73]``, shift               out     ``hclk`` 600 ps
``rst_n``                             in      async    section 5
===================================== ======= ======== =========

The tester captures ``scan_out`` only in the shift mode, with ``scan_en``
high at the shift clock. In the functional mode a scan output carries the
last register of its chain to no receiver in this block. A chip that shares
the pin with a functional output would need a budget there, and sign-off
holds every output to a budget above zero, so the functional mode keeps the
share of the period that the tester's strobe takes in the shift mode: 600 ps
of 10 ns, 6%, which is 71 ps of ``clk`` and 150 ps of ``hclk``. With the
600 ps of the shift mode in the functional mode as well, the slice's own
clock-to-output of up to 565.8 ps left the top no time for its wires (top
sign-off 5, -46.3 ps). Held to the clock period alone (no output delay), the
scan outputs read 356.3 ps of slack at SS on top route 6, and a sign-off run
on it rejected the zero budget.

``hresetn`` is the AHB-Lite reset and takes the 1250 ps of every AHB-Lite
input, into each register that it resets in both modes. ``isq_csr`` also
forces the AHB-Lite outputs to the idle response through gates while
``hresetn`` is low, and those paths are false (section 5).

4 Slice Port Budgets
====================

4.1 Broadcast path
------------------

The broadcast bus is the critical path of the block. A tag leaves the select
register of one slice and must set a ready flop in all eight slices by the next
edge. The cycle is split at the two slice pins, so that each slice closes its
part and the top closes the route between them. The parts are listed in
the following table, from the estimate of the Durgan-ISQ Implementation Plan,
section 8.

============================================ ============= =====================
Part                                         Estimate (ps) Budget (ps)
============================================ ============= =====================
clock to output, select register to pin      70            346 (sending slice)
route along the spine, repeaters             250           304 (top)
fan-out to the comparators                   80            526 (receiving slice)
compare, reduce, lane OR, ready logic        170
setup                                        30
uncertainty and 5% variation                 70
total                                        670           1176
============================================ ============= =====================

The sending slice therefore has an output delay of 1176 - 346 = 830 ps on
``bc_out_*``, and the receiving slice an input delay of 346 + 304 = 650 ps on
``bc_in_*``. The receiving side keeps 176 ps over its estimate, because the
route inside a slice of 24 entries runs up to about 115 um from the spine
edge.

4.2 Other ports
---------------

The other slice budgets follow from where their partner sits in the top. They
are listed in the following table.

=========================== ======= ====== ============= ===============================
Ports                       Dir     Delay  Left in slice Partner in the top
=========================== ======= ====== ============= ===============================
``wr_valid``, ``wr_op``     in      400 ps 776 ps        steering register at the column
``bc_in_*``                 in      650 ps 526 ps        select register of any slice
``bc_out_*``                out     830 ps 346 ps        ready flops of all slices
``iss_valid``, ``iss_op``   out     600 ps 576 ps        issue register at the east end
``credit``, ``empty``       out     600 ps 576 ps        wakeup and counter registers
``cfg_early_en``, ``rst_n`` in      300 ps 876 ps        synchronizers under the centre
``scan_in``, ``scan_out``   in, out 600 ps 576 ps        top scan ports, functional mode
``scan_in``, ``scan_out``   in, out 800 ps 9200 ps       top scan ports, shift mode
=========================== ======= ====== ============= ===============================

The steering registers sit in the spine next to their slices, so the write
ports need only a short route. The issue registers lie at the east end, up to
about 250 um from a slice of the west column, which costs about 170 ps of wire
and repeaters at 0.5 to 0.7 ps/um. The slice's ``rst_n`` is already synchronous
to ``clk``, so it has an ordinary budget at this level.

The scan ports keep 600 ps in the functional mode, which leaves the top
more than half a period for its wires to the ports, where it has no budget
of its own in that mode. In the shift mode they carry the top's 600 ps and
the top's wires between its ports and the slice pins, which took up to
150 ps at SS (``scan_in[0]`` to ``u_slice_0``) on the routed top of the
first full pass, with 50 ps to spare.

5 Exceptions
============

The slice has no timing exception in its sign-off files besides the case
analysis of its modes. Its flow file gives ``scan_en`` and ``test_mode`` a
multicycle of four cycles for setup and three for hold, which leaves the hold
check on its usual edge. Both are constant in the sign-off modes, and without
the multicycle repair built a chain of a dozen buffers on ``scan_en`` to meet
300 ps at the functional period. The multicycle holds when no clock edge
comes within four ``clk`` periods (4.704 ns) of a change of either control,
which the shift protocol gives, since both clocks run at 100 MHz whenever
``scan_en`` switches. The shift simulation (``scripts/shift_sim``) switches
``scan_en`` from a capture edge to shifting and asserts that condition at
every clock edge; with ``--control-lead 2`` (2 ns from the change to the next
edge) it fails, which ``make checks-bad-inputs`` shows.

The top's flow file gives both controls the same multicycle, and bounds their
paths to ``hclk`` registers, which the crossing bound of one ``clk`` period
would otherwise take, by ``set_max_delay 4704 -ignore_clock_latency``. Timed
against one period, ``scan_en`` reached the scan enables of the whole spine
through about 700 ps of buffers and wire, and on the global route of clean
build J it set the worst slack at SS (-178.3 ps, 1,746 endpoints, and
``test_mode`` 329 more), ahead of every functional path (-35.5 ps), so the
route's repair spent itself on paths that no sign-off mode has. The shift
simulation of the top runs both clocks and asserts the same condition at the
edges of each.

The top's exceptions are listed in the following table. The ``rst_n`` and
clock-crossing exceptions keep a bound on the setup side. The last three
remove paths.

============================================ =================== =========================================
Exception                                    Paths               Reason
============================================ =================== =========================================
``set_max_delay 1176 -ignore_clock_latency`` from ``rst_n``      asynchronous, into the reset synchronizer
``set_false_path -hold``                     from ``rst_n``      no hold relation to ``clk``
``set_max_delay 1176 -ignore_clock_latency`` ``clk`` to ``hclk`` acknowledge, reset state and held counter
``set_false_path -hold``                     ``clk`` to ``hclk`` asynchronous clocks
``set_max_delay 1176 -ignore_clock_latency`` ``hclk`` to ``clk`` CTRL levels, run level and request
``set_false_path -hold``                     ``hclk`` to ``clk`` asynchronous clocks
``set_false_path -to`` (func only)           slices' ``scan_in`` scan inputs unused while ``scan_en`` is 0
``set_false_path -rise_from``                ``hresetn`` to      the release moves no output
                                             AHB-Lite outputs
``set_false_path -fall_from``                ``hresetn`` to      asynchronous assertion, no edge to time
                                             AHB-Lite outputs
============================================ =================== =========================================

The counter holding register crosses to ``hclk`` without a synchronizer. It is
loaded before the acknowledge rises and read only after the synchronized
acknowledge is seen, two ``hclk`` edges later, so a bound of one ``clk`` period
leaves it settled. ``rst_n`` also has an input delay of 0 ps, which anchors its
paths for the bound and keeps ``check_setup`` clean.

The AHB-Lite interface forces ``ahb_readyout`` high and ``ahb_resp`` and
``ahb_rdata`` low from ``hresetn`` itself, so that the idle response shows in
every cycle of a fabric reset, the first one included. With 1250 ps of input
delay and 1250 ps of output delay in a 2500 ps period, a path from
``hresetn`` through those gates has no time left, and a timed arrival at
1250 ps would leave 0 ps for it. The paths are false for both edges:

- The release is synchronous to ``hclk``. After a reset that saw at least one
  ``hclk`` edge, ``state_q`` is ``IDLE``, so the registered response behind
  the gates is the idle one, and the rising ``hresetn`` moves no output. The
  bench asserts this at every release, from the rising ``hresetn`` to the
  next ``hclk`` edge, and a fault that resets ``state_q`` to the second ERROR
  cycle fails that assertion (the ``[[fault]]`` of the top's sign-off
  configuration).
- AHB-Lite lets the reset be asserted asynchronously, so a falling
  ``hresetn`` has no clock edge to be timed from. The outputs settle to the
  idle response within the gates' delay, and the fabric, in reset with the
  block, takes no response until the release.

The paths from ``hresetn`` into the registers keep their 1250 ps budget and
are timed in both modes.

The slice's timing views time ``scan_in`` against ``clk`` whatever ``scan_en``
is, since the ASAP7 scan flops' scan-input arcs do not depend on SE. Each
slice ``scan_in`` bit reaches only the scan input of the first flop of its
chain. The functional SDC therefore declares the 64 slice ``scan_in`` pins
false in that mode; the shift mode times them at 100 MHz. The proof is the
slice's equivalence check in sign-off, which holds ``scan_en`` at 0 and proves
every register's next state equal to that of the synthesized netlist, in which
``scan_in`` drives nothing. Flat timing gives the same exception through the
pins and fails if any path still runs through them in the functional mode, or
if none does in the shift mode. Before the exception, the top routed on the
slice's placed views missed by 430 ps on these paths (``scan_in[39]`` to
``u_slice_4/scan_in[7]``), and this pass at global route by 125 ps after
repair.

6 Inserted Scan
===============

Scan flops and chains are added after synthesis, so the netlist of the
synthesis stage has plain ``DFFHQN`` flops and ``scan_out`` tied low. The
equivalence check compares the layout in functional mode with the entry below.

.. code-block:: toml

   [[inserted]]
   hold   = { scan_en = 0 }
   ports  = ["scan_in*", "scan_out*"]
   stage  = "layout"
   reason = "scan flops and chains are added after synthesis"

Each ``SDFH`` flop inverts from SI to QN, so a chain of odd length inverts the
shifted data. The flow writes each chain's order and parity to
``build/isq_slice/scan_chains.txt`` for the shift simulation.
