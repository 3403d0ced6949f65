Top route 05: the clock trunk, the slices hung in two passes, and M7 over the slices
===================================================================================

This run rebuilt the top on a new machine from synthesis (the netlist of
the clean-clone CI run of commit c45315b) through the floorplan, global and
detail placement (``make top-floorplan top-place top-dp``, 5 threads on
cores 0 to 4), then tried two clock trees (``make top-cts
TOP_FIRST_PASS=1``: setup repair capped at 150 moves, no hold repair) and
went on to global routing. The slice views came from the slice's
``4_cts.odb`` of run ``mgu_slice_route_05`` (placement parasitics with the
built tree, propagated clock; ``make top-slice-views
TOP_SLICE_DB=.../4_cts.odb TOP_SLICE_SPEF=``), since the slice was being
routed at the same time. Flow files: the trunk (``clock_trunk_top.tcl``)
and the two-pass hang (``slice_clock_hang_top.tcl``) of commit 77438c2;
trial 1 ran an earlier state of them (the root at the trunk's height, the
hang in one pass), as described below.

Tree trial 1: the trunk
-----------------------

``clock_trunk_top.tcl`` builds a balanced binary trunk before the tree
builder: a root buffer, four levels of branches along the strip (edges of
404, 202, 101 and 50.5 um, repeated every 101 um at most, BUFx24), and
sixteen taps (BUFx16f) at x = (2j + 1) W / 32; each clk_core sink moves to
the tap of its sixteenth of the strip, and the tree builder builds under
each tap (``-clk_nets``):

.. code-block:: text

   clock_trunk_top: 6937 sinks, trunk at y = 120.6 um
   clock_trunk_top: 41 trunk buffers; sinks per tap: 89 359 321 174 262 599 1063 1012 1145 722 428 130 180 257 176 20
   [INFO CTS-0001] Running TritonCTS with user-specified clock roots: clk_trunk_tap_0_out ... clk_trunk_tap_15_out clk_fabric.
   slice_clock_hang_top: 28615 top registers, clock arrival 107.0 to 1090.8 ps, median 885.0 ps; slice pins aimed at 600.3 ps
   worst slack max -697.7          (before repair)
   worst slack max -357.7          (after 150 moves)
   tns max -40221.9
   worst slack min -247.0          (no hold repair)

Read on the built tree (``4_1_cts_tree.odb``, SS, placement parasitics,
clock wires on M5), the trunk's outputs arrive at: root 124.9 ps, first
level 367 to 371 ps, second 492 to 498 ps, third 554 to 565 ps, taps 587 to
617 ps. The root stood at the trunk's height, so the port's own driver took
125 ps over the 120 um up to it. The trunk costs about 0.6 ps a micron (a
BUFx24 every 101 um on M5 takes about 60 ps), and the trees under the taps
add 250 to 330 ps (registers' median per sixteenth 786 to 930 ps, the
clock gates 80 to 130 ps ahead of their registers). The median came down
from 1,035 ps (run ``mgu_top_route_04``) to 885 ps only: the strip's length
sets most of the insertion delay, whatever the tree.

Five of the eight slice pins arrived 92 to 142 ps ahead of their aim: the
hang's stub fit (0.45 ps a micron plus 0.0025 ps a square micron, from the
old tree's leaves) overestimates the stub from a trunk net.

Tree trial 2: the root at the port, the hang in two passes
----------------------------------------------------------

The root now stands in the first row above the port, with a riser buffer
up to the trunk, and the hang measures each slice pin after its first pick
and picks again with the driver delay corrected by that pin's error:

.. code-block:: text

   clock_trunk_top: 42 trunk buffers; sinks per tap: (as above)
   slice_clock_hang_top: 28615 top registers, clock arrival 107.0 to 1071.9 ps, median 866.0 ps; slice pins aimed at 581.3 ps
   slice_clock_hang_top: u_slice_0/clk_core arrives at 543.9 ps (aim 581.3)
   slice_clock_hang_top: u_slice_1/clk_core arrives at 578.6 ps (aim 581.3)
   slice_clock_hang_top: u_slice_2/clk_core arrives at 678.6 ps (aim 581.3)
   slice_clock_hang_top: u_slice_3/clk_core arrives at 579.1 ps (aim 581.3)
   slice_clock_hang_top: u_slice_4/clk_core arrives at 539.7 ps (aim 581.3)
   slice_clock_hang_top: u_slice_5/clk_core arrives at 573.0 ps (aim 581.3)
   slice_clock_hang_top: u_slice_6/clk_core arrives at 678.5 ps (aim 581.3)
   slice_clock_hang_top: u_slice_7/clk_core arrives at 569.7 ps (aim 581.3)
   worst slack max -658.1          (before repair)
   worst slack max -357.7          (after 150 moves)
   tns max -23851.0
   worst slack min -247.0          (no hold repair)

