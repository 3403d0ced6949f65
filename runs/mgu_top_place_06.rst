Top placement with the result loop local and the broadcast roots placed
=======================================================================

This run placed the top synthesized from commit c6fd118 (the list
distributor's held cost and destination, the result bank's per-lane flag
copies, SLVT as the second flavour, the fill roots, reset trunk and column
copies at planned places) with the floorplan of that commit plus the
corrected region pattern of the next one, and the slice views of run
``mgu_top_place_03``. It ran at three threads on cores 12 to 14:
synthesis, floorplan, ``floorplan_top.py``, global placement and buffering,
then ``make top-timing top-paths``. Timing is at SS with placement
parasitics and ideal clocks, before any timing repair.

A first try of the same netlist stopped in global placement:

.. code-block:: text

   floorplan_top: region result_bank holds 4351 cells
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The region's pattern did not match the lane buffers, whose generate
indices the database stores with escaped brackets, so only the bank and the
beat logic were held in the region while the buffers that they pop were
free. With the brackets matched, the region holds 23,823 cells and global
placement converged at the same settings.

Results
-------

.. code-block:: text

   timing_top: clk_core setup WNS -44.4 ps, TNS -265.2 ps, 13 failing endpoints
   timing_top: clk_core worst path res_tready -> u_result/res_tkeep[72]$_SDFFE_PN0P_/D, 9 stages
   timing_top: clk_core hold WNS 1.2 ps (ideal clocks)
   timing_top: clk_fabric setup WNS 758.8 ps, TNS 0.0 ps, 0 failing endpoints
   paths_top: 1 endpoints below -44.0 ps in 1 groups
      -44.4 ps     1  res_tready -> u_result/res_tkeep[]

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``mgu_top_place_05``
     - This run
   * - clk_core setup WNS at SS
     - -458.0 ps
     - -44.4 ps
   * - clk_core TNS
     - -123,693 ps
     - -265.2 ps
   * - endpoints below 0 ps
     - 1,284
     - 13
   * - instances after buffering
     - 132,378
     - 126,039
   * - logic cells after synthesis
     - 
     - 77,160 (28,615 flops), SLVT 16.6%

The worst path is the result pins' ready: it arrives at 355.6 ps (40% of the
period, the locked budget) and fans out to the keep and row bits of the
bank, which spans the two thirds' midpoints. It misses the -44 ps target by
0.4 ps before repair.

.. image:: mgu_top_place_06.png

The picture shows the placed strip: the list distributor in the north
channel (red), the response and request crossbars in the spine below the
middle slices (green and blue), and the result assembly in its region east
of the middle, along the south edge (orange), with its lane buffers beside
the bank.
