Top route 10: trial fp9 routed, long hops on upper layers, router memory
========================================================================

This record covers the global and detailed route of trial ``fp9`` (the
query sequencer's fix of 53073a5, the balanced scan stitch, clock gates
split by count and span; tree of run ``mgu_top_cts_09``), a global-route
trial ``fp9u`` on the same tree that keeps long critical hops off M2, two
trials on the detailed router's memory, and checks run on older databases
while the route ran: the scan shift test on ``fp9``'s tree database, the
IR tool row tried again with sign-off 1.6d, and flat timing of the
repaired trial ``fp7`` with a new comparison at the slice pins.

Global route of fp9
-------------------

``make top-grt TOP_VARIANT=fp9`` (4 threads, setup and hold repair
uncapped, commit bfcab1b's flow) took 2 h 20 min and 10.3 GB: pin access
571 s, global route 1,360 s, ``repair_design`` 1,723 s (519 slew
violations, 688 buffers), ``repair_timing`` 4,560 s (14 minutes of it
stopped while CI ran alone). No overflow on any layer, 3,588,981 um of
wire.

.. code-block:: text

   setup:  218 endpoints, WNS -70.431 ps at the start -> +0.061 ps (58 buffers removed,
           14 inserted, 245 cells resized)
   hold:   977 endpoints, WNS -91.240 ps, TNS -2800.6 ps at the start;
           iteration 530: -33.446 / -332.800; iterations 540 to 990: -30.508 / -308.394
           (u_req_xbar/g_alloc[6].u_alloc/g_slot[5].entries[0][8]/SI), then
           iteration 1020: +8.440 / 0.000; 61 hold buffers, RSZ-0064 (margin 10 ps)

The hold part spent about 40 minutes on 450 iterations with its worst
endpoint unchanged. The flow now repairs setup in full and then hold with
at most ``TOP_GRT_HOLD_MOVES`` (500) moves (``pre_grt_top.tcl``), since the
post-route repair takes hold again on extracted parasitics.

Detailed route of fp9
---------------------

``make top-route TOP_VARIANT=fp9`` at 14 threads (cores 0 to 13, nothing
else of size beside it) took 1 h 45 min 38 s with a peak of 41.5 GB
resident (40.5 GB by the router's own count), and ended with no violation
after six iterations:

.. code-block:: text

   violations by iteration: 46,667  7,687  5,125  116  1  0
   iteration 0: 41 min 11 s, iteration 1: 39 min 58 s
   wire 3,353,044 um (M2 1,137,383; M3 558,307; M4 968,968; M5 98,705; M6 512,101; M7 77,578)
   vias 1,571,950

Route 09 (``fp7``, 12 threads) took 2 h 31 min over 17 iterations and 42.0
GB, with 3,467,379 um of wire after its first iteration. Iteration 0 took as
long at 14 threads as at 12 (41 against 42 minutes), so the threads beyond
12 did not shorten it. The final report and the GDS followed in 4 and 1
minutes (``make top-final top-gds``).

.. image:: mgu_top_route_10_routed.png

The routed top (``flow/scripts/image_top.py`` on ``fp9``'s ``6_final.def``),
cells coloured by unit as in the earlier pictures.

Sign-off's timing checks on fp9
-------------------------------

``signoff run signoff/mgu_top.toml -D results=.../fp9 --only
parasitics,slack,electrical -j 7`` (commit 418ba92, 24 minutes):

.. code-block:: text

   fail setup/func/SS: -0.11772 ns, u_lin_tree/root_data[111]/QN to
        u_lin_tree/g_branch[3].copy_data[111]/D; 306 of 63491 endpoints miss, by 9.516 ns in all
   fail hold/func/SS: -0.019051 ns, list_tdata[235] to u_list_dist/skid_beat[249]/D; 14 endpoints
   fail hold/func/TT: -0.030935 ns, u_slices_done/flag_out to u_query/end_ready; 119 endpoints
   fail hold/func/FF: -0.039386 ns, u_slices_done/flag_out to u_query/end_ready; 347 endpoints
   (shift: the same hold figures; setup +3.30 ns at SS)
   setup at TT +67.7 ps, at FF +150.6 ps
   fail slew/func/SS: 1026 pins over; worst u_lin_tree/g_branch[3].copy_data[38]/D 0.9598 ns
   slew: 174 pins over at TT, 188 at FF

Against route 09 (``fp7``: setup -87.8 ps over 144 endpoints, hold -100.9
ps at SS and -89.2 ps at FF, 374 slew pins at SS), the list inputs' hold
miss fell from -100.9 to -19.1 ps at SS (the split gates and the global
route's hold repair), while setup and slew are worse on the list tree's
east hop. Its worst path:

.. code-block:: text

   u_lin_tree/root_data[111] QN 1.0433 -> _2559_ INVx8 1.0694 -> place55908 BUFx6f 1.1038
   -> place55907 BUFx5 1.1604 -> place55906 BUFx2 (41.8 fF, slew 278 ps) 1.2545
   -> place55905 BUFx3 (26.8 fF) 1.3796 -> place55904 BUFx3 (23.6 fF) 1.5178
   -> place55903 BUFx3 (28.2 fF) 1.6522 -> g_branch[3].copy_data[111]/D 1.6978
   required 1.5800, slack -0.1177

Each small repeater drives 24 to 42 fF of routed wire at 125 to 138 ps a
stage. The global route's repair met setup (+0.061 ps) with these cells on
the platform's wire table, and the routed extraction is heavier; the
flow's own extraction (``6_final.spef``) gives the same -117.7 ps as
sign-off, so the post-route repair, which reads it, sees the miss as it
is. These repeaters are the resizer's to size up after the route.

First session of the post-route repair
--------------------------------------

``make top-repair-grt TOP_VARIANT=fp9`` (one thread, 5 minutes) read the
routed database with the flow's extraction for both corners. With the
changed nets timed on the global router's incremental routes
(``TOP_REPAIR_PARASITICS=global_routing``) ``repair_design`` stopped at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place62600/Y' and net
   'net62504' at grid (1305015, 52725): found route to 1 pins, expected 50

since the routes read back from the routed database's guides do not reach
every pin of a 50-pin net. With the changed nets timed on placement
estimates (``placement``), the session ran through:

.. code-block:: text

   at the start:  worst slack max -117.7, min -39.4 (as sign-off's)
   clock leaves:  272 nets over 55.0 ps, 180 drivers sized up
   repair_design: 918 slew violations, 739 buffers in 749 nets, 187 cells resized
   hold:          197 endpoints, 11 hold buffers, worst +0.032 ps
   setup:         489 endpoints, 300 moves (the cap), RSZ-0062
   at the end:    worst slack max -85.9, min -10.2
   1,999 cells new or resized, 2,725 nets unrouted for rerouting;
   the new long hops short of setup: 2,491 nets typed for M4 to M7

A second run of the same session with a cap of 1,000 setup moves
(``TOP_REPAIR_SETUP_MOVES=1000``, variant ``fp9r`` on the same routed
database, 18 minutes) reached -72.3 ps setup and -10.3 ps hold by the
resizer's count, with 1,904 cells new or resized and 2,611 nets unrouted,
against -85.9 ps with 300 moves. The default source is now ``placement``. Its database
(``6_repair_grt.odb``) waits for the second session's detailed route
(``make top-repair-route``, about 1 h 30 min and 37 GB on ``fp7``), which
did not fit before the session's end.

Sign-off's clock checks on fp9
------------------------------

``signoff run ... --only clocks -j 7`` on ``fp9`` (418ba92) ended after 54.5
minutes, the first clock run to end on a top with clock gates split by
place; 11 of 16 items pass:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.083302 ns (at most 0.044445),
        u_fill_dist/accept_count[7]/CLK at 0.9105, mean 0.8272; 518 of 1712 port registers over
   fail port_skew/func/TT/clk_core: 0.066274 ns; 383 over
   fail port_skew/func/FF/clk_core: 0.056158 ns; 295 over
   fail slew/func/TT: 133.16 ps (at most 60), u_req_xbar/g_alloc[1].u_alloc/g_slot[1].entries[0][5]/CLK;
        346 of 28648 pins over (the same in shift mode)

Route 08 (``fp6``) had 105.0 ps from the mean and 2,276 clock pins over at
TT; the split gates took the clock slew misses from 2,276 to 346 pins, and
the post-route repair's leaf sizing (272 leaf nets over 55 ps at SS, 180
drivers sized in its first session) has not yet been routed.

The project's checks on fp9
---------------------------

``make check-top-physical`` on ``fp9``'s ``6_final.odb`` with sign-off's SS
extraction:

.. code-block:: text

   slice_row: channels 9.95 um (limit 10.0), PASS
   strip_aspect: PASS;  slvt_share: PASS
   result_pins: FAIL worst -276.6 um (res_tvalid from u_result_gate/_0_), 1 of 866 beyond 67.4 um
   port_clocks: FAIL clk_core at SS: 1719 registers, insertion min 763.6 max 910.5 mean 838.1 ps,
                skew 146.9 ps (74.5 ps from the mean), limit 30 ps

The port registers were 44.8 ps from their mean after the tree on placement
parasitics (run ``mgu_top_cts_09``) and are 74.5 ps from it routed.
``res_tvalid``'s launch is the reset gate, as in every earlier top.

Flat timing (``make flat-timing`` on sign-off's exports of ``fp9`` and of the
slice), func at SS:

.. code-block:: text

   flat_timing func SS: setup WNS -117.7 ps, TNS -9959.4 ps (the same list-tree path)
   flat_timing func SS: hold WNS -31.6 ps, TNS -150.7 ps, list_tdata[235] -> skid_beat[249]
   hier_timing func SS: setup WNS -117.7 ps; hold WNS -18.6 ps, the same path
   flat_timing func FF: setup WNS +149.9 ps; hold WNS -43.6 ps, TNS -5502.4 ps (the same path)
   flat_timing shift SS: setup +3298.3 ps; hold -18.1 ps (u_slices_done/flag_out -> u_query/end_ready)
   flat_timing shift FF: setup +4037.5 ps; hold -39.4 ps, TNS -1777.2 ps (the same path)

The hold path lies wholly in the top, yet reads 13 ps worse flat than
with the slices' timing views (sign-off: -19.1 ps); its cause was not
found in this run. The first comparison at the slice pins took the
slack of the top's leaf pins on a pin's net, which counted other loads of
a shared driver (``u_slice_1/lin_data[37]`` of the repaired ``fp7``: 287.2
ps at its driver, 558.3 ps on its own worst path, 568.0 ps in the
hierarchical session), and a second version took the net's pins across
the hierarchy. The check now reads the slice's own pins behind the pin,
and leaves out the supply pins and ``clk_core``.

Long hops on M4 to M7 (trial fp9u)
----------------------------------

Run ``mgu_top_cts_09`` traced the list tree's setup miss on the routed
trial ``fp7`` to repeater nets of 110 um that the global router laid on M2
(46 ohm/um in the platform's table, against 12 on M6), and found that
resistance-aware layer assignment with a share of critical nets moved none
of them. The router gives clock nets their own layer range
(``MIN_CLK_ROUTING_LAYER`` = M4 up to M7) and reads a net's signal type for
it. ``upper_layers_top.tcl`` therefore types the long point-to-point nets
on paths short of setup as clock nets for the length of each global route,
and as signals again after it.

On the slice's tree (``mgu_slice_route_06``'s ``4_cts.odb``, a scratch
session), ten nets of 116 to 124 um so typed were routed on M4 to M6 with
2 um of M2 at their pins, while nets of the same length beside them kept
110 to 113 um of M2 guides.

On ``fp9``'s tree, with nets of at least 100 um span, at most three pins
and a driver slack under 150 ps on placement parasitics, 4,281 of 8,807
long nets qualified and the worst 2,387 were taken within the budget of
300,000 um of span (worst slack -81.1 ps). The global route (same router
settings as ``fp9``):

.. code-block:: text

   layer   fp9 demand   fp9u demand
   M2      2,112,006    1,990,219   (-5.8%)
   M3        959,013      916,646
   M4      1,676,770    1,512,365
   M5        164,152      165,788
   M6        805,945    1,091,882   (+35.5%)
   M7        106,183      153,042
   wire    3,588,981 um 3,591,369 um, no overflow on either
   repair_design: 519 slew violations, 688 buffers (fp9); 493, 646 (fp9u)

Two faults stopped ``fp9u`` before its repair ended, and both are fixed:

- The first try estimated placement parasitics in the routing session to
  read the slack, and ``repair_design`` then stopped with ``EST-0104``
  (inconsistent parasitics state), after the slices' routing view had been
  swapped in and out. The choice is now made in a session of its own
  (``upper_layers_select_top.tcl``, 54 to 69 s), which writes the nets'
  names to ``5_1_grt_upper_nets.txt``.
- The second try crashed (signal 11 in ``GlobalRouter::endIncremental``) in
  the first incremental route after ``repair_design``. The wrapper of
  ``global_route`` returned the caught options as caught (``-level 0``),
  which returns nowhere, so an incremental call went on into a second
  route on the slices' routing view. The wrapper now raises the level; a
  stubbed test in ``tclsh`` showed the double call before the fix. This
  fault was in the wrapper since the routing view was added, but until
  the upper layers were added its incremental branch ended in a plain
  ``return``.

A third try was stopped after pin access, because ``fp9``'s global route
ended first and its detailed route needs the machine's memory. ``fp9u``'s
timing after repair was therefore not reached, and the layer typing has
not been through a detailed route. The post-route repair uses it for the
nets that it changes (``repair_top.tcl``).

The detailed router's memory
----------------------------

Route 09 peaked at 42.0 GB at 12 threads, and the post-route repair's route
at 37.3 GB at 11 threads and 36.3 GB at 8, so the thread count moves little.
Two trials on ``fp7``'s global route (``5_1_grt.odb``) tested whether the
memory is the allocator's:

.. code-block:: text

   glibc, 12 threads (route 09):     pin access 3 min 26 s; 7.3 GB before routing;
                                     24.6 GB at 10% of iteration 0, 30.5 GB at 20%
   MALLOC_ARENA_MAX=2, 8 threads:    pin access had done 60,000 of 79,309 groups
                                     after 24 minutes (about 5 cores busy); stopped
   jemalloc (LD_PRELOAD), 8 threads: pin access 3 min 58 s; 6.0 GB before routing;
                                     19.1 GB at 10%, then 28.7 GB resident after
                                     14 minutes, when the kernel stopped it for
                                     memory (two global routes ran beside it)

Capping glibc's arenas made the router about five times slower, and
jemalloc, which returns freed pages, grew about as fast as glibc. The
memory is therefore the router's own data in its first iteration, not the
allocator's, and neither setting is kept. Its source has not been found;
the top's routes stay alone on the machine.

Scan shift on fp9's tree database
---------------------------------

``tests/scan/run.sh --slice`` (the slice's ``6_final.odb``) ``--top``
(``fp9``'s ``4_cts.odb``), 2 cores: every chain passes, and the balance check
passes.

.. code-block:: text

   chains 0 to 6: 8,708 flops each (6,224 in the slices, 2,484 of the top's own)
   chain 7: 8,692; chain 8: 8,704 (all the top's); chain 9: 54 (clk_fabric)
   balance: longest core chain 8,708 flops, mean of 9 core chains 8,706, 0.03% above
   scan sim: 52,249 cycles in 11.9 s; scan: 10 passed, 0 failed; scan: PASS
   9 min 23 s, 6.3 GB peak

This is the shift test of the balanced chains that run ``mgu_top_scan_01``
could not run; it ran on the tree's database, not a routed one. One scan
load now takes 52,249 shift cycles of the test bench for all ten chains,
against 171,361 on ``fp6``'s unbalanced chains.

IR drop with sign-off 1.6d
--------------------------

``signoff run signoff/mgu_top.toml -D results=.../fp7eco --only power,ir``
(the repaired trial ``fp7``): power passes (562.26 mW, each slice counted
with the 65.12 mW of its own run), and the drop is as before, 7.31% on VSS
and 7.66% on VDD, worst at the centre of ``u_slice_6`` and ``u_slice_7``, in
52 minutes. The tool row stands, with ``make check-top-ir`` in its place.

Flat timing of the repaired fp7, and the slice pins
---------------------------------------------------

``flow/checks/flat_timing.sh`` on sign-off's exports of the repaired
``fp7`` (``mgu_top_repair01_timing``) and the slice (``mgu_slice_eco``),
19 minutes, 5.0 GB:

.. code-block:: text

   func SS:  setup -501.1 ps, hold -39.6 ps (list_tdata[180] -> u_list_dist/skid_beat[194])
   func FF:  setup +70.2 ps,  hold -49.0 ps (the same path)
   shift SS: setup +3934.6 ps, hold +13.0 ps
   shift FF: setup +4473.2 ps, hold -7.5 ps (u_list_dist/clear_local -> ended[15])

Sign-off's own timing of the same top gave -501.1 ps setup and -36.2 ps
hold at SS and -48.7 ps hold at FF, with the slices' timing views.

The flat check now also times the top with the slices' timing views
(``--hier-views``) and compares the slack at every slice pin
(``slice_pins.tcl``, ``slice_pin_compare.py``, limit 5 ps).

ECO revision on fp9
-------------------

``make eco-top-grt TOP_VARIANT=fp9`` (the ECO's first session on ``fp9``'s
routed database, one thread). The first try stopped in setup repair:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term ENA of dont_touch instance u_result/_6310__split1

The ECO holds every cell and net outside its scope, but cells that were
do-not-touch already (the clock tree's, among them the clock gates split by
place in ``fp9``) were not counted, so their enable nets stayed open and the
repair rebuffered one. Nets into a clock gate are now held as well
(``eco/eco_cells.tcl``). The second try ran through in about 13 minutes:

.. code-block:: text

   base with the ECO constraints: list inputs setup -108.0 ps, result outputs -0.3 ps, res_tready -27.0 ps
   867 result pins moved 538.9 um east; 3,034 cells moved (2,167 repeaters reflected)
   setup repaired: list inputs -78.8 ps, result outputs -314.3 ps, res_tready -390.6 ps
   253 added, 394 resized, 2,938 moved of 122,356 standard cells: 2.93% changed (limit 15%)
   legalized: list inputs setup -202.9 ps, hold -26.2 ps; result outputs -314.3 ps;
              res_tready -390.9 ps; list_tready +186.0 ps; slice pins +5.8 ps and -18.1 ps
   647 nets unrouted for rerouting, incremental global route written (6_eco_grt.odb)

On ``fp7`` the same script had left the outputs at -271.8 ps, ``res_tready`` at
-339.5 ps and the list inputs at -199.4 ps. The list inputs lose about 124
ps in legalization, from -78.8 to -202.9 ps, as the repair's cells move to
legal places. The ECO's detailed route, sign-off and equivalence have not
run on ``fp9``.