Six pins now lie within 42 ps of the aim; slices 2 and 6 came 97 ps late,
because their second pick was a tree net under a tap, whose stub the first
pass's error (taken from a trunk net) does not describe. Against run
``mgu_top_route_04`` (flow of ef8e46d, no trunk): worst setup -357.7 ps
against -386.4 ps, total -23.9 ns against -44.3 ns, hold -247.0 ps against
-223.0 ps, both without hold repair.

``make top-paths TOP_PATHS_DB=4_cts.odb`` (SS, placement parasitics; this
script then estimated the clock wires with the platform's average layer,
not M5, and read the port budgets before the parasitics, which made the
input paths about 110 ps worse than the tree step's own report: see run
``mgu_top_route_06``) grouped 282 endpoints below -44 ps:

.. code-block:: text

   -382.2 ps     1  res_tready -> u_result/_6172__split3/ENA
   -376.1 ps     7  res_tready -> u_result/res_tkeep[]
   -332.4 ps     5  res_tready -> u_result/out_valid_copy[]
   -331.4 ps     5  res_tready -> u_result/skid_keep[]
   -177.9 ps     1  u_list_dist/head_cost[] -> u_list_dist/_8631__split3/ENA
   -133.7 ps    20  u_list_dist/returned[] -> u_list_dist/credit[]
   -133.6 ps    19  g_slice_inputs[].u_fill_tree/root_data[] -> g_slice_inputs[].u_fill_tree/data_out[]
   -118.9 ps    55  u_list_dist/head_cost[] -> u_list_dist/credit[]
   -111.6 ps     1  u_core_reset/trunk_n -> u_core_reset/column_rst_n[]
    -92.3 ps     9  fill_tvalid -> u_fill_dist/accept_count[]

77 of the 282 start at ``res_tready`` and 93 at ``u_list_dist/head_cost``. The input's budget is 40% of the
period from the mean clock arrival, and the path then crosses from the
pin to the result register bank, which the floorplan places midway between
the base and ECO result pins, through a chain of five BUFx12f (about
300 ps of wire, in the first trial's worst path) before the skid registers
and the result lanes' clock-gate enables. No placement or tree brings that
within the period; the owner is an RTL change with this report as its
reason (a register stage for ``res_tready`` at the pins, ahead of the
skid), which is not made here.

M7 over the slices in global routing
-------------------------------------

The nine nets that overflowed over the slices in runs ``mgu_top_route_01``
to ``_04`` find no M7 capacity there, although the slice's abstract holds
obstructions on M1 to M6 only (read from ``mgu_slice.lef``: one OBS
rectangle a layer, M1 to M6). A scratch OpenROAD session read the floorplan
database (``2_floorplan.odb``), removed every signal net, added one
two-pin test net across slice 1 and ran ``global_route`` with the flow's
layer settings (M2 to M7, adjustment 0.25); its resource table:

.. code-block:: text

   layer   original resources: with slices   slices removed   with slices, M2 to M8
   M5                     10,498,296          15,318,216
   M6                      7,349,808          10,955,776
   M7                      7,798,313          11,195,817        9,278,185
   M8                              -                   -        7,975,657 (same without slices)

With the slices placed, M7 loses the same 30% of its resources as M5 and
M6, which is the slices' share of the strip: M7 over every slice is
counted as fully blocked. Removing the slice master's M6 power pins or the
power grid's special wires did not give it back; allowing M8 gave back
part of it. So the global router blocks M7 over the slices by a rule of
its own, not from the abstract; which rule was not found (the router's
source is not on this machine).

The other global router in OpenROAD (``global_route -use_cugr``), on the
same test, took the net straight over the slice on M7 (its guide: M1 to
M6 at each pin, M7 from y = 140.2 to 240.5 um). On the whole top (``make
top-grt TOP_FIRST_PASS=1 TOP_GRT_CUGR=1``, trial 2's tree, 11 min 42 s,
5.7 GB) it left far more overflow than the default router:

.. code-block:: text

   Stage 1: Pattern routing.              Nets with overflow: 62904.
   Stage 2: Pattern routing with detours. Nets with overflow: 54888.
   Stage 3: Maze routing on sparsified graph.   Nets with overflow: 46137.
   Total wire overflow:   23631

Where it finds that overflow was not read. This is not resolved: the nine nets keep their overflow (``-allow_congestion``) for the
detailed router, which reads the abstract and may use M7.

Global routing
--------------

``make top-grt TOP_FIRST_PASS=1`` on trial 2's tree (no repair, 5
threads, 19 min 38 s, 9.6 GB) ended as in run ``mgu_top_route_04``, the
overflow on the same kind of nets over the slices:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3            10541404       1222881           11.60%             0 /  1 / 152
   M4             8107133       1676611           20.68%             1 /  0 /  3
   M5             7788928        334498            4.29%             0 /  1 / 1216
   M6             4975417        628833           12.64%             4 /  0 / 132
   M7             5262535         18435            0.35%             0 /  0 /  0
   Total         44957212       6196972           13.78%             5 /  2 / 1503

Detailed routing was not started: the overflow stands, setup is far from
met, and run ``mgu_top_route_04`` showed a first iteration of over two
hours at this size.
