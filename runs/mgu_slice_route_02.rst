Slice route on the unrotated floorplan
======================================

This run took the slice of commit a268724 (SRAMs unrotated in facing pairs,
clock gates balanced by level, HB cells free for hold repair) from
synthesis to detailed routing with ``make slice-place slice-late``, at six
threads on cores 9 to 14. It stopped in detailed routing.

A later reading of the tree step's log showed that this OpenROAD reports
``-balance_levels`` obsolete (CTS-0132) and ignores it, so the clock gates
were not balanced by level in this run or in any later one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree and repair
     - Global routing
   * - setup WNS at SS
     - 0.0 ps (ideal clocks)
     - +3.0 ps
     - +2.0 ps
   * - hold WNS
     - -13.8 ps (ideal clocks)
     - +4.4 ps
     - +10.0 ps
   * - cells, taps aside
     - 22,780
     - 29,618
     - 30,098 in the legalizer's count
   * - utilization (cells, taps, macros)
     - 49.0%
     -
     - 54.4%
   * - routing overflow
     -
     -
     - 0 (22.1% of the resources used, 268,151 um of wire)

Against run ``mgu_slice_route_01`` (macros turned, -321.4 ps and 395,673 um
at global routing), the unrotated floorplan removed the bank's three
crossings of the SRAM rows, and global routing now closes.

The tree's skew stays large (275.8 ps setup, 254.4 ps hold at global
routing), and the SRAM clock pins hang on leaves up to 69.4 um away.

Failure
-------

Detailed routing stopped in its first iteration, 9 minutes in:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_84_clk_core_regs in worker of routeBox ( 127680 23940 ) ( 131670 27930 ).
   [ERROR DRT-0255] Maze Route cannot find path of net g_list\[0\].u_list/read_data\[0\] in worker of routeBox ( 127680 0 ) ( 131670 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net g_list\[0\].u_list/read_ptr_next\[3\] in worker of routeBox ( 127680 15960 ) ( 131670 19950 ).
   [ERROR DRT-0255] Maze Route cannot find path of net g_list\[0\].u_list/u_buffer/net3214 in worker of routeBox ( 127680 7980 ) ( 131670 11970 ).
   Error: detail_route.tcl, 54 DRT-0255

Every failing net ends on a pin of the first list buffer, whose pin edge
(x = 131.588 um) lies 80 nm inside the edge of a routing worker. The log
also warns that every pin of the four list buffers, and most of the page
bank's, has no pin on the routing grid:

.. code-block:: text

   [WARNING DRT-0418] Term g_list\[0\].u_list/u_buffer/u_macro/rdata_out[0] has no pins on routing grid

Diagnosis
---------

The macros stood on the core's south edge at y = 1.080 um. Their M4 pins are
24 nm tall with centres 0.060 um above a multiple of 0.048 um in the
macro, and the M4 tracks run at 0.012 um plus multiples of 0.048 um. At
y = 1.080 every pin centre lies exactly between two tracks, so each pin is
reached off the grid, and at the first list buffer no such access was left
where the workers meet.

Fix
---

The floorplan script lifts the macro row to the lowest row boundary that
puts the pin centres on the M4 tracks (y = 2.160 um, four rows up), and the
floorplan check allows the row to stand up to 1.1 um above the core's edge.
