Top route 11: trial fp10, the mended RTL placed, clocked and routed globally
============================================================================

Trial ``fp10`` builds the top from synthesis with the RTL of 13196e9
(record ``mgu_top_rtl_01``) and the flow of that commit, on the slice views
of the rebuilt slice (record ``mgu_slice_rebuild_01``), at 8 threads on
cores 5 to 12:

.. code-block:: text

   make top-slice-views TOP_CPUS=5-12
   make top-place top-dp top-cts top-grt TOP_VARIANT=fp10 TOP_CPUS=5-12 TOP_THREADS=8

.. image:: mgu_top_route_11_placed.png

The placed strip (``make top-image``): the list distributor in the north
channel, the crossbars along the spine, the result bank at the south edge
and the register file at the west end, as in earlier trials.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min
     - 79,892 cells (79,891 before the mend); SDC, constraint and
       exception checks of ``--early`` pass (21, 12 and 2 items)
   * - Floorplan and placement
     - 15 min
     - 35% of the core; 28,639 flops swapped to scan, 16 synchronizer
       stages left off the chains; at SS on placement parasitics with
       ideal clocks clk_core -100.1 ps on 4 endpoints (TNS -127.2 ps,
       ``u_lin_tree/root_control`` to ``g_branch[0].copy_control``, 12
       stages), hold +0.9 ps; clk_fabric +761.8 ps
   * - Tree and repair
     - 14 min, 3.4 GB
     - 42 trunk buffers, 8,123 sinks over 16 taps; port registers within
       27.0 ps of the mean on placement parasitics (111 delay buffers);
       setup -86.6 ps and hold -74.8 ps after repair
   * - Global route and repair
     - 2 h 13 min, 10.5 GB
     - 0 overflow, 3,598,465 um; setup repair from 84 failing endpoints
       to +0.1 ps in 103 s; hold repair 483 buffers in 4,172 s, ending at
       -30.2 ps (TNS -239.8 ps) with its worst endpoint
       (``u_req_xbar/g_alloc[5].u_alloc/g_slot[0].entries[0][1]/SI``)
       unchanged from the first iterations

The placement misses the placement target of -44 ps by 56 ps on four
endpoints of the list tree's west hop; the repairs after the tree and
after the global route take setup to met on their parasitics.

The hold repair at global route is meant to stop after
``TOP_GRT_HOLD_MOVES`` (500) moves (``pre_grt_top.tcl``), but the
resizer's ``-max_iterations`` did not bind its hold loop: it ran past 930
iterations, adding about one buffer an iteration with the total slack
unchanged for the last 700. Route 10 saw the same plateau at -30.5 ps on
a scan input of another allocator of the same crossbar. The cap needs another bound
(``-max_buffer_percent`` or ``-max_passes``, not tried); the flow was left
as it is, so that ``fp10`` rebuilds from this commit.

Not run
-------

The detailed route (about 1 h 45 min and 40 GB at 14 threads on trial
``fp9``) did not fit before this record was closed, so ``fp10`` has no
routed database, no sign-off timing and no post-route repair yet. The
global-route database ``5_1_grt.odb`` is kept for the detailed route.
