Top placement on the committed RTL
==================================

This run placed the top synthesized from commit 74a2528 (the first
placement of the top RTL of commits 43dc3d5 and 38a0a2d as committed), with
the flow of that commit and the slice views of run ``mgu_top_place_03``, at
three threads on cores 12 to 14, with ``make top-place top-timing``. Timing is
at SS with placement parasitics and ideal clocks, after the placement
step's buffering and before any timing repair. ``make top-paths``
(``flow/scripts/paths_top.tcl``, added with this record) then grouped the
endpoints below -44 ps by start and end register.

Results
-------

.. code-block:: text

   timing_top: clk_core setup WNS -458.0 ps, TNS -123693.2 ps, 1284 failing endpoints
   timing_top: clk_core worst path u_result/g_lane[7].u_buffer/count[2]$_SDFFE_PN0P_/QN -> u_result/out_keep[7]$_SDFFE_PN0P_/D, 16 stages
   timing_top: clk_core hold WNS 2.4 ps (ideal clocks)
   timing_top: clk_fabric setup WNS 665.1 ps, TNS 0.0 ps, 0 failing endpoints

132,378 instances after buffering (126,438 before). The groups, from
``paths_top.txt`` (964 endpoints below -44 ps):

.. code-block:: text

   -458.0 ps     6  u_result/g_lane[].u_buffer/count[] -> u_result/out_keep[]
   -238.1 ps     8  u_result/g_lane[].u_buffer/count[] -> u_result/skid_keep[]
   -211.1 ps   632  u_result/skid_valid -> u_result/res_tdata[]
   -152.6 ps    19  u_list_dist/head_beat[] -> u_list_dist/ended[]
   -148.5 ps   184  u_list_dist/head_beat[] -> u_list_dist/credit[]
   -141.7 ps    36  u_list_dist/head_beat[] -> u_list_dist/busy[]
   -125.6 ps    29  u_result/res_tdata[] -> res_tdata[]
   -104.1 ps     3  u_fill_dist/bus_data[] -> g_slice_inputs[].u_fill_tree/root_data[]
   -102.0 ps    15  u_rsp_xbar/g_spine[].u_first/data_out[] -> u_req_xbar/g_alloc[].u_alloc/grant[]
    -89.6 ps     1  u_core_reset/column_rst_n[] -> u_slice_7/rst_core_n

The script's second part, which prints each group's worst path in full,
stopped with a segmentation fault in OpenROAD after the summary was
written; the paths above were printed by ``report_checks`` in a separate
session (``3_9_detail.log``).

Diagnosis
---------

* Result bank, -458.0 and -211.1 ps. The lane buffers were free and the
  placer left them between the slices and the bank, so the beat decision
  (every buffer's occupancy, then pop and load) crossed the strip twice in
  one cycle. The bank's select, ``skid_valid``, reached its 1,536 row bits
  through eight RVT buffers (136 ps for the flop, 780 ps to the last mux).
* List distributor, -148.5 ps. The head's keep bits went through a
  population count, the cost, a 5-bit decode and a 32-way select before the
  credit, busy and ended updates of all 32 lists: 290 ps of the path before
  the first compare.
* Request allocator grant from the response spine, -102.0 ps: eight buffers
  of RVT over the strip before the allocator's select.
* Every long wire was buffered in RVT, the second flavour of this flow.

Fixes in the next run
---------------------

* The lane buffers and the beat logic join the result bank's region, which
  grows to 50 um (``floorplan_top.py``).
* ``mgu_result``: each lane's row and keep bits load under per-lane copies
  of the bank's two valid flags, with an assertion that holds every copy
  equal to its original.
* ``mgu_list_dist``: the cost and the one-hot destination are worked out at
  the pins and held beside the head beat.
* The fill roots are placed midway between the fill distributor and their
  slice, the reset trunk at the middle and each column copy at its slice's
  reset pin (``place_copies_top.tcl``).
* SLVT replaces RVT as the flavour that repair may choose, as in the slice.
