Top second pass: congestion, the scan_en tree and three clock trees
=====================================================================

These runs took the placed top of run ``mgu_top_place_06`` (same RTL and
floorplan) towards routing again, after the first pass (run
``mgu_top_route_01``) had stopped in global routing with a tree that clocked
the clock gates 650 ps ahead of the registers. They ran at 8 threads on
cores 5 to 12 or 4 threads on cores 11 to 14, with the slice views of run
``mgu_slice_route_04``. Runs ``mgu_top_route_02`` and ``_03`` are the tree
trials below; the route that followed is run ``mgu_top_route_04``.

Congestion of the placed strip
------------------------------

``make top-congestion TOP_CONGESTION_DB=3_place.odb`` (global routing with
ten extra iterations, 18 minutes) on the detail-placed database of the
first pass, with the slices moved onto the M5 tracks first:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             8283442       2282927           27.56%             0 /  0 /  0
   M3            10538806       1163846           11.04%             0 /  1 / 457
   M4             8105610       1601579           19.76%             0 /  0 /  0
   M5             7787256        278175            3.57%             0 /  1 / 911
   M6             4974503        639588           12.86%             3 /  0 / 102
   M7             5260994         16997            0.32%             0 /  0 /  0
   Total         44950611       5983112           13.31%             3 /  2 / 1470
   congestion_top: overflow over slices all layers 1359
   congestion_top: overflow spine all layers 9

All 1,368 congested gcells belong to nine two-pin nets, each from a driver
in the spine (y about 145 um) to a load in the north channel straight above
it (y about 237 um), such as ``beat_taken`` and ``u_lin_tree/_1336_``: the
router took each of them over a slice, one gcell of overflow in each of the
151 gcell rows of the slice, at a capacity of 0. Only 50 nets have pins
both south and north of the slice row, so the seven channels are far from
full; the slice abstract has no M7 obstruction (read from the database), yet
the router reported no capacity over the slices in the nine nets' gcells,
and this was not resolved. The rest of the strip has no overflow. Global
routing now keeps that overflow (``-allow_congestion``, ten extra
iterations) and leaves the nine nets to the detailed router.

scan_en
-------

``scan_en`` reached 29,014 scan-flop pins on one net in global routing: the
port buffers of global placement skip an input under case analysis, and
``repair_design`` leaves a net that a port drives. With the test inputs
freed for that step and a buffer at the port, ``repair_design`` still left
the 29,013 loads on the buffer. ``scan_en_tree_top.tcl`` now builds the tree
by position in the resize step:

.. code-block:: text

   scan_en_tree_top: level 0, 29013 loads in 2048 groups of at most 24, BUFx4_ASAP7_75t_L
   scan_en_tree_top: level 1, 2048 loads in 256 groups of at most 12, BUFx8_ASAP7_75t_L
   scan_en_tree_top: level 2, 256 loads in 32 groups of at most 8, BUFx12f_ASAP7_75t_L
   scan_en_tree_top: level 3, 32 loads in 4 groups of at most 8, BUFx12f_ASAP7_75t_L
   scan_en_tree_top: 2340 buffers in 4 levels, the root buffer drives 4
   [INFO RSZ-0038] Inserted 1702 buffers in 941 nets.

The flow now reads ``scan_en`` and ``test_mode`` free from the placement on
(``MGU_SCAN_FREE=1``, timed for hold alone), as the slice's flow does, so
that shift paths get hold repair; sign-off's modes still hold them by case
analysis. The largest net of the global route that followed has 99 pins
(it had 29,014).

Tree trial 1 (run mgu_top_route_02): slices off the macro tree
-------------------------------------------------------------

The slices' clock pins came off before the tree
(``slice_clock_detach_top.tcl``) and were hung after it on the ungated tree
net whose arrival was nearest the top registers' median less the slice's
insertion delay to its port registers (284.7 ps, from the port-register
check on run ``mgu_slice_route_04``).

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 398 sinks.
   [INFO CTS-0036]  inserted 202 delay buffers
   slice_clock_hang_top: 28615 top registers, clock arrival 104.0 to 1129.9 ps, median 1036.0 ps; slice pins aimed at 751.3 ps
   slice_clock_hang_top: u_slice_7/clk_core on clknet_3_7_4_clk_core_regs, sink arrival there 767.9 ps, 202.1 um away
   slice_clock_hang_top: u_slice_7/clk_core arrives at 995.3 ps (aim 751.3)
   worst slack max -500.1
   worst slack min -224.0

The pins hung 9 to 202 um from their nets arrived 13 to 227 ps late.
Repair stopped improving at -281.6 ps (clock-gate enables in
``u_result`` and ``u_list_dist``), as in the first pass, and the run was
stopped. The register tree stayed 20 to 21 levels deep (average sink wire
901 um).

Tree trial 2 (run mgu_top_route_03): clock gates split by place
---------------------------------------------------------------

``icg_split_top.tcl`` clones every clock gate over more than 32 registers,
one copy for each group of at most 32 by place:

.. code-block:: text

   icg_split_top: 398 clock gates, the largest over 305 registers; 244 split into groups of at most 32, 780 copies added
   [INFO CTS-0011]  Clock net "clk_core" for macros has 1178 sinks.
   [INFO CTS-0036]  inserted 238 delay buffers

The hang in this trial weighed the stub at 1.1 ps a micron, picked nets up
to 508 um away and left the end slices up to 285 ps late; worst setup slack
was -1,103.5 ps before repair, and the run was stopped. A stub's delay grows
with its square, so the hang now gives each slice pin a driver of its own
(BUFx12f, 3 um south of the pin), feeds it from a tree net with a pin within
60 um (widened to 120 and 240 um only while nothing comes within 30 ps of
the aim), and weighs the stub at 0.45 ps a micron plus 0.0025 ps a square
micron, fitted to these trials. Tried on the first pass's tree, it put six
of the eight pins within 20 ps of the aim and the two end slices 20 and
98 ps late.

In the split tree (run ``mgu_top_route_04``'s, read on its built tree
``4_1_cts_tree.odb`` at SS with placement parasitics), each of the 1,178
clock gates is clocked 81 ps (mean; at most 100 ps) ahead of the registers
that it gates. The first pass's tree was not measured this way; its
registers and gates were about 650 ps apart overall.
