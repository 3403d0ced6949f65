Top route 14: the whole sign-off run of fp11, and fp11r's repair stopped in its route
=====================================================================================

The routed top ``fp11`` (RTL of 58d0e83, record ``mgu_top_route_13``) is
signed off whole as routed, with no post-route repair. Its post-route
repair ``fp11r`` ran its first session, and its detailed route was stopped
after a DRT-1231 retry, so that the whole sign-off run could end within
the session. The layout signed off is ``fp11``'s as pictured in record
``mgu_top_route_13`` (``mgu_top_route_13_routed.png``).

Post-route repair fp11r, first session
--------------------------------------

``fp11r`` is a copy of ``fp11``'s results folder, repaired by the flow of
d8f21d6 with its defaults.

``make top-repair-grt TOP_VARIANT=fp11r TOP_CPUS=0-7 TOP_THREADS=8``,
12 min 24 s (the database before and after it written at 13:21 and
13:34), on the flow's own extraction of ``fp11``:

.. code-block:: text

   worst slack max -63.6, min -101.8 (at the start)
   clock_sink_check: 0 clock pins on no net
   clock_leaf_size: round 1, worst clock sink 144.0 ps, 241 nets over 55.0 ps, 168 drivers sized up
   clock_leaf_split: 111 leaf nets over 57.0 ps at SS, 193 copies added
   repair_top: 14 clock nets over 100.0 ps to route again
   repair_top: 1295 signal nets over 270.0 ps to route again on M4 to M7
   port_align: round 1, mean 833.5 ps, worst 84.4 ps from it, 331 over 44.4 ps, 919 late and 51 early of their band
   port_align: round 7, mean 832.2 ps, worst 63.9 ps from it, 38 over 44.4 ps, 61 late and 0 early of their band
   useful_skew: 37 delay buffers added; registers not delayed, by reason (every round): {port register} 21
   repair_top: 46 repeaters on failing paths over 60.0 ps of slew sized up to BUFx6f
   repair_top: 2 hold buffers removed
   repair_design: 555 slew violations, 396 buffers in 449 nets, 125 resized
   repair_timing -hold: 777 endpoints, 78 hold buffers, ending at +0.020 ps
   repair_timing -setup: 123 endpoints, 18 buffers, 202 resized (148 by threshold voltage), RSZ-0062 at -11.3 ps (u_list_dist/head_cost[1])
   the second hold pass: 22 endpoints from -83.8 ps (u_list_dist/skid_beat[10]), 8 hold buffers, RSZ-0064 at -12.9 ps (u_list_dist/skid_cost[2])
   worst slack max -9.0, min -12.9 (changed nets on placement estimates)
   1839 cells new, resized or moved (largest move 2.5 um); 3044 nets unrouted for rerouting
   upper_layers: 2466 nets taken to M4-M7
   on global-route parasitics: worst slack max +5.8, min -221.4 (a report only)

The setup pass's threshold-voltage swaps on the list distributor's input
paths took the list-input skid registers from the first hold pass's
+0.02 ps back to -83.8 ps, and the second hold pass took them to -12.9 ps
with 8 buffers. The reading on global-route parasitics, every net on the
router's estimate, is a report only, as on the earlier repairs (run
``mgu_top_repair_05`` read -138.6 ps there); its worst path was not
looked at.

Post-route repair fp11r, detailed route stopped
-----------------------------------------------

``REPAIR_ROUTE_RETRIES=1 make top-repair-route TOP_VARIANT=fp11r
TOP_CPUS=0-13 TOP_THREADS=14``, alone on the machine from 13:50. The
crossbar allocators' scan-flop nets were unrouted first as usual (23,950
nets of 13,080 cells):

.. code-block:: text

   iteration 0: 54,869 violations, 45 min 41 s, peak 39.4 GB
   iteration 1: 3,833 violations, 34 min 58 s
   iteration 2, at 80% of it (5 min 52 s, 1,783 violations): [ERROR DRT-1231] Pin u_result/g_lane\[0\].u_stage/data_out\[87\]$_DFFE_PP_/SI does not have access point
   repair_route_top: DRT-1231 at u_result/g_lane\[0\].u_stage/data_out\[87\]$_DFFE_PP_/SI; 5 nets of its cell unrouted, retry 1 of 1

It is the first such stop outside the crossbars' allocators: a scan flop
of result lane 0's stage. The retry starts again from the first iteration
on the partly routed database (17,664 violations at 30% of it, the pace of
the first try), so it needed about 80 more minutes at that pace, and
with one retry allowed a second stop would have failed the step; the
whole sign-off run after it could not have ended within the session. The route
was stopped 14 minutes into the retry, and the sign-off run below took
the machine. ``6_repair_grt.odb`` is kept; the next try of the route
names the pin in ``REPAIR_ROUTE_UNROUTE``, so that its cell's nets are
unrouted before the first pass.

Whole sign-off run of fp11
--------------------------

