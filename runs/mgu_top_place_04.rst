Top placement with the broadcast copies placed
==============================================

This run placed the top from the netlist synthesized at 03:54 from the
working tree of that time (commit 43dc3d5 plus uncommitted edits to the
request allocator, the list distributor and the query state), with the
slice views of run ``mgu_top_place_03``. It ran the floorplan and placement
steps of ``flow/top.mk`` at four threads on cores 4 to 8, then
``flow/scripts/timing_top.tcl``. Timing is at SS with placement parasitics
and ideal clocks.

What changed in the flow
------------------------

* ``flow/scripts/place_copies_top.tcl`` (after placement without pins)
  spreads each copy register of the ``lin_``, configuration and fill trees,
  with the inverter behind it, over a box beside its slices, each root at
  the middle of the strip and each result register a sixth of the strip
  east of its base pin, and holds them fixed. 5,881 cells were fixed and
  865 result registers moved. ``release_copies_top.tcl`` frees them after
  global placement.
* The scan chain ends are gated by ``scan_en``.
* Two earlier tries failed. Small regions for the copies stopped global
  placement (GPL-0304), because the placer counts all 6,079 um2 of fixed
  cells against every region's free area and set negative densities
  (GPL-0302). Moving the copies after global placement left their output
  inverters and the placer's wire buffers behind, and the fill copies then
  reached their slices through 26 cells (-886.6 ps).

Results
-------

.. code-block:: text

   timing_top: clk_core setup WNS -334.5 ps, TNS -33888.7 ps, 601 failing endpoints
   timing_top: clk_core worst path u_result/g_lane[6].u_buffer/count[1]$_SDFFE_PN0P_/QN -> u_result/out_keep[7]$_SDFFE_PN0P_/D, 14 stages
   timing_top: clk_core hold WNS 2.2 ps (ideal clocks)
   timing_top: clk_fabric setup WNS 670.1 ps, TNS 0.0 ps, 0 failing endpoints

.. list-table::
   :header-rows: 1

   * - Paths worse than -44 ps, by start and end
     - Worst
     - Endpoints
   * - lane buffer count to the result bank (``out_keep``, ``skid_keep``, ``lanes_idle``)
     - -334.5 ps
     - 16
   * - fill bus to a slice's fill root
     - -191.2 ps
     - 1
   * - list distributor head beat to its credits, busy counts, ended flags and ready
     - -173.7 ps
     - about 270
   * - core reset column to ``u_slice_7/rst_core_n``
     - -147.6 ps
     - 1
   * - result bank to ``res_tdata`` and ``res_tkeep`` pins
     - -133.5 ps
     - 31
   * - request spine address to an allocator slot
     - -110.4 ps
     - 8
   * - response allocator select to ``ret_data``
     - -90.2 ps
     - 8
   * - ``lin_`` and configuration roots to their copies
     - -58.7 ps
     - 2

Against run ``mgu_top_place_03`` (-803.5 ps, TNS -69.4 ns), the scan pins
and the broadcast copies are no longer among the worst paths, and the query
state and page owner, now in a region at the middle of the spine, meet
-44 ps.

.. image:: mgu_top_place_04.png

Diagnosis and next fixes
------------------------

* Moving the result bank to the pin midpoints pulled it away from the lane
  buffers, whose occupancy counts select the bank's keep bits in the same
  cycle. The select needs a register stage on the lane side, or the lane
  buffers must move with the bank.
* The list distributor decodes the head beat's destination and list into
  the credit, busy and ended state of 32 lists in one cycle.
* The result registers sit 269 um from their pins, and the output budget
  (40% of the period) does not cover that wire, so the bank's placement and
  the pin budget are in conflict at the base revision.
