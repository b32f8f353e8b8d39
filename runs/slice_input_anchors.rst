..
   ==========================================================================
   slice_input_anchors.rst
   A buffer at every slice data input pin
   ==========================================================================

=====================================================================
Run: slice placement with input anchors
=====================================================================

1 What was run
==============

- Clean build F's slice placement (``make -j2 signoff`` in a clone of
  2f6f3a2, see ``runs/build_repeatability.rst``): the distance from each
  input pin to the nearest cell on its net, read from ``3_3_broadcast.odb``,
  ``3_4_place_repair.odb``, ``4_1_cts.odb`` and ``5_1_route_global.odb`` by
  an OpenROAD script typed for this analysis (not committed).
- The placement repair and detailed placement stages of this commit, run by
  hand in a folder of their own on that build's ``3_3_broadcast.odb`` at 8
  threads, and ``flow/slice/report_placed.tcl`` (functional SDC) on both
  placed databases.

2 What the placement shows
==========================

Clean build E's early slice view gave ``wr_valid[0]`` 11.8 fF, against at
most 3.9 fF for most data pins, and the top's timing-driven placement
stopped on the net into it (``runs/clean_build_e.rst``). The cells on the
input nets are not the cause: no data input drives more than 2.34 fF of cell
pins in any of the four databases. The wire is. After the placement
repair, nine data inputs reach their nearest cell 12.8 to 66.0 um from the
pin: ``wr_valid[0]`` drives a BUFx16f 66.0 um up the slice, ``wr_op[42]``
one at 45.0 um, and ``wr_op[126]``, ``[123]``, ``[117]``, ``[127]``,
``[125]``, ``[131]`` and ``[45]`` from 36.9 down to 12.8 um. In the
global-route database the worst seven read the same to 0.2 um. The clock pin drives the tree's root buffer 54 um away,
which is the tree's own choice and is left as it is.

3 The change and its result
===========================

``flow/slice/place_repair.tcl`` ends with ``anchor_inputs``: each data
input whose nearest load is more than ``input_anchor_distance`` (10 um,
``flow/slice/settings.tcl``) from its pin gets a ``BUFx4f_ASAP7_75t_R``
just above the pin, marked ``dont_touch`` so that later repair keeps it.

====================================== ============ ============
Item (placed, functional SDC)          Clean F      Anchors
====================================== ============ ============
Inputs anchored                        --           9
Farthest first cell of a data input    66.0 um      8.2 um
Setup WNS, TNS at SS (ps)              -5.9, -38.8  -5.9, -38.8
Hold WNS at FF (ps)                    +21.6        +21.6
Cells, cell area                       28,891,      28,900,
                                       4,079.1 um2  4,080.2 um2
====================================== ============ ============

The table's anchor column is from a first draft of the script, whose
``set_dont_touch`` named the buffer as given and missed it (the tool
appends a number to the name; STA-0349 warned). The committed script takes
the buffer as the pin's one load; its placement repair stage was run again
on the same database and anchored the same nine inputs with no warning. The
``dont_touch`` mark changes no placement, but it stops ``global_connect``:
with it, continuous integration found the anchors' 18 supply pins
unconnected at the detailed placement stage (``check_supplies``), which the
hand run of the first draft, without the mark, had passed. The script now
connects the supplies before it marks the buffers, and its placement repair
and detailed placement, run again by hand on the same database, completed
with the nine buffers placed, marked and connected.

The anchored inputs are not on the worst placed paths, so placed timing does
not move. The effect on the slice views' pin capacitance and on the top is
for the next clean build to show.
