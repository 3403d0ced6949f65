Slice route with the SRAM row on the track grid
===============================================

This run took the slice of commit 4efcb8c (SRAM row lifted to y = 2.160 um)
from synthesis towards detailed routing with ``make slice-place slice-late``,
at six threads on cores 9 to 14, on a machine shared with a top placement.
It reached global routing with timing met and no overflow. Detailed routing
was still in its second iteration when the session ended, so there is no
routed database, GDS or whole sign-off run from it.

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
     - +18.3 ps
     - +1.0 ps
   * - hold WNS
     - -13.8 ps (ideal clocks)
     - +5.9 ps
     - +10.0 ps
   * - cells, taps aside
     - 22,666
     - 29,653
     - 29,870 in the legalizer's count (216 hold buffers added)
   * - utilization (cells, taps, macros)
     - 48.9%
     -
     - 54.3% (4,710 um2 of cells and 3,979 um2 of macros in 15,999 um2)
   * - SLVT share
     - 11.7%
     - 9.3%
     -
   * - clock skew (setup)
     -
     - 237.9 ps
     - 254.4 ps
   * - routing overflow
     -
     -
     - 0 (21.2% of the resources, 258,899 um)

The floorplan check and the early sign-off run (``make check-floorplan`` and
``signoff run --early``) passed on its placed database.

.. image:: mgu_slice_route_03.png

The picture shows the slice after global routing, with the page bank's two
facing pairs at the west end and the buffers at the east end.

Detailed routing
----------------

The first iteration took 36 minutes and ended with 10,174 violations:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    130      0     57      0     10      0
   EOL                  0    460      0     97      0     45      0      4      0      0
   Metal Spacing        6    244      0    594      0    191      0     68      0      7
   Recheck              6   1772      0   1251      0    301      0     31      0      1
   Short                0   1064     55    262      8    118      5     32      0      7
   eolKeepOut           0   2778      0    317      0    232      0     21      0      0

Halfway through the second iteration 7,463 violations were left, when the
run was stopped to free the machine. No pin was without access, so the
track-grid fix of run ``mgu_slice_route_02`` holds. Most violations are on
M2, where the cells' pins meet the rails.

A second attempt from the same global-routing database, at ten threads with
``SLICE_DRT_ITERATIONS=1`` to reach a GDS with the violations left, ended its
first iteration after 37.5 minutes with the same 10,174 violations and then
began a second one, because the router counts its iterations from 0. It was
stopped there, so no routed database was written.

Next
----

Let detailed routing run to its end at eight threads on an otherwise idle
machine, then fill, write the final report, netlist and SPEF, stream the
GDS and run sign-off whole. If M2 stays crowded, the global router's M2
adjustment is the first setting to raise.
