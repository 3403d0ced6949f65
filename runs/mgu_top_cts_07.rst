Top tree 07: the taps balanced, the clock gates sized, res_tready at the bank's centre
====================================================================================

Three trials of the top's clock tree, each with ``TOP_FIRST_PASS=1``
(setup repair capped at 150 moves, no hold repair), at SS with placement
parasitics and clock wires estimated on M5, on the netlist of runs
``mgu_top_route_05`` and ``_06`` and the routed slice's views. Each ran in
a results folder of its own (``TOP_VARIANT``) at 4 threads.

The starting point, run ``mgu_top_route_06``, read the input ``res_tready``
against a reference register at 862 ps (the mean arrival, behind a clock
gate under tap 7), while the result bank under tap 12 was clocked at about
650 ps and its clock gates at 646 ps. The trunk's taps arrive within 70 ps
of each other, but the tree builder builds under each tap on its own, and
the taps' sink counts run from 20 to 1,349 (5,612 registers behind them),
so their trees differ by up to four levels. The clock gates were ICGx1
over up to 32 registers: ``u_req_xbar/g_alloc[5].u_alloc/_2091_`` drove 16
registers with a slew of 174.4 ps and a delay of 86.3 ps.

Trials
------

``icg16``: clock gates split into groups of at most 16 registers
(``TOP_ICG_SPLIT=16``, 1,816 copies against 780), same placement as run
``mgu_top_route_06``. It made the res_tready paths worse (-313.6 ps at
``u_result/_6187_/ENA``) and the total slack -31.6 ns, since the enables
then drive more than twice as many gates. The split stays at 32.

``bal1``: the same placement, with two new steps. ``icg_split_top.tcl``
now sizes each gate by the registers that it drives (1,178 gates sized
up), and ``clock_balance_top.tcl`` adds, after the tree, a chain of BUFx4
between each early tap and its tree, aimed short at 18 ps a buffer and
topped up on the measured step:

.. code-block:: text

   clock_balance_top: pass 1 tap 12, 1480 registers at 763.6 ps (latest 845.0), 4 buffers added
   clock_balance_top: pass 1 tap 15, 20 registers at 624.8 ps (latest 845.0), 10 buffers added
   clock_balance_top: 28.9 ps a buffer
   clock_balance_top: taps' mean register arrival 868.3 to 889.3 ps
   slice_clock_hang_top: 28615 top registers, clock arrival 107.0 to 1015.6 ps, median 879.2 ps; slice pins aimed at 594.5 ps

``fp2``: as ``bal1``, with ``res_tready`` moved from beside the middle of
the south edge to the east end of the middle third, the centre of the
result bank (``floorplan_top.py``), so a new floorplan and placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mgu_top_route_06``
     - ``icg16``
     - ``bal1``
     - ``fp2``
   * - worst setup, all groups (ps)
     - -357.7
     - -351.4
     - -351.2
     - -331.4
   * - worst setup, clk_core (ps)
     - -280.2
     - -313.6
     - -230.3
     - -220.2
   * - total negative slack (ns)
     - -21.5
     - -31.6
     - -12.5
     - -25.7
   * - clk_core endpoints below -44 ps
     - 134
     - not counted
     - 81
     - 255
   * - of them from res_tready
     - 63
     - not counted
     - 48 (worst -230.3)
     - 6 (worst -91.4)
   * - worst hold (ps, no repair)
     - -249.7
     - -249.4
     - -150.5
     - -148.2

The worst of all three stays in the ``set_max_delay`` group from
``rst_core_n`` to the gated outputs (``list_tready`` -331.4 ps in
``fp2``), which no tree change reaches. ``make top-paths`` grouped the
clk_core endpoints below -44 ps by start:

.. code-block:: text

   bal1: 48 res_tready (-230.3), 23 u_result/g_lane[].u_buffer/count[] (-145.5),
         5 u_list_dist/returned[] (-64.2), 4 u_list_dist/head_cost[] (-44.8)
   fp2:  105 u_core_reset/column_rst_n[] (-142.8), 64 u_result/g_lane[].u_buffer/count[] (-220.2),
         43 u_result/res_tdata[] -> res_tdata[] (-108.3), 21 u_list_dist/head_cost[] (-138.1),
         6 res_tready (-91.4)

Balancing and sizing gave the largest gain on one placement: total
slack from -21.5 to -12.5 ns, hold from -249.7 to -150.5 ps, and the list
distributor's enables from -121 to -45 ps. The pin move took res_tready's
paths from 48 endpoints to 6, but the new placement moved other cells:
the core reset's column copies now lie far from the crossbar registers
that they reset, and the worst clk_core path is now the lane buffers'
occupancy (``g_lane[4].u_buffer/count``), whose OR over the eight lanes
decides every lane's push and clock-gate enable across the 540 um bank
(-220.2 ps, with 117 ps and 110 ps of wire on its two longest nets). Both
are kept: the flow now has the balance, the sizing and the pin. The lane
OR is an RTL loop across the bank and is not changed here; the reset
copies' places are not changed either. Neither trial was routed.

The remaining hold misses are the fill and list input registers
(``u_fill_dist/pin_data[]``, ``u_list_dist/skid_beat[]``), clocked up to
75 ps after the mean, and scan hops; hold repair is still left out.

.. image:: mgu_top_cts_07.png

The placed strip of trial ``fp2``, coloured by unit as in the earlier
placement records.
