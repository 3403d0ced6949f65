Top post-route repair 06: clock arrival by tap, fp9r7 and fp9r8
===============================================================

Clock arrival by trunk tap
--------------------------

Sign-off's clock checks on ``fp9r6`` (run ``mgu_top_repair_05``) put the
list distributor's port registers 174.1 ps late of the mean. To see where
the lateness starts, ``flow/scripts/clock_taps_top.py`` (new) assigns each
of the clock's register pins to the trunk tap above it, from the exported
DEF of a sign-off folder, and summarizes the arrivals that sign-off lists
(``sink`` rows of ``timing/func/SS/sta.tsv``). ``fp9r2``
(``build/signoff/mgu_top_fp9r2_timing2``, constraints of 1946333), at SS:

.. code-block:: text

   28586 clk_core register pins at SS, mean 829.5 ps, 0 under no tap
     tap registers    mean  lowest highest   x span (um)
      t0        88   788.7   782.3   891.1   11 to 100
      t1       489   799.2   729.5   879.7   102 to 210
      t2       394   806.8   735.9   887.7   201 to 302
      t3       316   815.4   772.4   890.9   301 to 410
      t4       744   834.3   810.0   885.5   402 to 508
      t5      2016   861.0   800.7   929.6   496 to 678
      t6      5191   865.2   825.4   909.3   601 to 717
      t7      3554   868.7   831.8   913.3   688 to 820
      t8      4538   818.6   772.1   891.1   778 to 940
      t9      5099   827.4   783.3   901.5   898 to 1018
     t10      2027   799.4   771.7   892.1   1003 to 1116
     t11      1369   803.1   761.7   889.0   1104 to 1206
     t12      1561   757.2   717.0   892.6   1213 to 1318
     t13       906   757.3   733.1   886.5   1313 to 1420
     t14       274   747.4   697.8   825.1   1415 to 1514
     t15        20   768.4   767.6   769.2   1516 to 1545

On ``fp9r6`` the same table has tap 7 at 905.6 ps (highest 1,067.8 ps:
the list distributor's gates hung on branch nets) and the others within
4 ps of ``fp9r2``'s. The tap means span 121 ps (747.4 to 868.7 ps) on
``fp9r2``. An OpenSTA session on ``fp9r6``'s sign-off parasitics (SS,
arrival at each trunk buffer's output) shows where: the trunk's second
level is out of balance after routing, the taps of its west-centre branch
(taps 4 to 7, under ``clk_trunk_l2_1``) reaching their tap buffers at 613
to 622 ps and those of the east branch (taps 12 to 15) at 500 to 517 ps,
and the taps' delay chains (two to six BUFx4 of about 25.5 ps each at SS,
set when the tree was built) no longer make up the difference. The slices'
clock pins, hung on the trunk's third level or on a tap, follow the same
pattern (505.3 ps for slice 6 to 651.4 ps for slice 3).

Would moving whole taps help? The script's what-if moves each named
tap's registers by whole chain buffers and each endpoint's worst path by
the difference of its capture and launch moves (ports with the mean, from
which their budgets count; no derate or wire change). On ``fp9r2``:

.. code-block:: text

   balance to the mean (t0 +2, t1..t3 +1, t5 -1, t6 -1, t7 -2, t10 +1, t11 +1, t12..t14 +3, t15 +2):
   SS setup: worst -34.1 ps now, -81.0 ps shifted (launch t12, capture port)
   SS hold:  worst  -4.1 ps now, -29.4 ps shifted (launch port, capture t11)
   FF hold:  worst -33.5 ps now, -20.7 ps shifted (launch port, capture t11)
   t7 -1, t13 +1 (the list tree's east hop):
   SS setup: worst -34.1 ps now, -42.7 ps shifted (launch t8, capture t7)

The skew between taps is in use in both directions: the paths from tap 8
into tap 7 (about -17 ps) lose what the east hop from tap 7 to tap 13
gains, and the result outputs launched under tap 12 lose setup as their
registers move towards the mean. The script's search (``--search``: one
buffer at a time on any tap, while the worst of the three readings
rises) stops at:

