Top route 09: the placement fixes routed, clock leaves sized, port registers aligned
=====================================================================================

The ECO stage that this record names was later renamed post-route repair
(``make top-repair``).

Trial ``fp7`` took main's RTL (the placement fixes of run
``mgu_top_place_07``, merged in commit 828f9c9) from synthesis to a
routed database with the flow of commits 1ec1f36 (placement), a779404
(tree) and 7c6b9ab (global routing), at 12 threads on cores 0 to 11, with ``TOP_SETUP_MOVES=400`` after the tree and,
unlike run ``mgu_top_route_08``, the flow's own repair after global
routing (``TOP_GRT_REPAIR=1``). It answers the misses of that run's
sign-off: the scan ports without buffers, clock slew behind the clock
gates, the port registers' spread, and signal slew and hold that the flow
had repaired on placement parasitics only.

Placement
---------

Synthesis and placement took 20 minutes. Placed timing at SS (``make
top-timing``, ideal clocks) meets the placement target, as trial ``pt4``
of run ``mgu_top_place_07`` did on the same RTL:

.. code-block:: text

   clk_core setup WNS 9.9 ps, TNS 0.0 ps, 0 failing endpoints
   clk_core worst path u_result/res_tdata[568]$_DFFE_PP_/QN -> res_tdata[568], 3 stages
   clk_core hold WNS 0.8 ps (ideal clocks)
   clk_fabric setup WNS 757.9 ps, TNS 0.0 ps, 0 failing endpoints

The scan ports that ``buffer_ports`` skips (their nets come from the
stitch, and the scan-out gates sit under case analysis) now get a BUFx4
at their pins before legalization (``pre_dp_top.tcl``):

.. code-block:: text

   pre_dp_top: buffered 12 scan ports at their pins

.. image:: mgu_top_route_09_placed.png

The placed top (``make top-image``), cells coloured by unit: the list
distributor in the north channel (red), the response and request
crossbars in the spine below the middle slices (green and blue), and the
result lanes' buffers in blocks along the south edge east of the middle
(orange), with their port buffers at the pins below them.

Clock tree
----------

Two steps are new after the tree (``cts_top.tcl``). The slice's leaf
sizing (``clock_leaf_size.tcl``) runs at 45 ps at SS on placement
parasitics, and the port registers that lie more than 36 ps before the
latest ones are moved behind a BUFx4 on their own leaf net
(``port_skew_top.tcl``). Tried on the tree of run ``mgu_top_route_08``,
aiming the port registers at their mean left the late ones 57.9 ps from
it, since only early registers move; a window below the latest ones
brought the spread to 48.4 ps with a 40 ps window.

The first try of this run sized every clock net's driver after the taps
were balanced. It sized 796 drivers, the trunk's among them, and the
step was stopped; the leaf sizing now runs before the balance and sizes
only clock gates and the tree builder's leaf buffers:

.. code-block:: text

   clock_leaf_size: round 1, worst clock sink 227.5 ps, 731 nets over 45.0 ps, 472 drivers sized up
   clock_leaf_size: round 4, worst clock sink 227.5 ps, 692 nets over 45.0 ps, 0 drivers sized up
   clock_balance_top: taps' mean register arrival 888.1 to 907.1 ps
   port_skew_top: 1749 port registers
   port_skew_top: round 1, worst 51.0 ps from the mean, 66 leaf nets with early port registers
   port_skew_top: round 5, worst 25.8 ps from the mean, 0 leaf nets with early port registers
   port_skew_top: 103 delay buffers added on port registers' leaf nets

