Top placement with the broadcast tree
=====================================

This run repeated ``mgu_top_place_02`` on the RTL of commit ea5c0aa, in
which the broadcasts from the top to the slices (``lin_``, ``cfg_``,
``fill_`` and the slices' reset) pass a source register and a kept copy for
each pair of slices. It ran ``make top-place top-timing TOP_CPUS=6-9`` at
four threads from a fresh synthesis, with the same slice views and
floorplan. Timing is at SS with placement parasitics and ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - logic cells after synthesis
     - 75,771
     - 81,383
   * - flops
     - 25,412
     - 28,187
   * - clk_core setup WNS
     - -790.8 ps
     - -803.5 ps
   * - clk_core setup TNS
     - -386,953 ps
     - -69,356 ps
   * - failing endpoints
     - 2,601
     - 916
   * - clk_fabric setup WNS
     - +681.6 ps
     - +714.4 ps
   * - hold WNS, ideal clocks
     - +17.6 ps
     - +17.8 ps

The timer's lines::

   timing_top: clk_core setup WNS -803.5 ps, TNS -69355.6 ps, 916 failing endpoints
   timing_top: clk_core worst path u_slice_7/scan_out[2] -> scan_out[2], 17 stages

Diagnosis
---------

The worst eight endpoints are the ports ``scan_out[7:0]``, driven from the
eighth slice at the east end to pins at the west end, and held in
functional mode to the 40% output budget that every port gets. They are
test outputs whose chains end at the far end of the strip. The budget for
them in functional mode, or a lock-up stage before the pins, is the next
constraint decision, and it needs a written reason.

Of the functional paths, grouped by start and end:

.. list-table::
   :header-rows: 1

   * - Worst slack
     - Path
   * - -378.8 ps
     - ``u_query/state`` to ``u_query/end_ready``
   * - -315.9 ps
     - a response slot's count in a destination allocator to ``ret_data``,
       the 16-to-1 select of 70 bits
   * - -261.5 ps
     - ``u_lin_tree`` source register to a copy
   * - -254.4 ps
     - a ``u_lin_tree`` copy to ``u_slice_0/lin_data``
   * - -237.5 ps
     - ``u_page_owner/half_seg`` to ``u_page_owner/passed``

The broadcast tree took the total negative slack from -387 ns to -69 ns and
the failing endpoints from 2,601 to 916. The copies of ``u_lin_tree`` still
lie far from their slices (about 260 ps on either side of a copy), so the
copies need to be placed by the floorplan script beside their pair of
slices. The response allocator's select and the query and page-owner
compares are logic depth, which the RTL must split.

Not run: detail placement, the clock tree and routing. No new picture was made; the strip looks as in run 02. The size check fails
further (81,383 logic cells against the 32,000 planned).