.. code-block:: text

   search: best moves t0=+4 t1=+1 t2=+1 t3=+1 t5=+1 t6=+1 t10=+1 t11=+1 t12=+1 t13=+1 t14=+4 t15=+4, worst reading -24.1 ps
   SS setup: worst -34.1 ps now, -24.1 ps shifted (launch t10, capture other)
   SS hold:  worst  -4.1 ps now, -14.2 ps shifted (launch port, capture t11)
   FF hold:  worst -33.5 ps now, -24.1 ps shifted (launch port, capture t7)

That is 10 ps on a reading that leaves out the derate of the added chain
buffers (about 2.5 ps a buffer on a path between taps) and the port
registers' window, for 21 added buffers that delay most of the die. The
chains were not moved in this run. The misses between far taps come from
the clock's insertion delay (about 830 ps at SS) under 5% derates, early
and late, on the part of the clock path that the two ends do not share;
only a faster trunk shortens that, and it needs the tree built again.

fp9r7: repair of fp9r2 with hang-ups limited
--------------------------------------------

Trial ``fp9r7`` is a post-route repair of the routed ``fp9r2``, the same
line as ``fp9r5`` (run ``mgu_top_repair_05``), with the flow of 620f707:
the port alignment no longer hangs a clock cell more than 20 um from every
pin of its new net (``TOP_PORT_ALIGN_HANG_UM``), and the useful-skew step
says why it leaves a failing gate or register alone.

``make top-repair-grt TOP_VARIANT=fp9r7 TOP_CPUS=1-4 TOP_THREADS=4``,
7 min, 9.2 GB peak:

.. code-block:: text

   before repair (fp9r2's parasitics): worst slack max -34.1, min -32.8
   clock_leaf_split: 109 leaf nets over 57.0 ps at SS, 196 copies added
   repair_top: 22 clock nets over 100.0 ps to route again
   port_align: round 1, mean 827.7 ps, worst 81.6 ps from it, 1288 over 44.4 ps, 1645 late and 3 early of their band
   port_align: mean 824.9 ps; 25 port registers more than 35 ps from it (u_fill_dist/pin_user +57.1 ps)
   port_align: 236 delay buffers removed, 17 clock cells hung one level up (101 hang-ups refused as over 20.0 um from their new net), 9 copied, 4 delay buffers added, 268 clock nets to reroute
   gate_shift: 28 delay buffers moved above their gates
   useful_skew: gate u_result/_6299__split6 (enable slack -23.9 ps) not delayed: input hold slack 16.8 ps at u_result/skid_rows[762]$_DFFE_PP_/SI
   useful_skew: 20 delay buffers added; registers not delayed, by reason (every round): {port register} 306
   repair_top: 59 repeaters on failing paths over 60.0 ps of slew sized up to BUFx6f
   repair_top: 167 hold buffers removed
   setup repair: worst -33.4 ps (tns -375.0 ps); hold 0.0
   repair_top: 895 cells new or resized, 1346 nets unrouted for rerouting
   on global-route parasitics: worst slack max +48.5, min -100.8 (a report only)

Every result-lane gate was refused by the useful-skew step on the hold
slack of its registers' scan inputs alone (14.7 to 16.8 ps against the
30 ps that a 25 ps delay needs). Those inputs are timed at the shift
clock's 10 ns for setup, so the step now leaves their hold to the hold
repair that follows (74e1a0e).

Detailed route: ``make top-repair-route TOP_VARIANT=fp9r7 TOP_CPUS=0-13
TOP_THREADS=14``, alone, 0 violations after its iterations, no DRT-1231;
1 h 24 min 41 s wall for the session, 39.8 GB peak.

