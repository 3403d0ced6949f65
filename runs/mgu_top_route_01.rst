Top first pass: detail placement, clock tree and global routing
===============================================================

This run took the placed top of run ``mgu_top_place_06`` on through detail
placement, the clock tree and global routing, with the slice views written
from the routed slice of run ``mgu_slice_route_04`` (one corner a session,
``make top-slice-views``), at three to seven threads on cores 8 to 14. Each
stage stopped at least once; every stop and its fix is below, and each fix
is in the flow, so the stages rebuild from the committed files. The run did
not reach detailed routing in this session.

Detail placement
----------------

.. code-block:: text

   [WARNING DPL-0003] Placed check failed (10).
   [WARNING DPL-0004] Placed in rows check failed (4480).
   [ERROR DPL-0033] detailed placement checks failed.

The ten are the scan_out gates, which ``scan_stitch_top.tcl`` creates after
global placement and never placed; the 4,480 are tap and end-cap cells in
the 6 um rows inside the channels between slices, which lie under the
channel blockages. ``pre_dp_top.tcl`` (PRE_DETAIL_PLACE_TCL) now places the
gates beside their pins and removes the tap and end-cap cells of the rows
shorter than 12 um (6,048 cells). Removing those rows as well made
``check_placement`` stop on an index out of range, so the rows stay.

Clock tree
----------

The tree step's legalizer, called by the flow without arguments, stopped
twice on DPL-0036: first on 461 cells (clock buffers and dummy loads inside
the placement regions, which they do not belong to), then, with the regions
released before the tree (``release_regions_top.tcl``), on one long-wire
clock buffer over a slice. ``dpl_reach_top.tcl`` gives every legalization of
the top the reach of its detail placement (1,000 um, 200 rows). The flags
``-balance_levels`` and ``-obstruction_aware`` are obsolete in this OpenROAD
(CTS-0132, CTS-0128) and are left out of both levels.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 406 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 5759 sinks.
   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 414 delay buffers
   worst slack max -552.8
   worst slack min -231.0
   1356.62 source latency g_slice_inputs[0].u_fill_tree/control_out$_SDFF_PN0_/CLK ^
   -719.17 target latency u_slice_0/clk_core ^
    657.02 setup skew

The 406 "macro" sinks are the eight slice clock pins and the top's 398 clock
gates. The builder balanced that tree against the register tree using the
slices' insertion delay from their views (212 to 404 ps), so the registers
are clocked up to 1,357 ps after the edge and the clock gates about 650 ps
before them. Setup at the gates' enables (launched by late registers,
captured by early gates) and hold from the slices' outputs to the top's
registers fail by about 300 ps. Unbounded repair made no progress past
-280 ps in 730 moves (20 minutes) and was stopped.

For a first pass, ``TOP_FIRST_PASS=1`` bounds setup repair to 150 moves and
skips hold repair and the global-route repair:

.. code-block:: text

   [INFO RSZ-0040] Inserted 135 buffers.
   [INFO RSZ-0051] Resized 816 instances: 92 up, 0 up match, 0 down, 724 VT
   worst slack max -326.0
   tns max -29829.7
   worst slack min -334.7
   u_list_dist/_8631_/ENA (ICGx1_ASAP7_75t_L) 1666.9 1992.8 -326.0 (VIOLATED)
   u_result/_6187_/ENA (ICGx1_ASAP7_75t_L) 1759.1 2051.9 -292.8 (VIOLATED)

The builder's own summary shows how deep both trees are on a strip of
1,617 um with its root at the middle of the south edge:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_core"         Sinks 406   Leaf buffers 102  Average sink wire length 645.38 um  Path depth 11 - 11
   [INFO CTS-0098] Clock net "clk_core_regs"    Sinks 6207  Leaf buffers 510  Average sink wire length 895.26 um  Path depth 20 - 21

A register tree 20 levels deep accounts for most of the 1,357 ps, so the
tree needs a trunk of the project's own along the spine (placed buffers,
taps beside each slice, the builder run below the taps only), as the
specification's clocking plan describes, as well as the slices kept off the
builder's macro tree.

The fix is to keep the slices off the builder's macro tree (as the slice
keeps its SRAMs off it) and hang their clock pins on the tree at the point
that is their insertion delay ahead of the registers.

Global routing
--------------

.. code-block:: text

   [WARNING DRT-0418] Term u_slice_0/bank_addr[0] has no pins on routing grid
   [ERROR DRT-0073] No access point for u_slice_0/bank_addr[0] (mgu_slice).

Every slice stood between two of the top's M5 tracks (offsets of 10 to
24 nm), and the westmost south pin of each had no access point.
``floorplan_top.py`` now starts each slice on a whole M5 pitch with a step
of whole pitches (channels 9.954 um), and ``slice_grid_top.tcl`` moves the
slices of a database placed before west by their offset and whole pitches,
never less than the slice to their west (0.024 to 0.346 um here). Pin access
then passed, and global routing began:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 29014 terminals.
   [INFO GRT-0101] Running extra iterations to remove overflow.

``scan_en`` is held by case analysis in the functional constraints, so no
repair buffered it; it needs a buffer tree of its own. The extra iterations
ran at one thread, at first about two and a half minutes each; the 21st of
30 had not ended after 36 minutes, and the run was stopped at 10:36, about
75 minutes into global routing, so no global-routing database and no
overflow figure exist. The router printed no overflow count per extra
iteration at this verbosity.

Next
----

* A clock trunk of the project's own along the spine, with the slice pins
  hung at their insertion delay ahead of the registers.
* A buffer tree for ``scan_en``.
* Global routing judged from ``make top-congestion`` on the placed database
  before the next attempt, since the overflow's place is not known.
