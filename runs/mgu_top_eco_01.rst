Top ECO 01: repairs on the routed trial fp7, and the router's memory
====================================================================

The stage that this record calls the top ECO was later renamed post-route
repair (``make top-repair``, ``repair_top.tcl`` and ``repair_route_top.tcl``).

The ECO stage (``make top-eco``: ``eco_top.tcl``, then
``eco_route_top.tcl``) ran on the routed top of run ``mgu_top_route_09``
(trial ``fp7``), in a variant of its own (``fp7eco``, whose
``6_eco_input.*`` are links to ``fp7``'s ``6_final.*``), at 12 threads on
cores 0 to 11.

Repair on the extracted parasitics
----------------------------------

The stage reads the flow's extracted parasitics once for each corner. Its
first reports equal sign-off's timing checks of the same database (run
``mgu_top_route_09``: -87.8 ps setup, the same 1,267.6 ps slew at
``u_lin_tree/g_branch[0].copy_data[57]``):

.. code-block:: text

   worst slack max -87.8
   worst slack min -93.0
   clock_leaf_size: round 1, worst clock sink 177.8 ps, 867 nets over 55.0 ps, 250 drivers sized up
   [INFO RSZ-0034] Found 471 slew violations.
   [INFO RSZ-0038] Inserted 156 buffers in 307 nets.
   [INFO RSZ-0046] Found 109 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 115 hold buffers.
   [INFO RSZ-0094] Found 268 endpoints with setup violations.
   [INFO RSZ-0051] Resized 673 instances: 122 up, 0 up match, 0 down, 551 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -3.1
   worst slack min -49.3
   eco_top: 1191 cells new or resized
   eco_top: 1906 nets unrouted for rerouting

The repairs print ``EST-0027`` (no estimated parasitics, wire load
models): the nets that they change are timed without wires until they
are routed and extracted again, so -3.1 ps and -49.3 ps are the
resizer's own figures, not a measurement. The hold left is the list
inputs into the skid registers, as at every stage before. The clock-leaf
sizing at 55 ps (TT limit less a margin) found 867 leaf nets over it at
SS and sized 250 drivers; the rest hang on the largest clock gate
(ICGx5), for which there is no larger cell.

The router's memory
-------------------

In the first try, the detailed route ran in the same session as the
repairs, with both corners' parasitics loaded. At 10% of its first
iteration it held 45.2 GB (the whole route of run ``mgu_top_route_09``,
in a session of its own, peaked at 42.0 GB), a sign-off run beside it was
stopped by a memory watchdog, and the stage was stopped before the
kernel would have killed it. The stage now writes its database after the
incremental global route (``6_eco_grt.odb``, the guides in it) and routes
in a second session without parasitics (commit 5add256). The repair
session took 10 minutes (most of it reading the two parasitic files). In
the second session the router held 34 GB at 20% of its first iteration,
and it redoes that iteration over the whole die (about 40 minutes at this
pace), however few nets changed.

Second session: DRT-1231
------------------------

The second session's router stopped 23 minutes in, at 60% of its first
iteration (36.7 GB):

.. code-block:: text

   Completing 60% with 12501 violations.
   elapsed time = 00:23:19, memory = 36711.08 (MB).
   [ERROR DRT-1231] Pin u_rsp_xbar/g_alloc\[7\].u_alloc/g_slot\[3\].entries\[1\]\[15\]$_DFFE_PP_/D does not have access point
   Error: eco_route_top.tcl, 10 DRT-1231

That pin's net (``u_rsp_xbar/g_alloc[7].u_alloc/_3141_``) is one of the
nets that the ECO unrouted; the flop's other nets kept their wires.
Sign-off's notes give the cure: remove the named cell's wires too and
route again. ``eco_route_top.tcl`` now does so on each DRT-1231, at most
``ECO_ROUTE_RETRIES`` (4) times, with the pin taken from the router's
message (``utl::teeStringBegin``); the lookup of the pin and its cell's
nets was tried on the database of this run. In the next try the router
stopped at the same pin at the same point, and the new step did what it
should:

.. code-block:: text

   eco_route_top: DRT-1231 at u_rsp_xbar/g_alloc\[7\].u_alloc/g_slot\[3\].entries\[1\]\[15\]$_DFFE_PP_/D; 4 nets of its cell unrouted, retry 1 of 4