692 leaf nets stay over 45 ps at SS because their drivers are already
the largest clock gate (ICGx5), up to 197.1 ps (``u_fill_dist``) and 139
ps (the response crossbar's slots), where a gate's registers lie far
apart. Setup repair after the tree, capped at 400 moves, then hold
repair:

.. code-block:: text

   repair_timing (setup): -235.0 ps to -22.2 ps, end TNS -955.9 ps, 126 endpoints
   [INFO RSZ-0032] Inserted 4815 hold buffers.
   worst slack max -22.4
   tns max -1455.5
   worst slack min -104.2

The hold that is left is the list inputs into the list distributor's
skid registers (``u_list_dist/skid_beat``), whose clock arrives after the
clock gate that loads them, against an input held from 0 ps of the mean
arrival.

Global routing and repair
-------------------------

Global routing over the slices' routing view ended with no overflow after
ten extra iterations (route 08 needed three):

.. code-block:: text

   M2   8281930  2167241  26.17%   0 / 0 / 0
   M6   4980747   813346  16.33%   0 / 0 / 0
   M7   7554695   110570   1.46%   0 / 0 / 0
   Total 47254837 6019142 12.74%   0 / 0 / 0

The repair on global-routing parasitics found 125 slew violations (138
buffers), repaired setup from -32.9 ps (309 endpoints) to +0.034 ps, and
then worked through the 861 endpoints with hold misses for 53 minutes
(3,195 s for the whole repair), one endpoint an iteration, but inserted
only 30 buffers:

.. code-block:: text

   final |     111 |     429 |       15 |      0 |     1 |    -0.0% |    0.034 |   -43275.7 |        0.0 |      0 | u_lin_tree/g_branch\[0\].copy_data\[93\]
   final |       0 |      30 |            0 |    +0.1% | -78.503 | -271.248 | u_list_dist/skid_beat[10]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stage took 1 h 40 min (peak 10.7 GB), four times the global route
alone. The list inputs' hold into ``u_list_dist/skid_beat`` is the same
miss as after the tree: those registers are clocked about 80 ps after the
port registers' mean, through the clock gate that loads them, and the
inputs are held only from 0 ps of that mean. Moving that clock gate's
clock input up the tree, as the slices' clock pins are hung, would meet
it without delay cells; that is left to the next run.

ECO stage
---------

The ECO on a routed database (``eco_top.tcl``, ``make top-eco``) was tried
on the routed top of run ``mgu_top_route_08``. Its reads of the extracted
parasitics, one for each corner, gave sign-off's figures (setup -155.0
ps, FF hold -84.1 ps, 6,248 pins over the slew limit). Its first try
stopped in the incremental global route:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The incremental mode had been started with ``-allow_congestion``; started
without it, the same kind of edits (2,349 cells new or resized, 2,706
nets unrouted) routed globally, and a third try with every repair
(1,526 slew buffers, 575 hold buffers, setup -155.0 to -79.4 ps, 4,150
cells new or resized, 4,972 nets unrouted) reached detailed routing. That
try was stopped in the router's first iteration, at 29 GB and rising,
beside this run's global routing: the ECO's detailed route needs the
machine to itself. Its run time is not known yet.

Detailed routing
----------------

Detailed routing (``make top-route``, 12 threads) started from the
repaired global route with more violations to clear than run
``mgu_top_route_08`` had, and then converged:

.. code-block:: text

   iteration 0:  66,136 violations in 43 min (route 08: 48,413 in 37 min)
   iteration 1:  18,191 in about 50 min (route 08: 8,197 in 39 min)
   iterations 2 to 13: 15,453, 2,352, 908, 499, 266, 176, 119, 63, 18, 11, 3, 3
   Command terminated by signal 9
   Elapsed time: 2:26:14[h:]min:sec. ... Peak memory: 41568964KB.

In its fourteenth iteration, with three violations left, the router was
killed by the kernel for memory (35.8 GB resident), because a CI run had
been started beside it on cores 12 to 14. No routed database was written,
so the route has to be run again; beside it nothing larger than a few GB
may run (the router peaked at 41.6 GB).

Detailed routing, second try
----------------------------

The route was run again from the same global route, alone on the machine
(12 threads on cores 0 to 11, flow of commit 3f51e24). At a fixed thread
count it repeated the first try iteration for iteration, and then ended:

.. code-block:: text

   violations after each iteration: 66136 18191 15453 2352 908 499 266 176 119 63 18 11 3 3 1 1 0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3468550 um.
   Total number of vias = 1628947.
   Elapsed time: 2:30:46[h:]min:sec. ... Peak memory: 41978384KB.