Sign-off's timing checks (``signoff run signoff/mgu_top.toml -D
results=.../fp9r7 --only parasitics,slack,electrical,sdc,exceptions``,
constraints of 74e1a0e):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.023066 ns, res_tready to u_result/_6304__split7/ENA; 33 of 63512 endpoints miss
         fail hold/func/SS: -0.13528 ns, u_list_dist/credit[34]$_SDFF_PN1_/QN to u_list_dist/lin_data[36]$_DFFE_PP_/SI; 116 of 63567 endpoints miss
         fail hold/func/TT: -0.12939 ns ...; 280 of 63567 endpoints miss
         fail hold/func/FF: -0.12736 ns ...; 502 of 63567 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 154 pins over; worst place48686/A 0.5571 ns (at most 0.32)

Setup improved on ``fp9r2`` (-34.1 ps): the list tree's east hop no longer
misses, and 25 of the 33 misses are ``res_tready`` into the result lanes'
gate enables. Hold got worse, all of it in the list distributor: its
capture clocks pass tap 7's branch net ``clknet_3_1__leaf_clk_trunk_tap_7_out``
(``clkbuf_3_1__f``, a BUFx12 with 17 loads and 92 fF), at whose far end
the leaf buffer ``clkbuf_leaf_14_clk_trunk_tap_7_out`` takes 223.1 ps at
SS (its input slew was 410 ps already on ``fp9r6``). The repair's first
reading on the routed ``fp9r7`` (the next trial's first session) finds 382
port registers over 44.4 ps from the mean, the worst
``u_list_dist/head_beat[43]`` 165.4 ps late, where the repair's own
estimate had left 17 over. The clock splitter took only nets whose loads
are all registers, so it never saw that branch net. 154 pins are over the
slew limit at SS, against 64 on ``fp9r2``.

fp9r8: repair of fp9r7 with branch nets split and slow signal nets rerouted
---------------------------------------------------------------------------

Trial ``fp9r8`` is a post-route repair of the routed ``fp9r7`` (flow of
a34d2dc), with four changes made from ``fp9r7``'s and ``fp9r6``'s
readings:

- the clock splitter also takes branch nets of the tree (typed CLOCK, loads
  register clock pins or clock inputs of buffers and gates, the trunk
  aside) over 57 ps at SS (1d4cc28; a34d2dc takes each net's sinks again
  when it is split, since the first session stopped with
  ``invalid command name "NULL"`` on a load buffer split before its
  parent net);
- signal nets spanning 50 um or more whose slowest load is over 270 ps at
  SS on the extracted wires are unrouted and typed as clock nets for the
  repair's global route, so that they take M4 to M7 (f25aae2). On
  ``fp9r2`` the same nets stood over the limit after every repair:
  ``repair_design`` reports them (RSZ-0034) and leaves them, since it
  buffers on a Steiner estimate on which they are short;
- the result outputs' launching cells that lie beyond a 24th of the strip
  from their midpoint are moved beside the result bank (2e4dde7): only
  ``res_tvalid``'s AND, 276.6 um from it;
- the useful-skew step leaves scan-input hold to the hold repair (74e1a0e).

``make top-repair-grt TOP_VARIANT=fp9r8 TOP_CPUS=5-8 TOP_THREADS=4``,
7 min 20 s, 9.4 GB peak:

.. code-block:: text

   before repair (fp9r7's parasitics): worst slack max -23.2, min -135.3
   clock_leaf_split: clknet_3_1__leaf_clk_trunk_tap_7_out (clkbuf_3_1__f_clk_trunk_tap_7_out) at 448.5 ps, 17 sinks in 2 groups
   clock_leaf_split: 58 leaf nets over 57.0 ps at SS, 69 copies added
   after the split: worst slack max -48.8, min -81.9
   repair_top: 16 clock nets over 100.0 ps to route again
   repair_top: 720 signal nets over 270.0 ps to route again on M4 to M7
   port_align: round 1, mean 818.5 ps, worst 112.4 ps from it, 184 over 44.4 ps, 599 late and 261 early of their band
   port_align: mean 818.2 ps; 145 port registers more than 35 ps from it (u_list_dist/head_beat +76.2 ps)
   port_align: 50 delay buffers removed, 2 clock cells hung one level up (81 hang-ups refused as over 20.0 um from their new net), 0 copied, 35 delay buffers added, 52 clock nets to reroute
   useful_skew: round 1, 74 failing endpoints, 72 at registers, 2 clock gates, 29 leaf groups to delay
   useful_skew: 46 delay buffers added
   result_launch: res_tvalid launched by u_result_gate/_0_ -276.6 um from its midpoint, moved to (1082.0, 13.5) um
   repair_top: 73 repeaters on failing paths over 60.0 ps of slew sized up to BUFx6f
   RSZ-0034: 133 slew violations; hold: 118 hold buffers, RSZ-0064
   after repair: worst slack max -2.5, min -26.9 (changed nets on placement estimates)
   repair_top: 1283 cells new, resized or moved, 2070 nets unrouted for rerouting
   on global-route parasitics: worst slack max -67.4, min -196.5 (a report only)

The 720 signal nets over 270 ps on ``fp9r7``'s wires are many more than the
154 sign-off pins over 320 ps; most are the list distributor's
``pair_lin_beat`` nets (271 to 457 ps). 142 port registers stay over
44.4 ps on the repair's estimates, the list distributor's again (up to
77 ps late): the cells above them could only be hung from more than 20 um
away, which the alignment now refuses.

Probe: the slice view's output arcs against flat timing
-------------------------------------------------------

Flat timing of ``fp9r6`` (run ``mgu_top_repair_05``) against the same top
with the slices' views differs at the slice pins by direction, not pin by
pin. Grouped by bus at func SS (flat less hierarchical, from the two
sessions' pin tables in ``build/checks/flat_timing``, by
``flow/checks/slice_pin_compare.py --buses``, an option added here):
every input bus
reads 25 to 50 ps less setup slack flat (``lin_data`` -46.5 ps on
average over 2,048 pins, ``ret_data`` -45.3 ps), every output bus 22 to
34 ps more setup slack flat and 28 to 36 ps less hold slack (``lane_data``
+24.6 and -33.7 ps); at FF the same pattern at about two thirds of it.

One output pin was followed through both sessions, ``u_slice_7/lane_data[0]``
(OpenSTA, ``report_checks -through`` with the clock expanded, the flat
check's own loading of both netlists and the sign-off parasitics; session
script outside the repository). Flat, the slice's register is clocked
276.3 ps after the slice pin and the output buffer ``output993`` (BUFx2)
drives the pin at 481.2 ps after it; the slice's view puts the pin at
508.3 ps. The same slice alone, with the views' constraints and an 18 fF
load on the pin, gives 501.0 ps with the 5% derates and 484.9 ps with no
load; 484.9 / 1.05 = 461.8 ps is the view's first table point (462.4 ps at
1.44 fF), so the view holds the nominal delay, as run
``mgu_top_repair_04`` found. But the view's table rises 44 ps from 1.44
to 18 fF where the session's own timing rises 16 ps: at a pin behind the
slice's output wire, the view's tables are about 2.7 times as steep in the
load, and at the top's loads they put the outputs later than flat timing
does (27.1 ps at this pin, 22 to 34 ps over the output buses). That
accounts for the outputs' side of the gap (view pessimistic in setup,
optimistic in hold). The inputs' side (view optimistic by 25 to 50 ps in
setup) is the missing derates (about 21 ps, run ``mgu_top_repair_04``)
and a remainder not followed here. The views were not changed.

