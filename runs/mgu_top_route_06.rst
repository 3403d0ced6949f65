Top route 06: the tree on the routed slice's views, the hang in three passes
============================================================================

This run took the detail-placed top of run ``mgu_top_route_05`` (same
netlist, floorplan and placement) through the tree again, with the slice's
views now written from its routed database of run ``mgu_slice_route_06``
(``make top-slice-views``: routed parasitics, propagated clock, one corner a
session), at 8 threads on cores 0 to 7, ``TOP_FIRST_PASS=1`` (setup repair
capped at 150 moves, no hold repair). Flow files of commit 6260dbe.
Global routing was not run again: run ``mgu_top_route_05`` showed its
overflow, which the tree does not change.

Two tries of the hang
---------------------

With a third pass added, the first try moved slices 1 and 5, which the
second pass had put at 582.3 and 576.6 ps, to nets under the taps, and left
them at 657.3 and 651.2 ps. A pin within 15 ps of its aim now keeps its
net. The second try:

.. code-block:: text

   slice_clock_hang_top: 28615 top registers, clock arrival 107.0 to 1071.9 ps, median 866.0 ps; slice pins aimed at 581.3 ps
   slice_clock_hang_top: u_slice_0/clk_core arrives at 582.1 ps (aim 581.3)
   slice_clock_hang_top: u_slice_1/clk_core arrives at 580.9 ps (aim 581.3)
   slice_clock_hang_top: u_slice_2/clk_core arrives at 578.5 ps (aim 581.3)
   slice_clock_hang_top: u_slice_3/clk_core arrives at 582.8 ps (aim 581.3)
   slice_clock_hang_top: u_slice_4/clk_core arrives at 578.4 ps (aim 581.3)
   slice_clock_hang_top: u_slice_5/clk_core arrives at 575.3 ps (aim 581.3)
   slice_clock_hang_top: u_slice_6/clk_core arrives at 573.7 ps (aim 581.3)
   slice_clock_hang_top: u_slice_7/clk_core arrives at 573.4 ps (aim 581.3)
   worst slack max -657.5          (before repair)
   worst slack max -357.7          (after 150 moves)
   tns max -21539.8
   worst slack min -249.7          (no hold repair)

The aim uses the slice's insertion delay to its port registers of run
``mgu_slice_route_04`` (284.7 ps); run ``mgu_slice_route_06`` measures
284.1 ps (mean, SS).

``make top-paths TOP_PATHS_DB=4_cts.odb`` (SS, placement parasitics) found
252 endpoints below -44 ps (282 in run ``mgu_top_route_05``), by start:

.. code-block:: text

   80  res_tready                                  (worst -390.7 ps, to u_result/res_tkeep[])
   67  u_list_dist/head_cost[]                     (worst -150.4 ps, clock-gate enables and credits)
   27  u_lin_tree/root_data[]
   21  u_list_dist/returned[]
   19  g_slice_inputs[].u_fill_tree/root_data[]
   17  u_rsp_xbar/g_spine[].u_first/data_out[]
   10  fill_tvalid
    7  u_result/g_lane[].u_buffer/count[]
    2  others

The slices' own paths no longer stand among the worst: with every slice
pin at its aim, what is left is the input ``res_tready`` (see run
``mgu_top_route_05``) and the list distributor's enable and credit logic.
