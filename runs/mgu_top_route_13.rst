Top route 13: trial fp11, the top built again from synthesis on the RTL of 58d0e83
==================================================================================

Trial ``fp11`` builds the top from synthesis with the RTL of 58d0e83
(records ``mgu_top_rtl_01`` and ``mgu_top_rtl_02``), on the slice views of
the rebuilt slice, at 8 threads on cores 0 to 7. Synthesis, floorplan,
placement and the tree ran with the flow of 58d0e83; the global route with
that of 5f3ec48, whose only change is the hold margin of the repair after
global routing (``TOP_GRT_HOLD_MARGIN``, 0 ps):

.. code-block:: text

   make top-place top-dp top-cts top-grt TOP_VARIANT=fp11 TOP_CPUS=0-7 TOP_THREADS=8
   make top-timing top-image TOP_VARIANT=fp11 TOP_CPUS=8-11 TOP_THREADS=4

.. image:: mgu_top_route_13_placed.png

The placed strip (``make top-image``), laid out as ``fp10``'s: the list
distributor in the north channel, the crossbars along the spine, the
result bank at the south edge and the register file at the west end.

The detailed route of ``fp10`` and the first session of its post-route
repair (``fp10r``, record ``mgu_top_route_12``) were for the RTL of
13196e9; ``fp10r``'s route was not resumed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min
     - 79,895 cells (``signoff --only size`` passes; ``fp10`` had 79,892 by
       the flow's count); the register file's new ``core_in_reset``
       register and the two stages of ``u_core_seen`` replace the two
       stages of ``u_core_state_sync``
   * - Floorplan and placement
     - 14 min
     - 28,638 flops swapped to scan, 18 reset synchronizer stages left
       off the chains (16 on ``fp10``); at SS on placement parasitics with
       ideal clocks clk_core -11.7 ps on 4 endpoints (TNS -31.6 ps,
       ``u_rsp_xbar/g_spine[7].u_first/data_out[72]`` to
       ``u_req_xbar/g_alloc[7].u_alloc/queue_credit[11]``, 21 stages),
       hold +0.9 ps; clk_fabric +756.8 ps
   * - Tree and repair
     - 27 min, 3.4 GB
     - 42 trunk buffers, 8,056 sinks over 16 taps; no clock pin on no net
       (``clock_sink_check``); port registers from 56.5 ps to within
       24.5 ps of the mean on placement parasitics (201 delay buffers);
       setup -24.8 ps (TNS -512.9 ps) and hold -99.9 ps (TNS -7.46 ns,
       ``u_list_dist/skid_beat[6]``) after repair; the setup repair took
       15 min (5 min on ``fp10``)
   * - Global route and repair
     - 1 h 56 min, 10.3 GB
     - 0 overflow in the first route (3,584,916 um, 21 min); the slew
       repair (611 buffers in 458 nets, 55.6 min) and each incremental
       route after it end with the router's congestion warning (GRT-0115),
       which ``fp10``'s did not give, and no congestion report was written;
       setup repair from 88 failing endpoints (-61.6 ps) to +0.1 ps in
       223 s; hold repair to 0 ps over 304 endpoints in 1,608 s, TNS from
       -3,872 to -163.1 ps, ending at -78.7 ps with its worst endpoint
       (``u_list_dist/skid_beat[10]``, behind the ``list_`` pins)
       unchanged from the tenth iteration. The resizer's summary reports 2
       hold buffers, although its table's buffer column reached 81; the
       count was not taken from the database

Against ``fp10`` the placement now meets the placement target of -44 ps,
and the tree's repair ends 62 ps closer on setup and 25 ps further on
hold. The RTL change itself touches only the register file and the query
sequencer's BUSY, so the difference is mostly that of another placement
of the same netlist; it was not traced further.

The tree's setup repair and the global route's slew repair (``repair_design``,
55.6 min against 27 min on ``fp10``, 611 buffers in 458 nets) each took
about twice ``fp10``'s time on about the same work; the cause was not
looked for.

Detailed route
--------------

From the kept global route, alone on the machine:

.. code-block:: text

   make top-route TOP_VARIANT=fp11 TOP_CPUS=0-13 TOP_THREADS=14
   make top-final top-gds TOP_VARIANT=fp11 TOP_CPUS=0-13 TOP_THREADS=14

.. code-block:: text

   violations by iteration: 48,796  7,016  4,829  122  5  0
   iteration 0: 43 min 19 s, iteration 1: 52 min 53 s
   detailed_route 2 h 0 min; whole step 2 h 7 min 13 s, peak 41.3 GB (RSS), 14 threads
   total wire length 3,351,429 um; 0 antenna violations

.. image:: mgu_top_route_13_routed.png

The routed strip (the flow's final routing picture, scaled).

Against ``fp10`` (record ``mgu_top_route_12``) the first iteration starts
from about the same count (48,542) and the step ends 17 minutes sooner;
the global route's congestion warning left no mark on the detailed route.

Checks on the routed top
------------------------

After the final database, on cores 0 to 7:

.. code-block:: text

   SCAN_CPUS=0-3 tests/scan/run.sh --slice .../mgu_slice/base/6_final.odb --top .../fp11/6_final.odb
     scan trace: 78414 flops on 10 chains; longest core chain 8710 flops, 0.04% above the mean (limit 15%)
     scan sim: 52261 cycles in 13.3 s; scan: 10 passed, 0 failed; scan: PASS
   signoff run signoff/mgu_top.toml --only structure,crossings,placement,grid -j4 -D results=.../fp11
     PASS  structure    7 of 7 items passed
     PASS  placement    4 of 4 items passed

The same run's crossings and grid checks had not ended after 21 minutes
and were stopped, to leave the machine to the project's CI run; equiv,
rtl, routing, macros, drc, lvs, power, ir and the timing and clock checks
were not started on ``fp11``.

The clock pin that ``fp10``'s tree left on no net has no counterpart
here: the structure check finds no undriven pin, and every chain shifts.

Sign-off's drop analysis, tried again
-------------------------------------

``signoff run signoff/mgu_top.toml --only power,ir -j4`` on ``fp10``'s final
database (sign-off 1.6d), to try the ``ir`` tool row again, stopped after
7 minutes in its activity run:

.. code-block:: text

   ERROR power   0 of 1 items passed
     error run: the workload test=workload fails on the final netlist: BENCH FAIL: 20 errors in workload
   OPEN  ir      0 of 1 items passed (the same error)

Every error is a wrong payload in lane 6 (``query 0 lane 6 position
00000c08: payload bfabd2e75a5aa9a5, expected fffff3f75a5aa9ad``), the lane
of ``u_rsp_xbar/g_alloc[6]``, whose nine registers have no clock on that
netlist (record ``mgu_top_route_12``). The row stays as it was, to be
tried again on ``fp11``.

Not run
-------

The post-route repair, sign-off's timing and clock checks, flat timing,
the top's own physical checks and a whole sign-off run have not run on
``fp11`` at this record's commit; the routed database is kept for them.
