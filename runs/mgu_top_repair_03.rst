Top post-route repair 03: fp9r routed and timed, and the second repair fp9r2
=============================================================================

Trial ``fp9r`` is the post-route repair of the routed trial ``fp9`` (run
``mgu_top_route_10``) with 1,000 setup moves (flow files of a6b066a,
``TOP_REPAIR_SETUP_MOVES=1000``; first session recorded in run
``mgu_top_repair_02``). This run routed it in detail, timed it with
sign-off, and then ran a second repair, ``fp9r2``, on the routed ``fp9r``
with the fixes that sign-off's paths called for (flow files of e3c1fbb).

Detailed route of fp9r
----------------------

``make top-repair-route TOP_VARIANT=fp9r TOP_CPUS=0-13 TOP_THREADS=14``,
alone on the machine.

The first try stopped 63 minutes in, at 10% of the third iteration, with
DRT-1231 on three pins of scan flops that the repair had not changed
(``u_req_xbar/g_alloc[7].u_alloc/g_slot[0].entries[1][7]/SE``,
``u_rsp_xbar/g_alloc[5].u_alloc/ret_data[30]/SE``,
``u_rsp_xbar/g_alloc[5].u_alloc/g_slot[3].entries[1][43]/D``). The script
retried after unrouting the first pin's cell only, and a retry starts again
from the first iteration; it was stopped, ``repair_route_top.tcl`` now
unroutes the cells of every pin that the router names (984eabd), and the
route was started again with the three pins named in
``REPAIR_ROUTE_UNROUTE``:

.. code-block:: text

   violations by iteration: 35474, 1439, 887, 10, 1, 1, 0
   repair_route_top: 0 routing violations left
   detailed route 1 h 09 min at 14 threads, 38.5 GB peak

Sign-off's timing checks on fp9r
--------------------------------

``signoff run signoff/mgu_top.toml -D results=.../fp9r --only
parasitics,slack,electrical -j 4`` (22 minutes):

.. code-block:: text

   fail setup/func/SS: -0.089213 ns, u_lin_tree/root_data[111] to u_lin_tree/g_branch[3].copy_data[111]/D; 175 of 63491 endpoints miss, by 3.303 ns in all
   fail hold/func/SS: -0.060549 ns, list_tdest[3] to u_list_dist/skid_select[12]/D; 26 endpoints miss
   fail hold/func/TT: -0.060144 ns; 83 endpoints miss
   fail hold/func/FF: -0.059712 ns, list_tdest[3] to u_list_dist/skid_select[8]/D; 258 endpoints miss
   fail slew/func/SS: 75 pins over; worst u_rsp_xbar/g_alloc[3].u_alloc/g_slot[0].entries[0][50]/D 0.5881 ns (at most 0.32)
   setup at TT +83.2 ps, at FF +144.6 ps; shift mode setup +3.28 ns at SS

Against ``fp9`` before its repair (run ``mgu_top_route_10``): setup -117.7
to -89.2 ps and 306 to 175 endpoints (-9.52 to -3.30 ns in all), slew pins
1,026 to 75, but hold -19.1 to -60.5 ps at SS and -39.4 to -59.7 ps at FF.

Reading the paths:

* Setup: the list tree's east hop is still the worst. Its repeaters are
  BUFx3 each driving 23 to 31 fF of routed wire at 89 to 143 ps a stage;
  the repair's setup moves went to a clock-gate enable
  (``u_result/_6299__split6/ENA`` from ``res_tready``, -72.3 ps by the
  resizer's count) that they could not mend.
* Hold: input delays count from the register nearest the mean clock
  arrival (sign-off's ``at_mean_arrival``). Sign-off chose
  ``u_rsp_xbar/g_alloc[6].u_alloc/ret_data[11]``, clocked early at 0.773 ns
  through tap 9, while the capturing skid register is clocked at 0.956 ns
  through tap 7, its clock gate and a leaf buffer driving 26.9 fF. The SDC
  that the flow writes froze another reference register, chosen after the
  tree, so the repair read -11.6 ps where sign-off reads -60.5 ps.
* The own port-register check (``make check-top-physical`` on this SPEF):
  1,719 registers 762.8 to 908.2 ps at SS, 75.3 ps from their mean (fp9:
  74.5 ps); result pins fail on ``res_tvalid`` (-276.6 um, as before); slice
  row, strip aspect and SLVT share pass.

Second repair, fp9r2 (first session)
------------------------------------

``make top-repair-grt TOP_VARIANT=fp9r2`` on the routed ``fp9r`` (results
linked into a variant of their own), 14 threads, 7 minutes. New in
e3c1fbb, each from the readings above:

* clock nets whose gate is already an ICGx5 and whose slowest sink is over
  65 ps at SS get buffers below the gate, sinks split by place into groups
  of at most 16 (``clock_leaf_split.tcl``; the worst, under
  ``u_req_xbar/g_alloc[1].u_alloc``, at 149.8 ps);
* the port registers are aligned again on the extracted parasitics, at the
  slow corner, with buffers of their own name kept from repair;
* the project's constraints are read again on the routed tree, so that the
  reference register is chosen as sign-off chooses it;
* BUFx2 to BUFx4 repeaters with negative setup slack and more than 60 ps of
  output slew become BUFx6f before the resizer runs.

.. code-block:: text

   start (flow's extraction of fp9r): setup -89.2 ps, hold -30.9 ps
   clock_leaf_split: 39 nets over 65.0 ps under ICGx5_ASAP7_75t_L, 54 buffers added
   port_skew_top: round 1, worst 81.7 ps from the mean ... round 7, worst 26.5 ps; 325 delay buffers
   constraints read again: setup -89.2 ps, hold -97.3 ps
   repair_top: 530 repeaters on failing paths over 60.0 ps of slew sized up to BUFx6f -> setup -55.4 ps
   hold repair: -97.342 (u_result/res_tdata[653]/D) ... final +0.007 ps
   setup repair: -218.8 ps after the hold buffers ... final -31.7 ps (u_result/_6299__split6/ENA), 41 endpoints, -474.3 ps in all
   after repair: setup -31.7 ps, hold -28.2 ps (resizer's figures, changed nets on placement estimates)
   repair_top: 2810 cells new or resized; 2879 nets unrouted for rerouting
   upper_layers: 2485 nets taken to M4-M7 (299,982 um of span)
   on global-route parasitics: setup +20.2 ps, hold -108.0 ps

The last line times every net, the unchanged ones too, on the guides kept
in the database. It disagrees with the extracted reading in both
directions and is not taken as a prediction; it is kept as a report only.
Each of the four additions above was first tried in this session (the
clock split in its first form found no pins, STA-0363, since a list of
escaped names was handed to ``get_pins``; fixed before the try recorded
here).

Detailed route and sign-off timing of fp9r2
-------------------------------------------

``make top-repair-route TOP_VARIANT=fp9r2 TOP_CPUS=0-13 TOP_THREADS=14``
(e3c1fbb), alone, with no DRT-1231 stop:

.. code-block:: text

   violations by iteration: 15942, 522, 366, 6, 0
   repair_route_top: 0 routing violations left
   detailed route 53.7 min at 14 threads, 38.2 GB peak

.. image:: mgu_top_repair_03_routed.png

The routed ``fp9r2`` (``flow/scripts/image_top.py`` on its
``6_final.def``): cells coloured by unit, the slices grey.

``signoff run signoff/mgu_top.toml -D results=.../fp9r2 --only
parasitics,slack,electrical -j 5`` (21 minutes):

.. code-block:: text

   fail setup/func/SS: -0.047576 ns, u_slice_7/scan_out[0] to u_rsp_xbar/g_spine[3].u_first/data_out[61]/SI; 78 of 63491 endpoints miss, by 0.7993 ns in all
   fail output_setup/func/SS: -0.005396 ns, u_result/res_tdata[419] to res_tdata[419]; 14 of 894 endpoints miss
   fail hold/func/SS: -0.004079 ns, u_fill_dist/bus_data[7] to u_fill_dist/pin_data[52]/SI; 2 endpoints miss
   fail hold/func/TT: -0.018751 ns, list_tdest[1] to u_list_dist/skid_beat[2]/D; 16 endpoints miss
   fail hold/func/FF: -0.033497 ns, list_tdest[1] to u_list_dist/skid_beat[2]/D; 110 endpoints miss, by 0.7015 ns in all
   fail slew/func/SS: 64 pins over; worst u_rsp_xbar/g_alloc[3].u_alloc/g_slot[0].entries[0][50]/D 0.5872 ns (at most 0.32)
   setup at TT +86.4 ps, at FF +145.1 ps

Against ``fp9r``: setup -89.2 to -47.6 ps at SS and 175 to 78 endpoints
(-3.30 to -0.80 ns in all); hold -60.5 to -4.1 ps at SS and -59.7 to
-33.5 ps at FF; slew pins 75 to 64. The list tree's east hop is no longer
the worst path (its BUFx3 repeaters became BUFx6f). What is left:

* setup: the scan hop from slice 7's ``scan_out[0]`` through nine BUFx12
  repeaters (1.7 ns of wire and repeaters) to the first register of the
  response crossbar's spine 3, timed at the SDFH's SI pin in the
  functional mode; the list tree's remaining copies; ``res_tready`` into
  the result lanes' clock-gate enables;
* output setup: 14 result outputs by up to 5.4 ps, since the result
  bank's registers now sit behind the port-alignment buffers;
* hold at FF: the list inputs into ``u_list_dist/skid_beat``; the
  repair's hold pass ran before its setup pass, which gave back hold
  (-28.2 ps by the resizer's count at the end).

The own port-register check on this extraction (``make check-top-physical``
with sign-off's SS SPEF): 1,719 registers 789.8 to 909.3 ps, mean 881.3 ps;
every group lies within -16.3 to +28.0 ps of the mean except one
register, ``u_config_link/u_request_sync/meta``, 91.5 ps early, which the
alignment step does not trace as a port register (it lists 1,749 from the
constraints' ports; the check lists 1,719 by its own tracing). The check
reports 91.5 ps from the mean and fails (fp9r: 75.3 ps). Result pins fail
on ``res_tvalid`` as before; slice row, strip aspect and SLVT share pass.

Sign-off's clock checks on fp9r2
--------------------------------

``signoff run signoff/mgu_top.toml -D results=.../fp9r2 --only clocks -j 9``
(48 minutes), 12 of 17 items pass:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.079822 ns (at most 0.044445), u_fill_dist/accept_count[7]/CLK at 0.9093, mean 0.8295; 1250 of 1712 port registers over
   fail port_skew/func/TT/clk_core: 0.065979 ns, u_list_dist/head_beat[127]/CLK at 0.7231, mean 0.6571; 333 of 1712 over
   fail port_skew/func/FF/clk_core: 0.061683 ns, u_list_dist/skid_select[12]/CLK at 0.6159, mean 0.5542; 158 of 1712 over
   fail slew/func/TT: 92.202 ps (at most 60), u_lin_tree/g_branch[3].copy_data[250]/CLK; 35 of 28648 pins over
   pass tree, port_skew of clk_fabric at every corner, port_skew in the shift mode

Clock slew at TT: 133.2 ps on 346 pins (``fp9``) to 92.2 ps on 35 pins.
The port-register figure did not improve (83.3 to 79.8 ps at SS) and more
registers are over (518 to 1,250), although the registers' own arrivals
agree with the project's check to 0.1 ps (``res_tdata[419]`` 885.8 ps,
``accept_count[7]`` 909.3 ps in both). The difference is the set: the
audit of the check (``timing/func/SS/audit.tsv``) lists 1,921 port clock
pins, 197 of them the clock pins of clock gates whose enables come from
ports (``u_result/_6299__split6/CLK`` and the other result-lane gates,
enabled from ``res_tready``). The 1,724 register pins among them average
881.3 ps; the gates, clocked about 300 ps earlier, pull sign-off's mean
down to 829.5 ps. The alignment step traces registers only, and its
buffers below the result lanes' gates moved those registers later while
the gates stayed, which widened the gap that sign-off measures. Next
step: trace the clock gates on the ports' fan-out as sign-off does, and
delay a gate by a buffer ahead of its clock pin rather than below it.

Flat timing on fp9r2
--------------------

``make flat-timing FLAT_TOP_OUT=build/signoff/mgu_top_fp9r2_timing
FLAT_SLICE_OUT=build/signoff/mgu_slice_eco`` (one core, 18 min, 5.0 GB):

.. code-block:: text

   flat_timing func SS: setup WNS -69.3 ps, TNS -2253.6 ps, u_rsp_xbar/g_alloc[7].u_alloc/ret_data[1] -> u_slice_7/u_reorder/return_data[1]/D
   flat_timing func SS: hold WNS -17.5 ps, res_tready -> u_result/out_valid_copy[5]/D
   hier_timing func SS: setup WNS -47.6 ps; hold WNS -4.1 ps (as sign-off)
   flat_timing func FF: setup +135.4 ps; hold WNS -42.4 ps, list_tdest[1] -> u_list_dist/skid_beat[2]/D (hier -33.5)
   flat_timing shift SS: hold WNS -7.8 ps (hier +2.4 ps)
   flat_timing shift FF: hold WNS -15.6 ps, fill_tvalid -> u_fill_dist/accept_count[5]/D
   slice pins func SS: FAIL 10466 slacks differ by more than 5.0 ps (u_slice_2/ret_data[6] setup: flat 523.0, hierarchical 591.6 ps)
   slice pins func FF: FAIL 9818 slacks differ by more than 5.0 ps

Flat timing finds a setup miss that the slices' timing views hide: the
response crossbar's return data into slice 7's reorder buffer, -69.3 ps
flat, while the hierarchical run's worst is -47.6 ps elsewhere. The slice
pins' flat and hierarchical slacks differ by about 68 ps on the
``ret_data`` inputs; whether the slice's Liberty, its budgets or the clock
arrival at its pin causes it has not been found.

Third repair, fp9r3 (first session only)
----------------------------------------

``make top-repair-grt TOP_VARIANT=fp9r3`` on the routed ``fp9r2`` with a
second hold pass after setup repair (fcf4ead; 5 threads, 12 minutes): start -34.1 ps setup and -38.2 ps hold with
the constraints read again; 184 more repeaters sized up; after repair
-47.9 ps setup, hold -21.1 ps, and after the second hold pass 0.0 ps. Its
setup is worse than its start, since the first hold pass may spend setup.
It carries the same port alignment as ``fp9r2``, so it was not routed.