Seventeen iterations, 2 h 31 min, 42.0 GB at the peak. Fill, the final
database and its extraction (``make top-final``, with the final report's
lumped drop analysis left out, commit 160806d) took 4.5 minutes, and the
GDS (``make top-gds``) 46 seconds.

.. image:: mgu_top_route_09_routed.png

The routed top (``flow/scripts/image_top.py`` on ``6_final.def``), cells
coloured by unit as in the placed picture above.

Scan shift on the routed top
----------------------------

``tests/scan/run.sh`` with the routed slice of run ``mgu_slice_route_06``
and this routed top traced ten chains (eight through the slices, 6,208
to 6,224 flops each; chain 8 in ``clk_core`` with 28,576 flops; chain 9 in
``clk_fabric`` with 54) and shifted through all of them:

.. code-block:: text

   scan trace: 78406 flops on 10 chains
   scan sim: 171457 cycles in 37.8 s
   scan: 10 passed, 0 failed
   scan: PASS

Sign-off timing and placement checks
------------------------------------

``signoff run signoff/mgu_top.toml -D results=.../fp7 --only
timing,placement -j 8 --out build/signoff/mgu_top_route09_timing`` (so no
verdict; commit 160806d). Placement, parasitics and corners pass; slack and
electrical stay open:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 250 s
   OPEN  electrical   7 of 13 items passed, 1882 s
   OPEN  slack        28 of 36 items passed, 1890 s
   fail setup/func/SS: -0.087812 ns (at least 0), u_lin_tree/root_data[210]$_DFF_P_/QN to u_lin_tree/g_branch[0].copy_data[210]$_DFF_P_/D; 144 of 62496 endpoints miss, by 3.659 ns in all
   fail output_setup/func/SS: -0.010121 ns (at least 0), u_result/res_tdata[233]$_DFFE_PP_/QN to res_tdata[233]; 8 of 894 endpoints miss, by 0.03717 ns in all
   fail hold/func/SS: -0.10094 ns (at least 0), list_tkeep[18] to u_list_dist/skid_beat[10]$_DFFE_PP_/D; 8 of 62487 endpoints miss, by 0.2639 ns in all
   fail hold/func/FF: -0.089163 ns (at least 0), list_tkeep[18] to u_list_dist/skid_beat[10]$_DFFE_PP_/D; 109 of 62487 endpoints miss, by 1.012 ns in all
   fail slew/func/SS: 374 pins over; worst u_lin_tree/g_branch[0].copy_data[57]$_DFF_P_/D 1.268 ns (at most 0.32)

Against run ``mgu_top_route_08`` (-155.0 ps on 522 endpoints, -19.63 ns;
hold -77.2 ps at SS on 133 and -84.1 ps at FF on 606; 6,231 slew pins),
setup and the slew count improve by far, and every port now has its
buffer. What is left:

- Setup: the list tree's hop from the root (clocked from tap 8, mid-strip)
  to the west branch copy (tap 1) crosses about 700 um through five
  repeaters, the last three BUFx3, for 674 ps of data delay; the copies'
  nets with the worst slew (1.27 ns at ``g_branch[0].copy_data[57]``) sit
  on the same hop. The flow repaired slew on global-routing parasitics
  only; the extracted wires are slower.
- Hold: the list inputs into the list distributor's skid registers are
  held from the reference register's clock (0.77 ns into the cycle at SS)
  and reach ``skid_beat`` at 0.86 ns, while its clock comes through the
  gate that loads it about 80 ps after the port registers' mean. At FF
  109 endpoints miss: 42 in the list distributor, 23 in the response
  crossbar, 9 each in the request crossbar and the list tree, 17 in the
  page-fill trees, and a few elsewhere.

The clock checks (``clocks``) and the SDC checks had not ended after 55
minutes (they took 2 h 13 min in run ``mgu_top_route_08``), when a memory
watchdog stopped the run to keep the ECO's router alive (run
``mgu_top_eco_01``); so this trial has no port-skew or clock-slew figure
from sign-off.

What is not yet run
-------------------

No whole sign-off run has been made on this trial, so it has no verdict,
no drop, DRC or LVS figure of its own; flat timing has not run on it.
