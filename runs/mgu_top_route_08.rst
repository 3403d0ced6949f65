Top route 08: the top routed clean, with hold repair, and its whole sign-off run
==============================================================================

Trial ``fp6`` took the netlist of trial ``fp5`` (RTL of commit 26cae91,
scan stitch of commit a60e50d) from the floorplan to GDS with the flow of
commit 81aa4c4, at 12 threads on cores 0 to 11, with ``TOP_SETUP_MOVES=400``
and ``TOP_GRT_REPAIR=0`` (setup repair after the tree capped at 400 moves,
hold repaired in full there, no repair after global routing). Then
``signoff`` ran whole on it. The flow changes of commits 340027b, a60e50d
and 4290b9d, which run ``mgu_top_route_07`` did not carry, are all in this
run.

Floorplan and placement
-----------------------

Run ``mgu_top_route_07`` left 2,067 cells without a tap within 30 um. A
probe over the placed trial ``fp5`` (each cell against the taps of its own
row and the rows that share its wells) found 139 such cells in two groups:
in the rows that the tap step cuts at the slices' 2 um halo, where they
cross the 10 um channels, and in the short rows at the strip's two ends
(the west end's input buffers). Both row pieces are shorter than 12 um, and
``pre_dp_top.tcl`` removes their taps. ``floorplan_top.py`` now extends
the seven channel blockages over those rows and adds one at each end:

.. code-block:: text

   floorplan_top: 7 channel blockages of 9.954 um and 2 end blockages, from y 146.340 to 237.060 um
   pre_dp_top: removed 6048 tap and end-cap cells from 3024 rows shorter than 12 um

The same probe found no cell without a tap on the placed ``fp6``, and
sign-off's placement check passes on the routed top (below).

Placed timing at SS (``make top-timing``, ideal clocks) is -95.7 ps in
``clk_core`` (TNS -12.18 ns, 382 endpoints), from the core reset's column
copy for slice 7 (placed in front of slice 7's reset pin, x 1536 um) to
request allocator 7's synchronous resets (x 770 um), through eight
buffers. The placement target of -44 ps is still missed.

Clock tree and repair
---------------------

The first tree step of this trial read ``test_mode`` free, as the flow
had until then, and setup repair began on ``rst_core_n`` to
``list_tready`` through the reset synchronizer's test bypass:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -550.731 |   -73483.2 |   -79745.1 |    805 | list_tready
      60* |      21 |      15 |       23 |      0 |     1 |    +0.0% | -483.317 |   -73415.8 |   -79699.0 |    805 | list_tready

That path exists only with ``test_mode`` high, where the shift mode times
it at 10 ns, and sign-off's functional mode holds ``test_mode`` at 0. The
step was stopped, and the flow now holds ``test_mode`` at 0 as sign-off
does, leaving only ``scan_en`` free for the shift paths' hold repair.
With that, the reset paths end at the bypass gates, as in sign-off
(``u_list_gate/u_sync/_6_/A1`` +55.1 ps after repair).

``repair_design`` now runs after the tree: it found 202 slew violations
and 1 capacitance violation (the clock-gate copies' test enables on the
buffered ``scan_en`` tree), resized 52 cells and added 289 buffers on
158 nets. Then, in 9.6 min for the whole hook:

.. code-block:: text

   clock_balance_top: taps' mean register arrival 879.5 to 902.7 ps
   [INFO RSZ-0094] Found 803 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 13310 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3187 hold buffers.
   worst slack max -58.6
   tns max -4281.1
   worst slack min -82.4

The worst setup endpoints are ``res_tdata`` outputs (-58.6 ps), the
result lanes' ``lane_rows_waiting`` (-57.5 ps) and the list distributor's
``head_select`` (-55.2 ps). The hold that repair could not mend is the
list input into ``u_list_dist/skid_beat`` (-82.4 ps), and scan hops
(-55 to -45 ps). The port registers' clock arrivals at SS on placement
parasitics (``flow/checks/port_clocks.tcl`` on ``4_cts.odb``): 1,719
registers from 1,016.0 to 1,160.6 ps, mean 1,096.1 ps, up to 80.1 ps from
the mean against 44.4 ps; the list distributor's lie 1,106 to 1,161 ps and
the result bank's 1,016 to 1,097 ps, which is also why the list inputs
miss hold.

Routing
-------

Global routing over the slices' routing view, by resistance (24 min,
9.5 GB), left no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             8282785       2032981           24.54%             0 /  0 /  0
   M3            10541404        932608            8.85%             0 /  0 /  0
   M4             8107133       1627378           20.07%             0 /  0 /  0
   M5             7788928        162766            2.09%             0 /  0 /  0
   M6             4980747        897632           18.02%             0 /  0 /  0
   M7             7554695        106743            1.41%             0 /  0 /  0
   Total         47255692       5760108           12.19%             0 /  0 /  0

Detailed routing (``TOP_DRT_ITERATIONS=19``) converged in eight
iterations, 1 h 37 min at 12 threads, 38.9 GB at its peak:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 48413.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 8197.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 6058.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 188.
   [INFO DRT-0195] Start 4th optimization iteration.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0195] Start 6th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 153267 um^2 36% utilization.

The wire is 3.31 mm (M2 1.13, M3 0.56, M4 0.96, M5 0.10, M6 0.50, M7 0.06
mm) with 1.55 M vias. Iteration 0 left most of its violations on M2
(eolKeepOut 10,752, Recheck 5,318, Short 4,421), against 58,828 in all in
run ``mgu_top_route_07``, whose global route overflowed by 1,541.

