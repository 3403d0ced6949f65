Top placement at queue depth 4
==============================

This run took the top through synthesis, floorplan, scan swap, global
placement with scan stitching and long-wire buffering at ``QUEUE_DEPTH`` 4.
The slice views were written by ``make -f flow/flow.mk top-slice-views`` from
the slice's placed database of 22 Dec 22:11 (``3_3_place_gp``, 192.078 by
86.4 um). The flow ran at four threads pinned to cores 0 to 3. Every layout
figure below rests on estimated wires and ideal clocks. The RTL was the
uncommitted working tree of 22 Dec at 21:48.

.. image:: mgu_top_place_02.png

The picture shows the placed strip after buffering, with the slices in grey
and the top's cells coloured by unit: list distributor red, request crossbar
blue, response crossbar green, result assembly orange, fill distributor
purple, page owner and query brown, register file black, buffers grey.

Synthesis
---------

``make -f flow/flow.mk top-synth`` ran again, because the request crossbar's
bank allocators take ``QUEUE_DEPTH``. ``flow/scripts/cells_top.py`` counted
the netlist as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_rsp_xbar``
     - 33,143
     - 11,224
   * - ``u_result``
     - 25,353
     - 8,599
   * - ``u_req_xbar``
     - 11,841
     - 3,232
   * - ``u_list_dist``
     - 5,088
     - 1,163
   * - ``u_fill_dist``
     - 1,594
     - 631
   * - ``u_page_owner``
     - 1,313
     - 60
   * - ``g_status``
     - 1,136
     - 368
   * - others
     - 749
     - 135
   * - total
     - 80,217
     - 25,412

Logic cells (buffers and ties aside) are 75,771, 2.37 times the planned
32,000, so the size check still fails.

Floorplan
---------

The strip is 1,616.6 by 270 um (6.0 to 1). The slices sit at y = 148.5 um,
202.078 um apart, with 10 um channels. Each channel between two slices now
holds a placement blockage, because below M7 the channels are the only path
between the north channel and the spine, and they carry the M5 and M6 straps.

The regions of ``floorplan_top.py`` had no effect in run 01. The script added
the cells to each region directly, and the placer honours only the members of
a group (``[INFO GPL-0032] ---- Initialize Region: Top-level`` was its one
region). The result bank landed at the base result pins (x = 537 to 1,069
um) instead of its region (x = 808 to 1,347 um). The script now makes a group
for each region, and the placer then reported::

   [INFO GPL-0032] ---- Initialize Region: result_bank
   [INFO GPL-0032] ---- Initialize Region: register_file
   [INFO GPL-0032] ---- Initialize Region: list_distributor

Congestion
----------

Run 01 stopped at routability iteration 19 after 53 minutes with 31.75% of the
tiles overflowed. In that floorplan the slices covered 31.25% of the core
(161,466 of 516,611 um2). The placer's estimate spreads each net's demand over
its bounding box and, as the match of the two shares suggests, counts the
slices' blocked M1 to M6 as used. Every tile over a slice then stays over
capacity whatever the placer does, and the inflation loop cannot converge.
The placer's tile map was not read out, so this cause is inferred.

The top now places for wire length and timing only (``GPL_ROUTABILITY_DRIVEN =
0``), and the global router judges the congestion, since it reads the slices'
obstructions (its congested gcells inside the slices show capacity 0) and
leaves M7 free. ``flow/scripts/congestion_top.tcl``
(``make -f flow/flow.mk top-congestion``) routes the buffered placement with
the platform's 25% layer adjustment, stops after ten repair passes, and sums
the overflow of each zone from the router's report.

On run 02b (wire-length placement, see below) the router ended with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             8338283       1458528           17.49%             3 /  0 / 2427
   M3            10539566        972188            9.22%             0 /  3 / 3659
   M4             8107130       1306842           16.12%             0 /  0 /  0
   M5             7787864        275682            3.54%             0 /  3 / 149
   M6             4975011        650271           13.07%             3 /  0 / 75
   M7             5261298          3580            0.07%             0 /  1 /  2
   Total         45009152       4667091           10.37%             6 /  7 / 6312
   congestion_top: overflow over slices - 5753
   congestion_top: overflow spine - 484

