Top route: the split clock gates, the slices on their own drivers, routing
=========================================================================

This run took the placed top with the ``scan_en`` tree (see
``mgu_top_route_02``) through the tree, global routing and on, with
``TOP_FIRST_PASS=1`` (setup repair capped at 150 moves, no hold repair, no
repair in global routing), at 8 threads on cores 5 to 12. The slice views
are those of run ``mgu_slice_route_04``.

Clock tree
----------

.. code-block:: text

   icg_split_top: 398 clock gates, the largest over 305 registers; 244 split into groups of at most 32, 780 copies added
   slice_clock_detach_top: 8 slice clock pins detached
   [INFO CTS-0011]  Clock net "clk_core" for macros has 1178 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 5759 sinks.
   [INFO CTS-0036]  inserted 238 delay buffers
   slice_clock_hang_top: 28615 top registers, clock arrival 104.0 to 1122.3 ps, median 1035.2 ps; slice pins aimed at 750.5 ps
   slice_clock_hang_top: u_slice_0/clk_core arrives at 891.3 ps (aim 750.5)
   slice_clock_hang_top: u_slice_1/clk_core arrives at 679.2 ps (aim 750.5)
   slice_clock_hang_top: u_slice_2/clk_core arrives at 821.8 ps (aim 750.5)
   slice_clock_hang_top: u_slice_3/clk_core arrives at 745.0 ps (aim 750.5)
   slice_clock_hang_top: u_slice_4/clk_core arrives at 754.7 ps (aim 750.5)
   slice_clock_hang_top: u_slice_5/clk_core arrives at 804.2 ps (aim 750.5)
   slice_clock_hang_top: u_slice_6/clk_core arrives at 769.2 ps (aim 750.5)
   slice_clock_hang_top: u_slice_7/clk_core arrives at 1035.1 ps (aim 750.5)
   worst slack max -938.8          (before repair)
   worst slack max -386.4          (after 150 moves)
   tns max -44317.0
   worst slack min -223.0          (no hold repair)

This run's hang searched 60 um only; the wider search for the end slices
was written after it and tried on the first pass's tree (see
``mgu_top_route_02``). The register tree is 26 buffers deep from the port
to a leaf (mostly BUFx8 at about 43 ps each, one every 40 to 50 um), so the
registers are clocked at about 1,035 ps (median) and up to 1,131 ps.

``make top-paths TOP_PATHS_DB=4_cts.odb`` grouped the 487 endpoints worse
than -44 ps after this repair (SS, placement parasitics):

.. code-block:: text

   -1490.1 ps     8  u_slice_7/scan_out[] -> scan_out[]
    -457.0 ps     1  u_result/g_lane[].u_buffer/count[] -> u_result/_6188_/ENA
    -399.4 ps     1  u_slice_7/req_valid -> u_req_xbar/g_spine[].u_first/_44_/ENA
    -337.5 ps    64  u_slice_7/rsp_data[] -> u_rsp_xbar/g_spine[].u_first/data_out[]
    -302.0 ps     4  u_slice_0/lcr_word[] -> u_list_dist/returned[]

* The scan-out paths exist only because the flow leaves ``scan_en`` free;
  the functional sign-off mode holds them off and the shift mode times them
  at 10 ns. The flow's constraints now false-path their setup (hold stays),
  and the same report then had 479 endpoints, none of them scan.
* The worst clock-gate enable: the launching register is clocked at
  1,130.8 ps and the gate at 761.8 ps (early arrival), and the enable logic
  from the lane buffer's count through ``u_result`` takes 907 ps, much of it
  in long wires. Of the gate's 369 ps of early clock, about 120 ps came from
  repair: it swapped 26 buffers of the gates' tree to SLVT (the built tree
  ``4_1_cts_tree.odb`` has none; ``4_cts.odb`` has 26). ``cts_top.tcl`` now
  keeps the tree's cells from repair.
* The slices' outputs: slices 7 and 0, whose pins arrived 285 and 141 ps
  after their aim, launch late into the top's registers.

Global routing
--------------

Two tries stopped in the flow's global-route script after the router had
finished with the overflow it was allowed to keep:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.    (the incremental call after power recovery, without -allow_congestion)
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.    (after that call was given -allow_congestion)

Each try cost 33 minutes (11 in pin access, 20 in routing). ``pre_grt_top.tcl``
now wraps ``global_route`` in the flow's session: every call keeps its
overflow, and the incremental pair is left out when nothing runs between
its calls (no repair and no power recovery, as in this first pass). The
router's result before those stops, the same both times:

.. code-block:: text

   M3            10538806       1273860           12.09%             0 /  1 / 306
   M4             8105610       1690192           20.85%             1 /  0 / 12
   M5             7787256        398557            5.12%             0 /  1 / 1062
   M6             4974503        679563           13.66%             3 /  0 / 122
   M7             5260994         43490            0.83%             0 /  0 /  0
   Total         44947426       6424455           14.29%             4 /  2 / 1502
   [INFO GRT-0018] Total wirelength: 3938253 um
   [INFO GRT-0014] Routed nets: 108050

The third try, with antenna repair after global routing left out
(``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty; antennas are repaired after
detailed routing), wrote ``5_1_grt.odb`` after 36 minutes, with the same
overflow as above.

Detailed routing
----------------

Started at 16:19 with ``TOP_DRT_ITERATIONS=2`` (three iterations) at 13
threads on cores 0 to 12:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 604 violations.
       elapsed time = 00:06:27, memory = 24730.72 (MB).

       Completing 20% with 18048 violations.
       elapsed time = 00:20:41, memory = 30661.52 (MB).

       Completing 30% with 18838 violations.
       elapsed time = 00:25:54, memory = 30865.45 (MB).
       Completing 40% with 33056 violations.
       elapsed time = 00:54:07, memory = 35180.39 (MB).

At that rate the first iteration alone takes over two hours at 13 threads,
with the router's memory at 35 GB of the machine's 47 at 40% of it, and the
count of violations still rising, so the three iterations, the final report
and the GDS could not follow before the session's runs had to stop. The
router was stopped at 17:26; there is no routed database. Where the
violations lie was not read (the router writes its report only at the end of
an iteration). Each later try needs the detailed router's time and
memory planned for: the slice (20,598 cells) took 1 h 53 min and 15.5 GB at
12 threads.

.. image:: mgu_top_route_04.png

The tree's database of this run (``4_cts.odb``), coloured by unit as in the
placement records: the list distributor in the north channel (red), the
response and request crossbars in the spine below the middle slices (green
and blue), and the result assembly along the south edge east of the middle
(orange).
