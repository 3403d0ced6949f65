Slice route 05: SRAM clocks on their own drivers, macro grids, and the second whole sign-off run
================================================================================================

This run took the slice from the netlist and placement of the clean-clone
CI run of commit c45315b (macro power grids, repair 20% under the slew
limit, slow clock leaves sized up) through the tree, routing, GDS and a
whole sign-off run, on a new machine. The tree step is that of commit
57287f8. Threads: 6 on cores 9 to 14 through global routing, 10 on cores 5
to 14 from detailed routing on.

.. image:: mgu_slice_route_05.png

The routed slice, drawn as in run ``mgu_slice_route_04`` (``make
slice-late-image SLICE_STAGE=6_final``).

The tree: five tries at the SRAM clocks
---------------------------------------

The first whole sign-off run (run ``mgu_slice_route_04``) failed clock slew
at 19 page-bank clock pins (up to 75.8 ps against 60 ps at TT). Read on the
tree step's database at SS on placement parasitics:

.. code-block:: text

   try 1  SRAM clock pins hung on the nearest ungated leaf:   one leaf for the four page SRAMs, 66 um of wire, 216 ps of slew (BUFx24)
   try 2  a driver for each SRAM, fed from the net above that leaf:   that net at 85.5 ps
   try 3  a BUFx12f for each SRAM, fed from the tree net nearest the registers' median arrival (one pass, 22 ps taken for the driver):
          median 321.2 ps; list buffers, reorder buffer and page SRAMs 2, 3 clocked 352 to 361 ps; page SRAMs 0, 1 hung 100 um away
   try 4  the same in two passes (each SRAM measured, then fed again with its driver delay corrected), reach up to 120 um:
          SRAMs at 297.8 to 327.9 ps; page SRAM 1 fed 85.6 um away, its tree net at 74.0 ps
   try 5  reach capped at 60 um:
          SRAMs at 296.8 to 325.1 ps (median 321.2); worst clock net after sizing 62.3 ps (clknet_3_1__leaf_u_reorder/_0748_, BUFx24)

Tries 1 to 3 ran on an earlier machine, whose build folder was not kept;
their figures are those written into the comments of ``cts_slice.tcl`` and
``clock_leaf_size.tcl`` at the time. ``clock_leaf_size.tcl`` now
sizes clock gates as well as buffers (synthesis gives every gate as ICGx1;
two page-bank gates drove their nets at 81 and 130 ps). After the tree's
repair (try 5): 28,511 cells, SLVT 10.0%, setup +6.2 ps, hold -1.2 ps (SS
and FF, placement parasitics).

Routing
-------

Global routing: 0 overflow, 4 min 46 s; the flow's slack after its repair
+0.2 ps. Detailed routing, 10 threads, 43 min 39 s, 15.0 GB, violations by
iteration: 9,975, 1,368, 846, 11, 4, 4, 0. No antenna violation. The
flow's final report: setup -15.8 ps (TNS -417.8 ps), from ``rst_core_n``.

Sign-off
--------

``signoff run signoff/mgu_slice.toml -j 10 --record`` (cores 5 to 14):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row mgu_slice:electrical: remove the row
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.016234 ns (at least 0), rst_core_n to u_tree/u_leaf_b/u_head_b/head_value[26]$_SDFFE_PP0N_/D; 55 of 13285 endpoints miss, by 0.4397 ns in all
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row mgu_slice:clocks: remove the row
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 1.0806 % (at most 1), 7.56 mV at sram_clock_driver_3 (161.19, 27.81)
   SIGNOFF FAIL mgu_slice (not signed off): 23 passed; failed: slack, clocks, electrical; open: ir

* Clocks now pass: worst clock slew 57.9 ps at TT (limit 60 ps) at
  ``u_reorder/lane_data[2]``; skew at the port registers 36.7 ps at SS
  against 44.4 ps. Signal slew and load pass at every corner (worst
  263 ps against 320 ps). The clocks and electrical checks fail only
  because their pending rows stand; the rows go.
* IR drop: VSS now passes (0.88%); VDD is at 1.08% against 1%, worst at
  two of the new SRAM clock drivers (``sram_clock_driver_3`` at 0.6924 V and
  ``sram_clock_driver_0`` at 0.6932 V), each at the end of a short row
  beside an SRAM (rows 98 and 99, x from 133 to 162 um), where the clock-rate
  load of a BUFx12f sits a few microns from the nearest strap on the M1
  rail; 15 instances lie below 0.6935 V, all on that rail. The drop was
  1.70% on the old grid (run ``mgu_slice_route_04``). Fix for the next run:
  BUFx4 drivers, about a third of the current.
* Setup: 55 endpoints miss, all on the fan-out of ``rst_core_n``: the input
  (budget 400 ps after the mean clock arrival) meets a hold buffer
  (HB4xp67, 81 ps) that hold repair put at the port, then a BUFx8 and a
  BUFx6f fanning out to 63 loads, and the endpoint's register is clocked
  30 ps ahead of the mean. Routed wires cost 16 ps against the global
  route's estimate. Fix for the next run: repair before routing aims 20 ps
  above met (``SETUP_SLACK_MARGIN = 20``).