M7, the one layer that the top has over the slices, carried 0.07% of its
capacity, so the top's wiring does not need to cross the slices. The overflow
lies in the slices' own outline. ``repair_design`` puts its buffers along the
Steiner tree of each net before legalization, and 3,753 cells sat on the
slices, with their pins inside the slices' M1 to M6 obstruction. Only the
repair step puts cells there, since the placer treats the slices as fixed. Of the 484
in the spine, 383 lie in the row of gcells at the slices' south edge, where the
slice pins are.

On run 02d (timing-driven placement with regions) the overflow rose to
101,058 (M3 56,947, M5 20,466, M2 18,475, M4 4,816, M6 202, M7 152), with
3,197 cells on the slices. The router's report stopped at 20,000 gcells, so
the zone sums (21,136 over the slices, 85 in the spine) cover about a fifth of
it. Why this run routes so much worse than run 02b was not found.

Placement and timing
--------------------

Each row below adds to the changes of the row above it, and runs 02a to
02c still had the region fault of run 01. The timing is the
functional mode at SS, on ``estimate_parasitics -placement``, with the 5%
derates and the setup uncertainty of ``mgu_top_func.sdc`` and ideal clocks,
read by ``make -f flow/flow.mk top-timing`` (``flow/scripts/timing_top.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - clk_core WNS
     - clk_core TNS
     - Failing endpoints
   * - 01, routability iterations
     - stopped after 53 min
     - not reached
     - not reached
     - not reached
   * - 02a, wire length only
     - 414 iterations, 360 s
     - -5,774.0 ps
     - -1,472,088 ps
     - 3,319
   * - 02b, 320 ps transition limit in buffering
     - same placement
     - -1,489.0 ps
     - -461,216 ps
     - 1,707
   * - 02c, timing-driven placement, scan_en buffered
     - 415 iterations, 670 s (cores shared with the router)
     - -712.7 ps
     - -56,757 ps
     - 857
   * - 02d, regions held by the placer
     - 418 iterations, 535 s
     - -790.8 ps
     - -386,953 ps
     - 2,601

The placer's last lines for run 02d were::

   [INFO GPL-1001] Global placement finished at iteration 418
   Took 535 seconds: global_placement -density 0.4 -pad_left 0 -pad_right 0 -timing_driven -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05

In run 02a the broadcast nets to the eight slices were left unbuffered
(``u_slice_7/lin_valid`` saw a 16.9 ns transition), because the slice views
set no transition limit on their inputs. ``flow/scripts/resize_top.tcl`` now
sets the kit's 320 ps on the design before ``repair_design``. It also lifts
the case analysis on ``scan_en``, which had left its 25,786 loads on one
driver. Wire-length placement put the driver of a broadcast anywhere along the
strip, since the wire length is the same wherever it sits inside the net's
span, so the path to ``u_slice_7/lin_valid`` ran 560 um west before it went
1,400 um east. Timing-driven placement removed most of that.

Holding the regions cost about 1,700 more failing endpoints than run 02c, mostly
inside the result assembly and the response crossbar, and in the list
distributor now kept to the north channel. The result bank's place is a
floorplan decision for the ECO result pins, so it was kept.

Worst paths of run 02d:

.. list-table::
   :header-rows: 1

   * - Clock
     - Start
     - End
     - Stages
     - Slack
   * - clk_core
     - ``u_query/final_request``
     - ``u_slice_7/cfg_restart``
     - 17
     - -790.8 ps
   * - clk_fabric
     - ``ahb_hwrite``
     - ``u_ahb_regs/ahb_hrdata[7]``
     - 6
     - +681.6 ps

Hold with ideal clocks was +17.6 ps on clk_core and +41.2 ps on clk_fabric.
The clk_core paths fail by class as follows (run 02d, endpoints).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Failing endpoints
   * - ``u_list_dist``
     - slice ``lin_*``
     - 997
   * - ``u_rsp_xbar``
     - ``u_rsp_xbar``
     - 427
   * - ``u_result``
     - ``u_result`` and ``res_tdata``
     - 263
   * - ``u_fill_dist``
     - slice ``fill_*``
     - 228
   * - ``u_list_dist``
     - ``u_list_dist``
     - 176
   * - ``u_req_xbar``
     - ``u_req_xbar``
     - 151
   * - ``u_core_reset``
     - registers across the strip
     - 174
   * - ``u_page_owner``, ``u_query``
     - slice ``cfg_*``
     - 135
   * - others
     - 
     - 50

The goal of -44 ps is out of reach in this placement. The broadcasts from the
list distributor, the fill distributor, the page owner and the query unit to
all eight slices cross up to 1,400 um in one core cycle. On the flow's wire
estimate at SS a buffered wire costs about 140 ps a stage, with a stage every
115 to 160 um, which is close to 1 ns a millimetre. The
synchronous core reset fans out from one synchronizer to registers along the
whole strip in the same way. These paths need a register stage on the way (in
the RTL) or a shorter span, which placement alone cannot give. Note that the
wire estimate uses one resistance for every layer (32.3 ohm/um), which is
about 2.7 times that of M6 and M7, so the long wires are pessimistic here.

Scan
----

``flow/scripts/scan_swap_top.tcl`` runs after the floorplan. It swapped
25,394 flops for SDFH flops and moved the SE pin of all 384 clock gates to
``scan_en``. The 18 flops of the nine reset synchronizers
(``DFFASRHQNx1``) keep their type, since the kit has no scan flop with an
asynchronous set or reset, and test mode passes each reset pin through. The
list is in ``reports/.../scan_unswapped.txt``:

``u_core_reset/u_sync``, ``u_fabric_reset``, ``u_core_seen``,
``u_fabric_link_reset``, ``u_core_link_reset``, ``u_ahb_gate/u_sync``,
``u_list_gate/u_sync``, ``u_fill_gate/u_sync``, ``u_result_gate/u_sync``
(``stages[0]`` and ``stages[1]`` of each).

``flow/scripts/scan_stitch_top.tcl`` runs after global placement. It checks
that chain c (0 to 7) runs from ``scan_in[c]`` through ``scan_in[c]`` and
``scan_out[c]`` of ``u_slice_0`` to ``u_slice_7`` to ``scan_out[c]`` (the RTL
connects them). It then stitches the top's own flops by clock domain, east
through the spine in 5 um columns and back west through the north channel, so
that both ends stay at the west edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - Estimated length
   * - 0 to 7
     - slices
     - through each slice's chain c
     - 
   * - 8
     - clk_core
     - 25,340 (24,177 spine, 1,163 north channel)
     - 65,909 um
   * - 9
     - clk_fabric
     - 54
     - 130 um

The chain check was seen to fail when ``u_slice_3/scan_in[2]`` was cut from its
net in a test session (``chain 2 does not run from u_slice_2/scan_out[2] to
u_slice_3/scan_in[2]``).

Early sign-off
--------------

``make -f flow/flow.mk top-early`` on the new netlist gave SIGNOFF PARTIAL::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    a netlist has no taps to judge
   PASS  constrained  19 of 19 items passed, 122 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_fabric_n
   PASS  exceptions   3 of 3 items passed, 122 s
   PASS  sdc          21 of 21 items passed, 123 s
   figures: timed_endpoints=61503 exceptions=20 excepted_endpoints=532 max_delays_ns=13.389

Open items
----------

Detail placement (``3_5_place_dp``) of run 02d was stopped by hand after 17
minutes without a result. The likely reason is the 3,197 buffers on the
slices, which must move up to 43 um to leave a slice, more than the
legalizer's limit of 100 rows (27 um). Buffering must keep off the slices
before the top can be legalized and routed.

The slice scan outputs fail setup to ``scan_out[7:0]`` in the functional mode
(8 endpoints), because the func SDC holds the scan ports to 40% of the core
period and chain c leaves ``u_slice_7`` at the east end for a pin at the west
end. The last flop of chain 8 fails to ``scan_out[8]`` for the same reason.
The reset input ``rst_core_n`` misses its one-period bound to the list gate's
synchronizer by 128.6 ps, for the same distance.

Clock tree, timing repair, routing and the shift mode were not run.
