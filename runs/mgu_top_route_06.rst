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

The worst path
--------------

The tree step's own report (``4_1_cts.log``) puts the worst setup slack,
-357.7 ps, not in ``clk_core`` but in the group of ``set_max_delay`` paths:

.. code-block:: text

   list_tready (output)                  533.3  891.1 -357.7 (VIOLATED)
   res_tvalid (output)                   533.3  856.2 -322.8 (VIOLATED)
   fill_tready (output)                  488.9  712.0 -223.1 (VIOLATED)

Read in full on ``4_cts.odb`` (SS, clock wires on M5): the path starts at
the input ``rst_core_n`` at the west end, runs through nine repeaters
(about 650 ps) to ``u_list_gate``, whose reset synchronizer gates
``list_tready`` as review finding R10 asks, and ends at the pin in the
middle of the north edge. The constraint is the one the constraints give
``rst_core_n`` (one core period, for clearing synchronizers) less the
output's 40% budget: 533.3 ps. The reset's assertion reaching the gated
outputs is a path of the reset input, not of a clock edge, and its budget
needs its own reason and bench check; the constraints are not changed
here, so these three ports stay as the top's worst misses. In ``clk_core``
the worst is -280.2 ps, at the enables of ``u_result``'s clock gates from
the input ``res_tready``.

``make top-paths TOP_PATHS_DB=4_cts.odb`` (SS, placement parasitics; this
script now estimates clock wires on M5 and reads the port budgets on the
parasitics, as the tree step does) found 134 endpoints in ``clk_core``
below -44 ps, by start:

.. code-block:: text

   63  res_tready                          (worst -280.5 ps, to u_result/_6172__split3/ENA)
   32  u_list_dist/head_cost[]             (clock-gate enables and credits)
   18  u_result/g_lane[].u_buffer/count[]
    8  u_list_dist/returned[]
    6  u_rsp_xbar/g_spine[].u_first/data_out[]
    7  others

Before that change the same script read 252 endpoints (80 from
``res_tready``, worst -390.7 ps): with the platform's average layer for the
clock wires, the trunk came out slower and the input budgets counted from a
later clock arrival (1,170 ps). The figures of run ``mgu_top_route_05``'s
record were read that way. With every slice pin at its aim, the slices'
own paths no longer stand among the worst.
