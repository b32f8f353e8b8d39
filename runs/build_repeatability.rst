..
   ==========================================================================
   build_repeatability.rst
   Why the slice's tree stage did not repeat, and the mirroring stage
   ==========================================================================

=====================================================================
Run: the slice's tree stage in four process environments
=====================================================================

1 What was run
==============

Clean build E (``runs/clean_build_e.rst``) placed the slice byte for byte as
clean builds B and C had, but its ``4_1_cts.odb`` differed. Clean build F is
``make -j2 signoff`` in a fresh clone of 2f6f3a2 with an empty build folder,
run under ``env -i`` with ``PATH``, ``HOME`` (a folder of its own),
``PYTHON_EXE``, ``FLOW_HOME`` and ``PDK_ROOT``. On its ``placed.odb``, at
the stage's 8 threads and with the committed ``flow/slice/cts.tcl`` of
2f6f3a2, the tree stage was run again by hand, each run in a session and
folder of its own:

- runs a and b: the shell's full environment;
- run c: ``env -i`` with the variables of the make (those above, ``THREADS``,
  ``LIB_DIR`` and make's own);
- runs pa and pc: as a and c, with a copy of the script that writes the
  database and stops just before ``optimize_mirroring``.

The copy of the script was typed for this test and is not committed.

2 Results
=========

============= ================================ ============================
Run           Database (md5 of the .odb)       ``DPL-0022`` HPWL after
                                               mirroring (um)
============= ================================ ============================
clean build F ``8b7650aa...``                  191,194.2
a             ``d2bfcec2...``                  191,194.0
b             ``d2bfcec2...``                  191,194.0
c             ``8b7650aa...``                  191,194.2
pa, pc        ``a709bf25...`` (both, before    n/a
              mirroring)
============= ================================ ============================

The logs of a and clean build F are equal line for line up to mirroring:
the tree, its repair (1,275 hold buffers), legalization and the HPWL before
mirroring (193,427.6 um) are the same. The two databases before mirroring
are the same byte for byte. Only ``optimize_mirroring`` at the end of the
session gives a result that follows the process environment; runs in the
same environment repeat. The mechanism inside the tool was not looked for.

``optimize_mirroring`` run on pa's database directly after ``read_db``, in
sessions of their own, gave 191,194.2 um every time: with the shell's
environment, with padding variables of 10 to 20,000 characters, under
``env -i`` from two other folders, and at 4 and 8 threads. The three
databases that ``flow/slice/mirror.tcl`` wrote so (shell environment in the
project folder; ``env -i`` with 3,000 characters of padding in another
folder; ``env -i`` in the clean build's folder at 4 threads) are the same
byte for byte (``a7aca8b8...``).

3 The change
============

``flow/slice/cts.tcl`` no longer mirrors cells. A stage of its own,
``flow/slice/mirror.tcl``, reads the tree stage's database and mirrors
directly after the read (``4_2_mirror.odb``), and global routing starts
from it. The slice's placement stage mirrors early in its session, and its
result repeated on both machines and in every clean build, so it is left as
it is. The top's tree repair mirrors at the end of its session too: run once
by hand in the shell's full environment on clean build F's top
``4_1_cts.odb``, at its 8 threads, it gave clean build F's
``4_2_cts_repair.odb`` byte for byte (``b667fce6...``), so it is left as it
is. The top's global routing also mirrors in its session, after its repair.
Run twice by hand on the same tree-repair database of the derated-views
trial (``runs/clean_build_f.rst``, section 8), from scripts that differ
only in where the repair exception and the route command are written
(commit after 8204613) and from another folder, its log is the same line
for line up to ``optimize_mirroring`` (HPWL after 409,636.9 against
409,636.8 um) and differs after it: the report reads SS setup -40.1
against -39.3 ps. So the same dependence is there. The stage no longer
mirrors after its repair (``runs/top_global_route_keep.rst``): without it,
two runs on that database, one with 600 characters of padding in its
environment, gave the same database byte for byte.

Clean build F itself runs on 2f6f3a2, with mirroring in the tree stage.
