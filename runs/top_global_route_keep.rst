..
   ==========================================================================
   top_global_route_keep.rst
   Top global routing: keeping the repaired incremental route
   ==========================================================================

=====================================================================
Trial: the top's global-route stage, route kept against route again
=====================================================================

1 What was run
==============

Since 93ca61e the top's global-route stage allowed congestion while its
repair ran, and then routed the whole design again from scratch, so that
detailed routing would only start from a route without overflow. That
second route does not follow the repair's routes. In the trial of the
derated slice views (``runs/clean_build_f.rst``, section 8: clean build F's
placed top, its tree and tree repair run again by hand on the derated SS
view), the global-route repair closed to +10.2 ps at SS on its incremental
routes, and the report after the route from scratch read -39.3 ps.

On that trial's ``4_2_cts_repair.odb``, with the same view, a copy of
``flow/top/route_global.tcl`` of 6ceb5d1 was run by hand at 6 threads with
two changes, which are the change committed with this record:

- the incremental route is closed with ``-allow_congestion`` and a
  congestion report; the router writes that report only where overflow is
  left, and only then is the design routed again from scratch (under the
  first route's rule, which stops the stage on overflow);
- ``optimize_mirroring`` after the repair's legalisation is left out
  (``runs/build_repeatability.rst``: there it followed the process
  environment).

Run a used the shell's environment; run b the same with a padding variable
of 600 characters.

2 Results
=========

========================= ===================== ==================== ========
Global-route stage        SS setup (ps)         FF hold (ps)         Database
========================= ===================== ==================== ========
route from scratch        -39.3                 +7.9                 n/a
(trial of section 8,      (repair: -11.8 to
8 threads)                +10.2)
route kept, run a         -17.8                 +4.1                 ``c07e9ca7...``
(6 threads)               (repair: -11.8 to
                          +10.2)
route kept, run b         -17.8                 +4.1                 ``c07e9ca7...``
========================= ===================== ==================== ========

The repair inserted 70 buffers on 63 slew misses, and setup repair went
from -11.829 to +10.209 ps; the logs of the two runs are the same up to
their run times, and the two databases the same byte for byte. The
incremental route left no overflow, so the route was kept. Its report lists
26 slew misses at SS on the flow SDC (four placement buffers of the spine
at up to 401.9 ps against 320 ps, and four slice inputs against their 50 ps
limit, ``u_slice_3/bc_in_tag[5]`` at 96.2 ps the worst), against 26 lines of
misses in the route from scratch; the repair round after detailed routing
mends them. The paths behind the -17.8 ps were not read.

3 Decision
==========

The change goes into ``flow/top/route_global.tcl`` and clean build G runs
with it. Detailed routing on the kept route was not tried before that
build.
