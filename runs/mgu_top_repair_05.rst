Top post-route repair 05: fp9r5, with gate shift and useful skew, routed
========================================================================

Trial ``fp9r5`` is a post-route repair of the routed ``fp9r2`` (run
``mgu_top_repair_03``), the third in the line of the routed trial ``fp9``
(``fp9`` to ``fp9r`` to ``fp9r2``), with the flow's defaults of 1192c29: the
port registers aimed at the clock's mean, slow leaves split into copies of
their driver, delay moved from below to above clock gates whose enables
miss setup (``gate_clock_shift.tcl``), and early capture clocks of failing
paths delayed (``useful_skew_top.tcl``). It differs from ``fp9r4`` (run
``mgu_top_repair_04``, never routed) by the last two steps only.

First session
-------------

``make top-repair-grt TOP_VARIANT=fp9r5 TOP_CPUS=0-3 TOP_THREADS=4``,
6 min 11 s, 9.3 GB peak:

.. code-block:: text

   before repair (fp9r2's parasitics): worst slack max -34.1, min -32.8
   clock_leaf_split: 109 leaf nets over 57.0 ps at SS, 196 copies added
   port_align: round 1, mean 828.2 ps, worst 81.1 ps from it, 1310 over 44.4 ps
   port_align: mean 825.2 ps; 0 port registers more than 35 ps from it (worst 29.2 ps)
   port_align: 215 delay buffers removed, 28 clock cells hung one level up, 9 copied, 6 delay buffers added, 253 clock nets to reroute
   gate_shift: 28 delay buffers moved above their gates
   useful_skew: round 1, 180 failing endpoints, 151 at registers, 10 leaf groups to delay
   useful_skew: 15 delay buffers added
   repair_top: 62 repeaters on failing paths over 60.0 ps of slew sized up to BUFx6f
   repair_top: 177 hold buffers removed
   setup repair: RSZ-0062, worst -33.9 ps at u_result/_6299__split6/ENA (tns -382.3 ps); hold 0.0
   repair_top: 884 cells new or resized, 1321 nets unrouted for rerouting
   upper_layers: 2501 nets taken to M4-M7
   on global-route parasitics: worst slack max +45.4, min -138.6 (a report only)

The worst setup endpoint left is a result lane's clock gate,
``u_result/_6299__split6`` (ICGx4), whose enable comes from ``res_tready``
through two gates. On fp9r2 sign-off timed it at -23.9 ps: the budget of
``res_tready`` (40% of the period, 355.6 ps) counts from the reference
register, while the gate took its clock under tap 13 at 658.8 ps (SS,
late), and ICGx4's setup is 54.4 ps. The gate drives 12 skid registers
(``u_result/skid_rows``), none a port register, so the alignment has no
delay below it to move, and the useful-skew step skipped clock gates.
The worst setup figure printed after each useful-skew round read
-1371.3 ps, and -61.4 ps once the repeaters had been sized; the cause of
that reading was not traced.

Detailed route
--------------

``make top-repair-route TOP_VARIANT=fp9r5 TOP_CPUS=0-13 TOP_THREADS=14``
with ``REPAIR_ROUTE_RETRIES=1``, alone on the machine (flow of 147fb6a).
All seven DRT-1231 stops so far (three on ``fp9r``, three on ``fp9r4``,
one on fp7's ECO revision) fell on SE or D pins of scan flops in the
crossbars' allocators whose nets had kept their wires, at or after the
start of the third iteration, and a pin whose cell's nets were unrouted
first never stopped the route again. ``repair_route_top.tcl`` now unroutes
that whole class before the first pass (every signal net of an SDFH* cell
under ``u_req_xbar/g_alloc*`` or ``u_rsp_xbar/g_alloc*``):

.. code-block:: text

   repair_route_top: 24868 nets of 13080 cells matching ^u_(req|rsp)_xbar/g_alloc (SDFH*) unrouted before the first pass
   violations by iteration: 53863, 3475, 1935, 55, 7, 7, 0
   repair_route_top: 0 routing violations left
   detailed route 1 h 10 min 26 s at 14 threads, 38.4 GB peak; with the report and GDS 1 h 19 min

No DRT-1231 stop. The class is unrouted by name and master, so the cause
inside the router stays unknown; the cost is a first iteration of 53,863
violations instead of about 13,000.

Sign-off's timing checks
------------------------

``signoff run signoff/mgu_top.toml -D results=.../fp9r5 --only
parasitics,slack,electrical -j 5`` (24 min; commit 147fb6a):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.044567 ns, u_list_dist/head_select[7]/QN to u_list_dist/_8971__split10/ENA; 82 of 63512 endpoints miss, by 1.227 ns in all
         fail hold/func/SS: -0.15348 ns, u_list_dist/credit[34]/QN to u_list_dist/lin_data[36]/SI; 236 endpoints
         fail hold/func/TT: -0.14898 ns, list_tdata[2] to u_list_dist/skid_beat[16]/D; 476 endpoints
         fail hold/func/FF: -0.16239 ns, list_tdata[40] to u_list_dist/skid_beat[54]/D; 697 endpoints
         (shift mode: the same hold figures; its setup passes)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 148 pins over; worst place48686/A 0.5783 ns (at most 0.32)

Every slack miss lies under two branch nets of tap 7's tree. The port
alignment had hung three list-input clock gates (``u_list_dist/_8971_``,
``_8972_``, ``_8971__split1``) from their leaf buffer to its parent net,
``clknet_3_1__leaf_clk_trunk_tap_7_out``, which made the net dirty. The
repair's incremental route took it again with 174 um of M4, 153 um of M5
and a detour about 76 um east, where the tree's route had laid 151 um on M7
and 34 um on M6 (sign-off's DEF of fp9r2 and of fp9r5). The flow's SS
parasitics give its far sinks 538.8 ps of slew, and
``clkbuf_leaf_14_clk_trunk_tap_7_out`` 259.6 ps of delay, so the skid and
list registers below it are clocked about 200 ps late: the hold misses of
the list inputs and of the scan hops into ``lin_data``, and the late launch
of ``head_select`` into the gates' enables. ``clknet_3_3__leaf`` of the same
tap (522.7 ps) is the other. The repair's global route had been run without
``-resistance_aware``, which the flow's own global route uses
(``ENABLE_RESISTANCE_AWARE = 1``), and with the changed clock nets estimated
at the platform's clock average (51 ohm/um), so neither the route nor the
estimate kept them on M6 and M7.

The 148 slew pins are data pins (``place48686`` and the D pins of slot
entries in the response crossbar, 0.578 ns), the same class as fp9r2's 64;
their nets were among those the route laid again.

Sign-off's clock checks on fp9r5 were started and stopped after 24 minutes
to free the cores for fp9r6's route; they have no result.

Repair of fp9r5: fp9r6, first session
-------------------------------------

``fp9r6``, the fourth repair in ``fp9``'s line, repairs the routed
``fp9r5`` with the flow of ef42468, whose
changes come from the reading above:

* every clock net whose slowest sink is over 100 ps at SS and whose
  driver is a clock buffer or gate is made dirty for the router and routed
  again (32 nets, ``clknet_3_1__leaf_clk_trunk_tap_7_out`` at 538.8 ps
  worst);
* changed clock nets are estimated on M6 (``set_wire_rc -clock -layer
  M6``), and the repair's incremental global route is resistance-aware;
* new clock cells get names that no cell has (a first try stopped when
  the leaf split gave a copy the name of one of fp9r5's);
* kept clock gates are released for the slew repair (two tries stopped
  with RSZ-3006: a buffer cannot go before a do-not-touch enable pin);
* the useful-skew step may delay a clock gate whose enable misses setup,
  with its registers, where none is a port register and the registers'
  launch and hold slacks allow it.

``make top-repair-grt TOP_VARIANT=fp9r6 TOP_CPUS=1-4 TOP_THREADS=4`` (7 min
14 s, 9.2 GB):

.. code-block:: text

   before repair (fp9r5's parasitics): worst slack max -44.6, min -164.1
   clock_leaf_split: 1 leaf nets over 57.0 ps at SS, 1 copies added
   repair_top: 32 clock nets over 100.0 ps to route again
   port_align: round 1, mean 830.4 ps, worst 196.7 ps from it, 350 over 44.4 ps
   port_align: mean 828.3 ps; 0 port registers more than 35 ps from it (worst 33.6 ps)
   port_align: 24 delay buffers removed, 25 clock cells hung one level up, 0 copied, 37 delay buffers added
   gate_shift: 18 delay buffers moved above their gates
   useful_skew: round 1, 44 failing endpoints, 23 at registers, 0 clock gates, 12 leaf groups to delay
   repair_top: 30 hold buffers removed
   repair_top: 192 kept clock gates released for the slew repair
   repair_design: 206 slew violations, 44 buffers in 205 nets
   hold repair: 497 endpoints, 140 hold buffers; setup repair: RSZ-0062, worst -34.3 ps at u_result/_6299__split6/ENA
   second hold pass: 7 endpoints, 7 buffers; worst slack max -34.3, min 0.0
   repair_top: 825 cells new or resized, 894 nets unrouted for rerouting
   on global-route parasitics: worst slack max +4.3, min -119.3 (a report only)

The result lanes' gate ``u_result/_6299__split6`` was not delayed: the
useful-skew step took no clock gate, because at least one of its
conditions failed (the step does not say which).

fp9r6, detailed route
---------------------

``make top-repair-route TOP_VARIANT=fp9r6 TOP_CPUS=0-13 TOP_THREADS=14``
with ``REPAIR_ROUTE_RETRIES=1``, alone on the machine (flow of ef42468):

.. code-block:: text

   repair_route_top: 25176 nets of 13080 cells matching ^u_(req|rsp)_xbar/g_alloc (SDFH*) unrouted before the first pass
   violations by iteration: 51557, 2844, 1471, 27, 4, 3, 3, 0
   repair_route_top: 0 routing violations left
   detailed route 1 h 12 min 1 s at 14 threads, 38.8 GB peak; with the report and GDS 1 h 20 min 40 s (39.7 GB)

No DRT-1231 stop, the second route in a row with the class unrouted first.
Sign-off's first timing and clock runs on it stopped when the build disk
filled (OSError 28); old trials' databases and sign-off folders were
deleted and both were run again.

.. image:: mgu_top_repair_05_routed.png

The routed ``fp9r6`` (``flow/scripts/image_top.py`` on its final DEF):
the eight slices in a row, the list distributor along the north edge, the
crossbars in the middle and the result bank's lanes along the south edge.

fp9r6, sign-off's timing checks
-------------------------------

``signoff run signoff/mgu_top.toml -D results=.../fp9r6 --only
parasitics,slack,electrical -j 5`` (25 min; commit ef42468):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.044283 ns, u_lin_tree/root_data[239]/QN to u_lin_tree/g_branch[3].copy_data[239]/D; 69 of 63512 endpoints miss, by 1.067 ns in all
         fail hold/func/SS: -0.079134 ns, u_list_dist/credit[66]/QN to u_list_dist/lin_data[0]/SI; 96 endpoints
         fail hold/func/TT: -0.081491 ns, list_tdata[69] to u_list_dist/skid_beat[83]/D; 259 endpoints
         fail hold/func/FF: -0.09449 ns, list_tdata[33] to u_list_dist/skid_beat[47]/D; 467 endpoints
         (shift mode: the same hold figures; its setup passes)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 58 pins over; worst place48686/A 0.5576 ns (at most 0.32)
   next setup paths at SS: u_lin_tree root_data[67] to g_branch[3] -44.0 ps, root_data[100] to g_branch[0] -36.2 ps,
                           res_tready to a result-lane gate -28.7 ps

Compared with ``fp9r5`` the hold misses halved (-162.4 to -94.5 ps at FF)
and the slew pins fell from 148 to 58, but ``fp9r2`` (setup -34.1 ps,
hold -33.5 ps at FF, 64 slew pins) stays the best in slack. Every miss
comes back to tap 7's subtree. The list tree's east hop launches at
``u_lin_tree/root_data[239]/CLK`` at 972.6 ps (SS, late) and captures under
tap 13 at 738.8 ps; on ``fp9r2`` the launch was at 953 ps. The worst hold
path's capture register, ``u_list_dist/lin_data[0]``, takes its clock
through ``clkbuf_3_3__f_clk_trunk_tap_7_out`` (BUFx12, 74.0 fF on 9 sinks)
and ``clkbuf_leaf_15_clk_trunk_tap_7_out``, whose delay is 169.2 ps for a
3.0 fF load, that is its input slew off the long branch net; routed again
resistance-aware it is better than on ``fp9r5`` (259.6 ps) but the net still
carries the gates that the alignment hung on it. The next fix is in the
tree under tap 7: refuse hang-ups that put a gate more than a few tens of
um from its new driver, and buffer the list distributor's gates near them.

Project checks on fp9r6
-----------------------

* ``make scan-test TOP_VARIANT=fp9r6``: 78,406 flops on 10 chains, all
  pass (longest core chain 8,708 flops).
* ``make check-scan-si TOP_FINAL_DB=.../fp9r6/6_final.odb``: passes (64
  slice scan outputs reach only SI pins of SDFHx1_ASAP7_75t_L flops).
* ``make check-top-physical`` on fp9r6 with its sign-off SS parasitics:
  slice row, strip aspect and SLVT share pass; the result pins fail as
  before (``res_tvalid``'s launch 276.6 um from the pins' midpoint); the
  project's port-clock check fails: 1,719 port registers at 812.2 to
  1,007.9 ps at SS, 195.7 ps apart, the late end under tap 7.
* ``make flat-timing`` on fp9r6's sign-off outputs with the slice's ECO
  sign-off outputs (18 min on 5 cores), failing as on ``fp9r2``:

  .. code-block:: text

     flat_timing func SS: setup WNS -69.4 ps, worst u_rsp_xbar/g_alloc[7].u_alloc/ret_data[1]/QN -> u_slice_7/u_reorder/return_data[1]/D
     flat_timing func SS: hold WNS -79.1 ps (u_list_dist/credit[66] -> lin_data[0]/SI)
     hier_timing func SS: setup WNS -44.3 ps, hold WNS -79.1 ps
     slice pins func SS: FAIL 10350 slacks differ by more than 5.0 ps
     flat_timing func FF: setup WNS 154.7 ps, hold WNS -104.2 ps (list_tdata[33] -> u_list_dist/skid_beat[47]/D)
     flat_timing shift SS: setup WNS 3272.2 ps, hold WNS -1.3 ps (g_slice_inputs[2].u_fill_tree root_data -> data_out)
     flat_timing shift FF: setup WNS 4018.0 ps, hold WNS -35.1 ps (list_tvalid -> u_list_dist/_8971__split1/ENA)

  The shift mode's hold figure here (-1.3 ps at SS) differs from
  sign-off's (-79.1 ps, equal to its functional one). The project's shift
  constraints hold test_mode high, and the view check notes that OpenSTA
  then passes no clock through a gate whose test enable is high, which
  would leave the list distributor's gated registers untimed here; the
  difference was not looked into further.

fp9r6, sign-off's clock checks
------------------------------

``signoff run signoff/mgu_top.toml -D results=.../fp9r6 --only clocks
-j 9`` (57 min; commit ef42468):

.. code-block:: text

   OPEN  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.17411 ns (at most 0.044445), u_list_dist/head_beat[15]/CLK at 1.008, mean 0.8338; 193 of 1712 port registers over
         fail port_skew/func/TT/clk_core: 0.15604 ns; 193 of 1712 over
         fail port_skew/func/FF/clk_core: 0.14384 ns; 193 of 1712 over
         fail slew/func/TT: 81.755 ps (at most 60), u_lin_tree/g_branch[1].copy_data[19]/CLK; 1 of 28648 pins over
         (shift mode: the same slew figure)

Against ``fp9r2`` (1,250 port registers over, 79.8 ps at SS; clock slew
92.2 ps on 35 pins) the alignment to the mean brought most port registers
within the window and the leaf copies mended the clock slew but for one
pin. The 193 left are all late, in the list distributor under tap 7, the
same subtree as the slack misses above.