``taskset -c 0-13 signoff run signoff/mgu_top.toml -D
results=build/mgu_top/results/asap7/mgu_top/fp11 -j14 --record`` (sign-off
1.6d; RTL, constraints and configuration of 58d0e83, unchanged at d8f21d6),
on the routed ``fp11`` with no post-route repair, from 15:37. The level
below was signed off again first, since the slice's bench compiles two top
files that 58d0e83 changed: ``signoff run signoff/mgu_slice_eco.toml -j 7
--record`` on the base slice database ended **SIGNOFF PASS** (29 checks)
in about 25 minutes.

Every check in the order it ended, with its time from the start (items
that pass printed only where sign-off adds a note that bears on them):

.. code-block:: text

   PASS  lock, design, size (44 s), bench 16 of 16 (52 s), structure 7 of 7, coverage 3 of 3,
         equiv 6 of 6, rtl 6 of 6, placement 4 of 4, gatesim 24 of 24 (456 s), mutants 2 of 2 (476 s)
   PASS  crossings    7 of 7 items passed, 499 s
         note: listed with a reason, and not verified: other/rst_core_n
   PASS  grid         7 of 7 items passed, 1867 s
   PASS  macros       7 of 7 items passed, 2256 s
   OPEN  electrical   7 of 13 items passed, 2742 s
         fail slew/func/SS: 955 pins over; worst u_page_owner/place58499/A 0.4511 ns (at most 0.32)
         fail slew/func/TT: 145 pins over; worst place59541/A 0.3914 ns
         fail slew/func/FF: 123 pins over; worst u_rsp_xbar/g_spine[3].u_first/data_out[6]$_DFFE_PP_/SE 0.376 ns
         (the same three in shift mode)
   PASS  parasitics   3 of 3 items passed, 2746 s
   OPEN  slack        29 of 36 items passed, 2749 s
         fail setup/func/SS: -0.063629 ns, u_lin_tree/root_data[125]$_DFF_P_/QN to u_lin_tree/g_branch[0].copy_data[125]$_DFF_P_/D; 71 of 63528 endpoints miss, by 1.305 ns in all
         fail hold/func/SS: -0.086265 ns, list_tkeep[18] to u_list_dist/skid_beat[10]$_DFFE_PP_/D; 39 of 63583 endpoints miss, by 0.4669 ns in all
         fail hold/func/TT: -0.076468 ns, the same path; 107 endpoints, 1.348 ns in all
         fail hold/func/FF: -0.070026 ns, the same path; 362 endpoints, 4.012 ns in all
         (the same three hold items in shift mode)
   PASS  corners      11 of 11 items passed, 2749 s
   PASS  lvs          7 of 7 items passed, 3324 s
   PASS  power        4 of 4 items passed, 3456 s
         note: each mgu_slice counts with the 65.12 mW of its own run
   PASS  drc          3 of 3 items passed, 4362 s
         note: the deck ran on 875 of the die's 4374 windows; --seed draws others
   PASS  constrained 19 of 19, exceptions 3 of 3 (5480 s)
   OPEN  clocks       11 of 16 items passed, 5480 s
         fail port_skew/func/SS/clk_core: 0.076995 ns (at most 0.044445), u_fill_dist/pin_user[4]$_DFF_P_/CLK at 0.9123, mean 0.8353; 376 of 1713 port registers over
         fail slew/func/TT: 91.177 ps (at most 60), u_lin_tree/g_branch[3].copy_data[14]$_DFF_P_/CLK; 66 of 28656 pins over
         fail port_skew/func/TT/clk_core: 0.060741 ns; 166 of 1713 over
         fail port_skew/func/FF/clk_core: 0.050281 ns; 15 of 1713 over
         (clock slew at TT again in shift mode)
   PASS  sdc          21 of 21 items passed, 5481 s
   OPEN  ir           0 of 2 items passed, 6938 s
         fail drop/VSS: 7.3087 % (at most 2), 51.2 mV at u_slice_6 (1313.37, 190.593)
         fail drop/VDD: 7.6564 % (at most 2), 53.6 mV at u_slice_7 (1515.4, 190.977)
   PASS  routing      6 of 6 items passed, 9340 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   frozen, antenna, rebuilt, faults, record (19 figures written to runs/signoff.csv)

   SIGNOFF OPEN mgu_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   wall clock 2:35:53; largest resident set 37.4 GB (/usr/bin/time)

Every open item is a row of ``signoff/pending``, whose reasons this record
brings up to date (slack, clocks, electrical, and the ``ir`` tool row). The
routing check ended last: its sampled tiles ran one at a time at 4
threads, from 16:24 to 18:13.

The power check's workload, which stopped the drop analysis on ``fp10``
(its nine unclocked registers in lane 6), passes on ``fp11``, so the
``ir`` tool row was tried again: sign-off still takes each slice's whole
current in at the slice's centre, and reads the same 7.66% and 7.31% as on
``fp6`` (run ``mgu_top_route_08``). The project's own check
(``make check-top-ir``, about 40 minutes a net) was not run on ``fp11``.