fp9r8 routed, and sign-off's timing checks
------------------------------------------

Detailed route: ``make top-repair-route TOP_VARIANT=fp9r8 TOP_CPUS=0-13
TOP_THREADS=14``, alone; 24,993 nets of the allocators' 13,080 scan
flops unrouted first; 0 violations, no DRT-1231; 1 h 26 min 31 s,
39.8 GB peak. ``result_pins.py`` on its ``6_final.odb`` passes for the
first time (866 output bits launched by 865 registers and 1 gate, worst
+11.6 um from the midpoint against 67.4 um allowed).

Sign-off's timing checks (``--only parasitics,slack,electrical``, constraints
of 74e1a0e):

.. code-block:: text

   OPEN  slack        26 of 36 items passed
         fail setup/func/SS: -0.034763 ns, u_list_dist/head_cost[1]$_DFFE_PP_/QN to u_list_dist/_8971__split5/ENA; 82 of 63518 endpoints miss
         fail output_setup/func/SS: -0.21783 ns, u_result/res_tvalid$_SDFFE_PN0P_/QN to res_tvalid; 1 of 894 endpoints miss
         fail hold/func/SS: -0.21109 ns, u_rsp_xbar/g_alloc[3].u_alloc/g_slot[0].entries[1][5]/QN to .../g_slot[1].entries[0][61]/SI; 476 of 63573 endpoints miss
         fail hold/func/TT: -0.19948 ns; 724 endpoints miss
         fail hold/func/FF: -0.19682 ns, u_req_xbar/spine_addr[42]/QN to u_req_xbar/g_alloc[5].u_alloc/g_slot[4].entries[0][8]/D; 1067 of 63573 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 115 pins over; worst place48686/A 0.5376 ns (at most 0.32)