The final report wrote the database, DEF, netlist and SPEF, and the
flow's drop analysis read 1.33% on VDD (every top strap fed). It was then
killed by the kernel for memory (13.4 GB, while sign-off's first checks
ran beside it), so its VSS analysis and picture are missing. The GDS
(361 MB) was streamed from the DEF. Antenna repair after detailed routing
was left out (``TOP_DRT_ITERATIONS`` sets it so), and the router's own
antenna check found no violation.

.. image:: mgu_top_route_08.png

The routed top's cells coloured by unit, as in the earlier records: the
list distributor in the north channel (red), the response and request
crossbars in the spine below the middle slices (green and blue), and the
result assembly along the south edge east of the middle (orange).

Whole sign-off run
------------------

``taskset -c 0-11 signoff run signoff/mgu_top.toml -D
results=build/mgu_top/results/asap7/mgu_top/fp6 -j 12 --record`` (RTL and
configuration of commit 81aa4c4) ran whole, in 2 h 55 min, and wrote its
figures to ``runs/signoff.csv``. Its verdict:

.. code-block:: text

   SIGNOFF FAIL mgu_top (not signed off): 15 passed; failed: equiv, rtl, structure, placement, grid, routing, drc, lvs, record; open: size, ir, slack, clocks, electrical, levels

Each FAIL is only the pending row of a check that now passes
(``structure``, ``equiv``, ``rtl``, ``placement``, ``grid``, ``routing``,
``drc`` on its 875 sampled windows, ``lvs``, ``record``), and those rows
are removed. What stays open:

.. code-block:: text

   fail setup/func/SS: -0.15497 ns (at least 0), u_lin_tree/root_data[179]$_DFF_P_/QN to u_lin_tree/g_branch[3].copy_data[179]$_DFF_P_/D; 522 of 62464 endpoints miss, by 19.63 ns in all
   fail hold/func/SS: -0.077162 ns (at least 0), u_lin_tree/root_data[132]$_DFF_P_/QN to u_lin_tree/root_data[131]$_DFF_P_/SI; 133 of 62455 endpoints miss, by 3.939 ns in all
   fail hold/func/FF: -0.084101 ns (at least 0), ...; 606 of 62455 endpoints miss, by 9.89 ns in all
   fail port_skew/func/SS/clk_core: 0.10496 ns (at most 0.044445), u_result/res_tkeep[84]$_SDFFE_PN0P_/CLK at 0.7276, mean 0.8326; 544 of 1712 port registers over
   fail slew/func/TT: 121.45 ps (at most 60), u_rsp_xbar/g_alloc[7].u_alloc/g_slot[1].entries[0][27]$_DFFE_PP_/CLK; 2276 of 28632 pins over
   fail slew/func/SS: 6231 pins over; worst u_rsp_xbar/g_alloc[4].u_alloc/g_slot[2].entries[0][57]$_DFFE_PP_/SE 0.6949 ns (at most 0.32)
   fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[9], scan_out[0], ...
   fail drop/VDD: 7.6564 % (at most 2), 53.6 mV at u_slice_7 (1515.4, 190.977)
   fail drop/VSS: 7.3087 % (at most 2), 51.2 mV at u_slice_6 (1313.37, 190.593)
   fail cells: 75792 cells (at most 48000), buffers and ties aside; 32000 planned
   fail mgu_slice: build/signoff/mgu_slice/report.json says PASS, but changed since: rtl/mgu_top_fifo.sv, rtl/mgu_result.sv

Against run ``mgu_top_route_07``: setup -291.3 to -155.0 ps (1,068 to
522 endpoints), hold -290.9 to -77.2 ps (5,930 to 133 endpoints at SS),
port skew 198.6 to 105.0 ps, clock slew 471 to 121 ps, LVS shorts 725 to
none. The scan flops' SE pins in the response-crossbar slots still miss
slew, so ``repair_design`` after the tree did not reach them on the routed
wires; the drop was computed for the first time, and with sign-off's
supply points on the M9 pins it is 7.7%, against 1.33% in the flow's
analysis fed over every strap. ``levels`` reads the slice's passing run as
changed, since two top files that the slice's bench compiles changed
after it.

Flat timing and the scan test
-----------------------------

``make flat-timing`` (both levels' sign-off netlists and SPEF) and ``make
scan-test`` ran after the sign-off run:

.. code-block:: text

   flat_timing func FF: setup WNS 118.9 ps, TNS 0.0 ps, worst res_tready -> u_result/res_tkeep[84]$_SDFFE_PN0P_/D
   flat_timing func FF: hold WNS -84.1 ps, TNS -9706.2 ps, worst u_lin_tree/root_data[132]$_DFF_P_/QN -> u_lin_tree/root_data[131]$_DFF_P_/SI
   flat_timing shift SS: hold WNS -77.2 ps, TNS -813.3 ps
   flat_timing shift FF: setup WNS 4500.5 ps, hold WNS -84.1 ps, TNS -1565.9 ps
   scan trace: 28614 scan flops, 1178 clock gates, all SE pins checked against scan_en
   scan trace: 78390 flops on 10 chains

   flat_timing func SS: setup WNS -155.0 ps, TNS -19550.6 ps, worst u_lin_tree/root_data[179]$_DFF_P_/QN -> u_lin_tree/g_branch[3].copy_data[179]$_DFF_P_/D
   flat_timing func SS: hold WNS -77.2 ps, TNS -3991.2 ps
   chain 8: 28560 flops, pass
   scan: 10 passed, 0 failed

Flat timing equals sign-off's slack items at SS and FF. The scan shift
test passes all ten chains of the routed top with the routed slices.

Not done in this run: repair after global routing, antenna repair after
detailed routing (the router's check found none), the flow's VSS drop and
picture (the final report was killed for memory), and the placement fixes
of run ``mgu_top_place_07``, which came after this netlist.