Against ``fp10`` as routed (run ``mgu_top_route_12``, RTL of 13196e9, also
before any post-route repair): setup -129.4 to -63.6 ps (296 to 71
endpoints), hold at SS -79.9 to -86.3 ps and at FF -85.9 to -70.0 ps, the
worst hold now at the list inputs rather than the request crossbar's scan
hops; port registers from 85.0 to 77.0 ps from the mean at SS; clock slew
at TT 110.4 to 91.2 ps; slew pins at SS 1,031 to 955.

The worst setup path
~~~~~~~~~~~~~~~~~~~~

``u_lin_tree/root_data[125]`` is clocked under tap 7 at 949.1 ps (late of
the mean), and ``g_branch[0].copy_data[125]`` under tap 1 at 763.5 ps
(early), with 41.3 ps of reconvergence credit: 185.6 ps of skew against
the hop. The data path takes 741.6 ps through a BUFx6f and then a BUFx2
and three BUFx3 repeaters, the BUFx2 driving 22.2 fF in 222.7 ps. The
post-route repair's repeater sizing (BUFx2 to BUFx4 with over 60 ps of
slew on failing paths, to BUFx6f) is aimed at this kind of hop.

The worst hold path
~~~~~~~~~~~~~~~~~~~

``list_tkeep[18]`` reaches ``u_list_dist/skid_beat[10]`` through the
input buffer and one AND4 in 67.6 ps. Its minimum input delay is 0 from
sign-off's reference register (``u_rsp_xbar/g_alloc[7]...entries[0][45]``,
clocked at 782.3 ps on the early clock), while the skid register is
clocked at 924.3 ps through tap 9, a BUFx24 leaf and a clock gate, and
needs 3.9 ps of hold and 8.0 ps of uncertainty. Without derates the skid
register is clocked at 869.0 ps, 10.5 ps after the mean of the port
registers (``make check-top-physical`` below), so most of the 142 ps
between the two clocks is the early and late derates on about 850 ps of
insertion, against a minimum input delay of 0: these inputs need delay of
their own. The global route's hold repair could not move this endpoint
(it stayed at -78.7 ps from the tenth iteration on), and the post-route
repair's first session reached -12.9 ps there on its estimates.

The project's checks on fp11
----------------------------

``make check-top-physical CHECK_CPUS=14 TOP_FINAL_DB=.../fp11/6_final.odb
TOP_CHECK_SPEF=build/signoff/mgu_top/parasitics/SS.spef`` (on core 14,
beside the sign-off run):

.. code-block:: text

   slice_row: widest channel 9.95 um (limit 10.0 um)                         PASS
   strip_aspect: die 1616.6 x 270.0 um, aspect 5.99:1 (band 5.5 to 6.5)     PASS
   result_pins: 867 pins from 539.2 to 1075.7 um, base window 538.9 to 1077.7 um
   result_pins: FAIL bits from their midpoint: mean +0.1 um, worst -275.2 um (res_tvalid from u_result_gate/_0_), 1 of 866 beyond 67.4 um
   slvt_share: SLVT 10298 of 121297 cells, 8.5% (limit 28.0%)               PASS
   port_clocks: clk_fabric at SS: 31 registers, skew 1.0 ps
   port_clocks: FAIL clk_core at SS: 1720 registers, insertion min 812.6 max 917.9 mean 858.5 ps, skew 105.3 ps (59.4 ps from the mean), limit 30 ps

``make flat-timing CHECK_CPUS=14`` on the sign-off run's netlists and
parasitics of both levels (the slice's from its base sign-off run):

.. code-block:: text

   flat_timing func SS: setup WNS -63.6 ps, TNS -1378.1 ps, worst u_lin_tree/root_data[125] -> u_lin_tree/g_branch[0].copy_data[125]
   flat_timing func SS: hold WNS -91.6 ps, TNS -504.9 ps, worst list_tkeep[18] -> u_list_dist/skid_beat[10]
   flat_timing func FF: setup WNS 182.5 ps; hold WNS -70.9 ps, TNS -4158.8 ps, the same list input
   flat_timing shift SS: hold WNS -38.6 ps, worst fill_tuser[3] -> u_fill_dist/pin_user[3]
   flat_timing shift FF: hold WNS -43.1 ps, TNS -511.5 ps, the same path
   slice pins func SS: FAIL 10353 slacks differ by more than 5.0 ps; worst u_slice_2/ret_data[45] (input) setup: flat 333.2, hierarchical 440.9 ps
   slice pins func FF: FAIL 9696 slacks differ by more than 5.0 ps; worst u_slice_2/ret_data[45] setup: flat 525.1, hierarchical 600.3 ps

Flat timing equals sign-off's setup at SS and finds the list-input hold
5.3 ps worse at SS and 0.9 ps worse at FF. Its shift-mode figures come from
the project's shift constraints, under which the list inputs' worst path
is another (``fill_tuser[3]``); sign-off's shift mode reads the same hold
as its functional mode. That difference was not traced.

The scan shift test ran on ``fp11`` in record ``mgu_top_route_13`` (ten of
ten chains) and was not repeated, since ``fp11`` is unchanged.

Not run
-------

The own drop check on ``fp11``; the repaired ``fp11r``'s detailed route,
GDS and sign-off; the ECO revision; the top's hand-off views.