``fp9r8`` is worse than ``fp9r7`` in every slack class but slew, and two of
its four changes are the cause:

- The branch split. The worst hold path's capture clock passes
  ``clkbuf_2_1_0_clk_trunk_tap_7_out`` (BUFx8, now 49.9 fF) and the copy
  ``clkcopy_split_232`` (BUFx12, 14 loads, 78.3 fF), after which a leaf
  buffer takes 174.9 ps: a copy takes up to 16 loads at their centre, so a
  spread branch net keeps most of its wire, and its parent net gains the
  stubs to the copies. 417 of the 1,067 hold misses at FF are inside the
  two crossbars (the worst traced to such a copy, the others not one by
  one). The step is now off by default
  (``CLOCK_SPLIT_BRANCH = 1`` runs it).
- The result launch. ``res_tvalid``'s register sits under tap 10, near its
  midpoint, and its AND sat by the reset synchronizer near the base pin;
  moved alone, the AND drives a 277 um net back to the output buffer at
  the pin (131.6 ps and 169.8 ps at SS), which the repair did not buffer,
  and the output misses setup by 217.8 ps. The step is now off by default
  (``TOP_REPAIR_RESULT_PLACE = 1`` runs it); it needs the net from the
  moved cell to its pin buffered as the data bits' nets are.

The slow signal nets routed again on M4 to M7 took the slew pins at SS
from 154 to 115, but not the worst net: ``net85993`` still reads 0.538 ns
at ``place48686/A``. The worst setup miss at the registers is the list
distributor's gate enable ``_8971__split5`` (-34.8 ps); ``res_tready``
into the result lanes' gates still misses at 27 enables, by up to 32.3 ps
(``u_result/_6304__split7/ENA``); the useful-skew step delayed two clock
gates in ``fp9r8``'s first session, which ones was not looked at.

The scan shift test passes on ``fp9r8`` (``tests/scan/run.sh`` with the
base slice's and ``fp9r8``'s ``6_final.odb``: ``scan: 10 passed, 0 failed``,
52,249 cycles in 7.6 s of simulation).

Sign-off's clock checks on ``fp9r8`` (``--only clocks -j 9``, 57 min):

.. code-block:: text

   OPEN  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.16929 ns (at most 0.044445), u_list_dist/head_beat[43]/CLK at 1.005, mean 0.8355; 618 of 1712 port registers over
         fail port_skew/func/TT/clk_core: 0.16176 ns; 573 of 1712 over
         fail port_skew/func/FF/clk_core: 0.15782 ns; 563 of 1712 over
         fail slew/func/TT: 73.072 ps (at most 60), u_lin_tree/g_branch[1].copy_data[19]$_DFF_P_/CLK; 1 of 28648 pins over

Against ``fp9r6`` (193 over, 174.1 ps at SS): more port registers over,
the worst the same list-distributor head register; clock slew 73.1 ps on
one pin (81.8 ps on ``fp9r6``). The repair's own estimate had left 142
port registers over on ``fp9r8`` before its route.
