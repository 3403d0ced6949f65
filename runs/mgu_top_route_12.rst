Top route 12: trial fp10 routed in detail and timed by sign-off
===============================================================

Trial ``fp10`` (RTL of 13196e9, flow of that commit; record
``mgu_top_route_11`` for synthesis to global route) routed in detail and
finished from its kept global-route database, alone on the machine:

.. code-block:: text

   make top-route TOP_VARIANT=fp10 TOP_CPUS=0-13 TOP_THREADS=14
   make top-final top-gds TOP_VARIANT=fp10 TOP_CPUS=0-13 TOP_THREADS=14

.. image:: mgu_top_route_12_routed.png

The routed strip (the flow's final routing picture, scaled): slices in the
north row, the crossbars and the list tree along the spine below them, the
result bank at the south edge, the register file at the west end.

Detailed route
--------------

.. code-block:: text

   violations by iteration: 48,542  7,230  4,666  103  4  0
   iteration 0: 52 min 12 s, iteration 1: 55 min 20 s, iteration 2: 18 min 49 s
   detailed_route 2 h 16 min; whole step 2 h 24 min 33 s, peak 41.4 GB (RSS), 14 threads
   total wire length 3,363,818 um; 0 antenna violations

The first two iterations took 11 and 15 minutes longer than trial ``fp9``'s
at the same thread count (record ``mgu_top_route_10``, on another machine);
the cause was not looked for. The final report and the GDS took 7 minutes.

Sign-off's timing checks
------------------------

``signoff run signoff/mgu_top.toml --only parasitics,slack,electrical -j5
-D results=build/mgu_top/results/asap7/mgu_top/fp10`` on cores 0 to 4
(38 minutes):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        29 of 36 items passed
     fail setup/func/SS: -0.12941 ns, u_config_tree/root_control[5] to u_config_tree/g_branch[3].copy_control[5]; 296 of 63568 endpoints miss, by 10.96 ns in all
     fail hold/func/SS: -0.079867 ns, u_req_xbar/g_alloc[5].u_alloc/_2127_/QN to .../g_slot[0].entries[0][1]/SI; 125 of 63624 endpoints miss, by 2.041 ns in all
     fail hold/shift/FF: -0.08587 ns, the same scan hop; 476 of 63620 endpoints miss, by 9.118 ns in all
   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 1031 pins over; worst u_rsp_xbar/g_spine[1].u_hit/place61144/A 0.4209 ns (at most 0.32)
     fail slew/func/TT: 164 pins over; fail slew/func/FF: 167 pins over (SE pins of split clock gates, 0.382 ns)

The worst setup paths are the list tree's and the configuration tree's east
hop, launched under tap 7 (clock at 955.0 ps at SS) and captured under
tap 14 (757.5 ps after the edge's own latency is taken off), through three
``BUFx3`` repeaters that drive 18 to 34 fF: the same hop as on ``fp9``
before its repairs (-117.7 ps there). The hold misses are the crossbar
allocators' scan hops, the one that the global route's hold repair left at
-30.2 ps on its own parasitics.

Sign-off's clock checks
-----------------------

``signoff run signoff/mgu_top.toml --only clocks -j9`` on cores 5 to 13
(1 h 26 min; its last 40 minutes were one single-threaded audit, moved to
core 14 once the other jobs had ended):

.. code-block:: text

   OPEN  clocks       11 of 16 items passed
     fail port_skew/func/SS/clk_core: 0.085032 ns (at most 0.044445), u_list_dist/port_taken/CLK at 0.911, mean 0.826; 552 of 1713 port registers over
     fail port_skew/func/TT/clk_core: 0.07799 ns; 499 of 1713 over
     fail port_skew/func/FF/clk_core: 0.074068 ns; 300 of 1713 over
     fail slew/func/TT: 110.38 ps (at most 60), u_req_xbar/g_alloc[5].u_alloc/g_slot[1].entries[0][15]/CLK; 179 of 28646 pins over
     fail slew/shift/TT: the same

The tree step had left the port registers within 27.0 ps of the mean on
placement parasitics (record ``mgu_top_route_11``); routed, the list
distributor's lie late by up to 85 ps.

The tree builder's lost clock pin
---------------------------------

The scan shift test (``tests/scan/run.sh`` on ``fp10``'s final database and
the slice of record ``mgu_slice_rebuild_01``) fails:

.. code-block:: text

   scan trace: FAULT chain 4: clocked from 2 roots: [('clk_core', 0), ('unconnected', 0)]
   scan: 9 passed, 1 failed

The clock-gate copy ``u_rsp_xbar/g_alloc[6].u_alloc/_5198__split18``
(``ICGx3``, made by the gate split before the tree) has its ``CLK`` pin on
no net in the final database, so its nine registers have no clock, and chain
4, which passes through them, does not shift. The database written straight
after ``clock_tree_synthesis`` (``4_1_cts_tree.odb``) already shows it, and
``3_place.odb``, before the split, has no such pin. The tree builder had
counted the pin among tap 8's 1,403 sinks (556 for its macro net and 847
for its register net). No other cell of the routed top has an input on no
net with a driven output. Sign-off's timing checks above do not name it,
but its structure and crossings checks do (``signoff run --only
crossings,structure`` on ``fp10``, 6 minutes on one core):

.. code-block:: text

   FAIL  structure    6 of 7 items passed
     fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_rsp_xbar.g_alloc[6].u_alloc._5198__split18.CLK
   FAIL  crossings    7 of 8 items passed
     fail clocked/func: 9 registers whose clock pin can switch and takes no clock of the SDC: u_rsp_xbar.g_alloc[6].u_alloc.g_slot[0].entries[1][36], ... and 4 more

The same nine registers are the only miss of the equivalence checks
(``signoff run --only equiv,rtl,...`` on ``fp10`` on cores 0 to 11):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
     fail clocks: 9 of 28655 registers' clocks and edges differ from the synthesised netlist: u_rsp_xbar.g_alloc[6].u_alloc.g_slot[0].entries[1][36], ... and 4 more
   FAIL  rtl          5 of 6 items passed
     fail clocks: 9 of 28668 registers' clocks and edges differ from the RTL: the same registers
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed

That run's routing, macros, sdc, constrained, exceptions and corners
checks had not ended after 28 minutes and were stopped, to leave the
machine to the project's CI run; drc, lvs, power, ir, gatesim and flat
timing were not run on ``fp10``.

The other crossing items pass on the final netlist, the reset entries
narrowed at 13196e9 among them, and ``signoff run --only size`` passes
(79,884 synthesized cells by its count).

``flow/scripts/clock_sink_check.tcl`` (commit 0cc5acb) now joins every
clock pin of a gate, flop, latch or slice that is on no net to the nearest
leaf net, after the tree (``cts_top.tcl``) and in the post-route repair
(``repair_top.tcl``, which routes the joined net again); run alone on
``fp10``'s final database it finds the one pin and joins it to
``clknet_leaf_49_clk_trunk_tap_9_out`` (driver 2.9 um away), and with
``CLOCK_SINK_CHECK_FAIL=1`` it stops on it. The tree builder's cause was
not traced.

Project checks
--------------

``make check-top-physical`` on ``fp10`` with sign-off's SS parasitics:

.. code-block:: text

   slice_row: widest channel 9.95 um (limit 10.0 um)            PASS
   strip_aspect: die 1616.6 x 270.0 um, aspect 5.99:1           PASS
   result_pins: worst -274.0 um (res_tvalid from u_result_gate/_0_), 1 of 866 beyond 67.4 um   FAIL
   slvt_share: SLVT 9966 of 122245 cells, 8.2% (limit 28.0%)    PASS
   port_clocks: clk_core at SS: 1720 registers, insertion 764.8 to 911.0 ps, mean 836.0 ps, skew 146.2 ps   FAIL

Post-route repair fp10r, first session; its route stopped
---------------------------------------------------------

``fp10r`` is a copy of ``fp10``'s results folder, repaired by the flow of
commit 0cc5acb (its first session ran with the sink check that that
commit adds):

.. code-block:: text

   make top-repair-grt TOP_VARIANT=fp10r TOP_CPUS=0-4 TOP_THREADS=5       (12 min)
   REPAIR_ROUTE_RETRIES=1 make top-repair-route TOP_VARIANT=fp10r TOP_CPUS=0-13 TOP_THREADS=14

The first session, on the flow's own extraction of ``fp10``:

.. code-block:: text

   worst slack max -129.4, min -85.9 (at the start)
   clock_sink_check: u_rsp_xbar/g_alloc\[6\].u_alloc/_5198__split18/CLK was on no net, joined to clknet_leaf_49_clk_trunk_tap_9_out (driver 2.9 um away)
   clock_leaf_split: 119 leaf nets over 57.0 ps at SS, 196 copies added
   17 clock nets over 100.0 ps and 1338 signal nets over 270.0 ps to route again (the signal nets on M4 to M7)
   port_align: round 1, mean 824.1 ps, worst 87.0 ps from it, 557 over 44.4 ps
   port_align: round 6, mean 823.6 ps, worst 81.1 ps from it, 24 over 44.4 ps, 26 late and 0 early of their band
   useful_skew: 129 delay buffers added
   repair_design: 615 slew violations, 466 buffers in 509 nets, 118 resized
   repair_timing -hold: 924 endpoints, 203 hold buffers; setup: 97 endpoints, 3 buffers, 90 resized
   worst slack max 0.0, min -6.4 (changed nets on placement estimates)
   2313 cells new, resized or moved; 3451 nets unrouted for rerouting

The 24 port registers left over 44.4 ps are late ones whose leaf buffers
the alignment would not hang more than 20 um from their new net (ten such
refusals in tap 4, 5 and 7).

The detailed route unrouted the crossbar allocators' scan-flop nets as
well (24,451 nets of 13,080 cells), took 51 min 29 s for its first
iteration (59,058 violations, 39.0 GB peak), and was stopped 8 minutes
into the second, since it could not end within the session; the repair
routes of ``fp9r5`` and ``fp9r6`` took 1 h 10 min whole. ``6_repair_grt.odb``
is kept for it.