The retry was stopped in the router's first iteration, to leave the
machine to the last CI run of the session, so whether the unrouted cell
gains an access point is not known. If the same pin stops it again, the access is blocked by what
the ECO placed beside the flop, and the fix belongs in the repair
session (keeping new cells off that flop's pins), not in the router.

No routed ECO database exists yet, and nothing of the ECO has been timed.

Third try of the route (stage now named post-route repair)
----------------------------------------------------------

The route was run once more from the same global route (``6_eco_grt.odb``
of ``fp7eco``), at 8 threads on cores 0 to 7, with the flop's nets unrouted
before the first pass (``ECO_ROUTE_UNROUTE``, commit 4d3a270). This time the
router passed the point where it had stopped and finished its first
iteration:

.. code-block:: text

   eco_route_top: 4 nets of the cell of u_rsp_xbar/g_alloc\[7\].u_alloc/g_slot\[3\].entries\[1\]\[15\]$_DFFE_PP_/D unrouted before the first pass
   [INFO DRT-0267] ... elapsed time = 00:00:06, memory = 6116.81 (MB)       (pin access and track assignment done)
   [INFO DRT-0199]   Number of violations = 26303.
   [INFO DRT-0267] cpu time = 06:56:22, elapsed time = 00:56:37, memory = 33575.36 (MB), peak = 36326.88 (MB)

So the cell's own wires, not what the repair placed beside it, kept the pin
from an access point. The whole route took 66,136 violations after its
first iteration and converged in 17 (run ``mgu_top_route_09``); this route
starts from 26,303. The try was stopped in its second iteration to free
the machine for the trees of trials ``fp8`` and ``fp9`` (run
``mgu_top_cts_09``), so the repaired top is still not routed.

Memory: 6.1 GB up to the start of detailed routing, and 36.3 GB at the
peak of the first iteration at 8 threads, against 36.7 GB at 12 threads
in the same iteration of the second try and 42.0 GB for the whole route
at 12 threads. The thread count moves the peak little; the router's
shapes for the whole top set it.

Fourth try: routed, and timed by sign-off
-----------------------------------------

The route was run again from the same global route at 11 threads (cores 0
to 10, ``make`` stage ``repair_route_top.tcl``, commit 1352232), with the
flop's nets unrouted first. It ended with no violation, and the final
report and the GDS followed:

.. code-block:: text

   violations after each iteration: 26303 1739 1212 118 29 20 20 ... 0
   repair_route_top: 0 routing violations left
   Elapsed (wall clock) time: 1:33:03     peak 37.3 GB (first iteration)

.. image:: mgu_top_repair_01_routed.png

Sign-off's timing checks on the repaired top (``signoff run
signoff/mgu_top.toml -D results=.../fp7eco --only timing -j 8 --out
build/signoff/mgu_top_repair01_timing``), against the same checks on the
routed top before the repair:

.. list-table::
   :header-rows: 1

   * - Item
     - Before (route 09)
     - After the repair
   * - setup, func, SS
     - -87.8 ps, 144 endpoints, -3.66 ns
     - -501.1 ps, 50 endpoints, -2.89 ns
   * - output setup, func, SS
     - -10.1 ps, 8 outputs
     - -146.1 ps, 44 outputs
   * - hold, func, SS
     - -100.9 ps, 8 endpoints
     - -36.2 ps, 4 endpoints
   * - hold, func, FF
     - -89.2 ps, 109 endpoints
     - -48.7 ps, 64 endpoints
   * - slew pins over, SS
     - 374 (worst 1.268 ns)
     - 156 (worst 0.751 ns)
   * - clocks, sdc, constrained, exceptions
     - not finished
     - not finished (still running when the session ended)

.. code-block:: text

   fail setup/func/SS: -0.50113 ns, u_lin_tree/root_data[57]$_DFF_P_/QN to u_lin_tree/g_branch[0].copy_data[57]$_DFF_P_/D; 50 of 62496 endpoints miss, by 2.89 ns in all
   fail output_setup/func/SS: -0.14613 ns, u_result/res_tdata[500]$_DFFE_PP_/QN to res_tdata[500]; 44 of 894 endpoints miss
   fail hold/func/FF: -0.048692 ns, list_tdata[180] to u_list_dist/skid_beat[194]$_DFFE_PP_/D; 64 of 62487 endpoints miss
   fail slew/func/SS: 156 pins over; worst u_lin_tree/g_branch[3].copy_data[119]$_DFF_P_/D 0.7508 ns, wire80847/A 0.7356 ns

Hold, slew and the number of failing setup endpoints improve. The clock
and constraint checks of the same run had not ended when the session's
last CI run had to start, so this top has no port-skew or clock-slew
figure either. The worst setup paths
grow: the repair judged its new and resized cells on placement estimates
(EST-0027, since the changed nets had no extraction), and its buffers on
the list tree's hops and the result outputs landed on wires that the
router again laid low. The resizer's -3.1 ps is therefore not what the
routed database gives. The next step is a second round of the repair on
this database's own extraction, and layer limits for the long nets.
