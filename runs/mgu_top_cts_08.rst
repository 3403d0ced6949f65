Top tree 08: the result bank's row flag registered, then the final-beat flag copied
==================================================================================

Two trials of the top from synthesis through the tree, each with the flow
of commit 340027b (taps balanced, clock gates sized, ``res_tready`` at the
result bank's centre) and ``TOP_FIRST_PASS=1`` (setup repair capped at 150
moves, no hold repair), at 4 threads on cores 11 to 14, in results folders
of their own. Figures are at SS with placement parasitics and clock wires
estimated on M5.

``fp3`` synthesized the RTL of commit 582f0b1, in which whether any lane
holds a row is registered beside each lane from the lane buffers' next
occupancy (run ``mgu_top_cts_07`` found that OR across the bank in every
lane's push and clock-gate enable, -220.2 ps). ``fp4`` synthesized the RTL
of commit 26cae91, which also keeps a copy of the final-beat flag beside
each lane.

Trial fp3
---------

.. code-block:: text

   icg_split_top: 398 clock gates, the largest over 305 registers; 244 split into groups of at most 32, 780 copies added
   icg_split_top: 1178 clock gates sized up by their registers
   clock_balance_top: taps' mean register arrival 867.7 to 888.9 ps
   slice_clock_hang_top: 28624 top registers, clock arrival 105.5 to 984.2 ps, median 877.9 ps; slice pins aimed at 593.2 ps
   worst slack max -319.3
   tns max -9650.0
   worst slack min -150.8

``make top-paths`` on its tree found 61 clk_core endpoints below -44 ps
(255 in trial ``fp2`` of run ``mgu_top_cts_07``):

.. code-block:: text

   20 u_rsp_xbar/g_spine[].u_first/data_out[]   worst -102.5 ps (to the request allocators' credits and grants)
   16 u_list_dist/head_cost[]                   worst -127.4 ps (clock-gate enables)
   10 res_tready                                worst -112.8 ps
    8 u_result/final_pending                    worst -161.4 ps (to lane_rows_waiting[])
    7 u_core_reset/column_rst_n[]               worst -72.3 ps

The registered row flag removed the lane buffers' paths from the list. The
worst is now the one final-beat flag, which every lane's pop reads: from it
the path runs out to the lanes, through their next occupancy and back
across the bank to the flag's copies. Commit 26cae91 gives each lane a copy
of that flag too.

The worst path of all stays ``rst_core_n`` to the gated ``list_tready``
(-319.3 ps against the 533.3 ps budget), then ``res_tvalid`` (-252.0 ps)
and ``fill_tready`` (-72.0 ps).

Trial fp4
---------

.. code-block:: text

   clock_balance_top: taps' mean register arrival 871.0 to 893.1 ps
   slice_clock_hang_top: 28632 top registers, clock arrival 106.3 to 981.6 ps, median 880.0 ps; slice pins aimed at 595.3 ps
   worst slack max -316.4
   tns max -9442.4
   worst slack min -141.9

.. code-block:: text

   39 u_core_reset/column_rst_n[]               worst -85.5 ps
   22 res_tready                                worst -84.2 ps
   20 u_list_dist/head_cost[]                   worst -123.3 ps (clock-gate enables)
    5 u_result/g_lane[].u_stage/valid_out       worst -138.0 ps (to lane_rows_waiting[])

86 endpoints lie below -44 ps, against 61 in ``fp3``, but the worst in
clk_core came up from -161.4 to -138.0 ps and the total from -9.65 to
-9.44 ns. The final-beat flag's paths are gone; the lane stages' valid,
which pushes each lane buffer and so sets its next occupancy, now leads
into the row flag's copies. The core reset's column copies, placed anew by
each run, vary most between trials (7 endpoints in ``fp3``, 39 here).
Hold misses are the list and fill input registers, as before, and the
worst path of all is still ``rst_core_n`` to ``list_tready`` (-316.4 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mgu_top_route_06``
     - ``mgu_top_cts_07`` ``fp2``
     - ``fp3``
     - ``fp4``
   * - worst setup, all groups (ps)
     - -357.7
     - -331.4
     - -319.3
     - -316.4
   * - worst setup, clk_core (ps)
     - -280.2
     - -220.2
     - -161.4
     - -138.0
   * - total negative slack (ns)
     - -21.5
     - -25.7
     - -9.65
     - -9.44
   * - clk_core endpoints below -44 ps
     - 134
     - 255
     - 61
     - 86
   * - worst hold (ps, no repair)
     - -249.7
     - -148.2
     - -150.8
     - -141.9

None of these trials was routed yet; the placement estimate takes the
platform's average wire (32 ohm a micron), while the strip's long nets
route on M6 and M7 (12 to 13 ohm a micron) once global routing assigns
them by resistance.
