Top route 07: the first routed top, its GDS and its first whole sign-off run
==========================================================================

This run took the tree of run ``mgu_top_route_06`` (netlist synthesized
from the RTL of commit c45315b, flow of commit 6260dbe, ``TOP_FIRST_PASS=1``:
setup repair capped at 150 moves and no hold repair) through global and
detailed routing, fill, the final report and the GDS, and then ran
``signoff`` whole on it, however dirty, so that every miss of the top is
known. A second global route tried the routing view of the slices on the
tree of trial ``fp4`` of run ``mgu_top_cts_08``.

Global routing by resistance
----------------------------

``make top-grt TOP_FIRST_PASS=1 ENABLE_RESISTANCE_AWARE=1`` (5 threads,
19 min, 9.8 GB) routed the long nets by resistance. M7's demand rose from
18,435 to 144,128 against run ``mgu_top_route_05``, and the overflow stayed
on the same nine nets over the slices:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             8281795       2307678           27.86%             0 /  0 /  0
   M3            10541404       1164044           11.04%             0 /  1 / 154
   M4             8107133       1593304           19.65%             0 /  0 /  0
   M5             7788928        266702            3.42%             0 /  1 / 1214
   M6             4975417        719345           14.46%             5 /  0 / 173
   M7             5262535        144128            2.74%             0 /  0 /  0
   Total         44957212       6195201           13.78%             5 /  2 / 1541

Detailed routing
----------------

``make top-route TOP_DRT_ITERATIONS=1`` (two iterations, 11 threads on
cores 0 to 10) took 1 h 29 min and 40.7 GB at its peak, against a first
iteration of over two hours at 13 threads in run ``mgu_top_route_04``:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 42551 violations.
   [INFO DRT-0199]   Number of violations = 58828.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 12554.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    394      0    276      0     56      0     80      0
   EOL                  0    572      0    249      0    345      0     42      0      7      0      0
   Metal Spacing       14    238      0   1242      0    278      0     25      0     17      0      3
   Recheck             30   1043      0    764      0     98      0      6      0      1      0      0
   Short                0    558     33    446      9    424      4     25      0     18      0      0
   eolKeepOut           0   2487      0    872      0   1666      0    195      0     36      0      0

Most are on M2 to M4 in the spine under the middle slices, where the
crossbars sit (picture below), and the iterations were capped, so the
router had not converged. The wire is 3.56 mm (M2 1.30, M3 0.69, M4 0.94,
M5 0.16, M6 0.40, M7 0.08 mm) with 1.57 M vias. Fill took 25 s, the final
report 30 min (extraction and the flow's own drop analysis: 1.83% on VDD
and 1.68% on VSS at SS, fed over every top strap), the GDS 5 min (369 MB).

.. image:: mgu_top_route_07_routed.png

The routed strip as the final report draws it, with the detailed router's
markers (white) in the spine and around the result lanes.

Global routing over the slices' routing view
--------------------------------------------

The global router charges a macro's obstruction on one layer against the
layer above as well, in full where that is the top routing layer. A
one-factor study on the floorplan database (one test net across slice 1)
measured it: with the slices' abstract, M7's resources fall from 11.20 M
to 7.80 M, the slices' 30.4% share of the strip; with the abstract's M6
obstruction removed they stay at 11.20 M; with M6 alone kept they fall to
7.80 M again. The slice routes M1 to M6 only (its DEF has no shape above
M6), so M7 over it is free. ``slice_route_view_top.tcl`` therefore writes a
routing view of the slice without the M6 obstruction, with a renamed copy
of each corner's timing view, puts the same M6 rectangles into the top as
routing obstructions, and swaps the slices to the view around each full
global route, after pin access; the slices return to their abstract
afterwards. On the tree of trial ``fp4`` (``make top-grt TOP_VARIANT=fp4
TOP_GRT_SLICE_VIEW=1 ENABLE_RESISTANCE_AWARE=1``, 5 threads, 38 min with
ten extra iterations, 10.0 GB):

.. code-block:: text

   slice_route_view: 8 slices on mgu_slice_route, M6 as top-level obstructions
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             8282068       2109800           25.47%             0 /  0 /  0
   M3            10541404       1031174            9.78%             0 /  0 /  0
   M4             8107133       1628173           20.08%             0 /  0 /  0
   M5             7788928        237608            3.05%             0 /  0 /  0
   M6             4980747        876656           17.60%             0 /  0 /  0
   M7             7554695        125450            1.66%             0 /  0 /  0
   Total         47254975       6008861           12.72%             0 /  0 /  0
   slice_route_view: 8 slices back on mgu_slice

The view is now the flow's default, as is routing by resistance. That
database was not routed in detail.

Whole sign-off run
------------------

``taskset -c 1-9 signoff run signoff/mgu_top.toml -j 8 --record`` on the
routed top (with the RTL, bench and configuration of commit 26cae91 in
the work tree) ran from 03:09 and was stopped after 2 h 19 min, inside the
``routing`` check, whose tiles over the dirty routing were still being
split and checked, so that the session's runs could end; ``routing``,
``levels``, ``goals``, ``faults`` and ``record`` have no verdict, no
``report.json`` was written and ``runs/signoff.csv`` has no row of the top.
The checks that ended, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 32 s
   OPEN  size         1 of 2 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 49 s
   OPEN  structure    2 of 6 items passed, 79 s
   FAIL  antenna      0 of 1 items passed, 92 s       (only "remove the row": the kit has no antenna rules)
   OPEN  equiv        6 of 7 items passed, 130 s
   OPEN  rtl          4 of 7 items passed, 318 s
   FAIL  gatesim      24 of 25 items passed, 396 s    (only "remove the row")
   PASS  mutants      2 of 2 items passed, 528 s
   OPEN  grid         6 of 7 items passed, 1818 s
   FAIL  macros       7 of 8 items passed, 2568 s     (only "remove the row")
   OPEN  lvs          5 of 7 items passed, 3218 s
   FAIL  power        4 of 5 items passed, 3373 s     (only "remove the row")
   OPEN  ir           0 of 1 items passed, 3374 s
   FAIL  crossings    7 of 8 items passed, 3426 s     (only "remove the row")
   OPEN  placement    3 of 4 items passed, 3465 s
   OPEN  electrical   0 of 13 items passed, 4072 s
   FAIL  parasitics   3 of 4 items passed, 4074 s     (only "remove the row")
   OPEN  slack        24 of 36 items passed, 4078 s
   FAIL  corners      11 of 12 items passed, 4078 s   (only "remove the row")
   FAIL  exceptions   3 of 4 items passed, 6212 s     (only "remove the row")
   OPEN  clocks       11 of 16 items passed, 6213 s
   FAIL  constrained  19 of 20 items passed, 6213 s   (only "remove the row")
   FAIL  sdc          21 of 22 items passed, 6220 s   (only "remove the row")
   OPEN  drc          3 of 16 items passed, 7244 s

Every FAIL above is only the pending row of a check that now passes, and
those rows are removed. ``gatesim`` ran the bench on the final netlist
with all eight slices and passed; ``power`` counts each slice at the
65.12 mW of its own run.

The slack items at SS:

.. code-block:: text

   fail setup/func/SS: -0.29129 ns (at least 0), res_tready to u_result/_6172__split3/ENA; 1068 of 62430 endpoints miss, by 66.99 ns in all
   fail output_setup/func/SS: -0.018606 ns (at least 0), u_result/res_tdata[99]$_DFFE_PP_/QN to res_tdata[99]; 3 of 894 endpoints miss
   fail hold/func/SS: -0.29089 ns (at least 0), g_slice_inputs[4].u_fill_tree/data_out[39]$_DFF_P_/QN to u_rsp_xbar/g_alloc[5].u_alloc/g_slot[2].entries[0][20]$_DFFE_PP_/SI; 5930 of 62421 endpoints miss
   fail pulse_width/func/SS: -0.25588 ns (at least 0), u_rsp_xbar/g_alloc[5].u_alloc/g_slot[2].entries[0][37]$_DFFE_PP_/CLK; 585 of 28615 endpoints miss
   fail port_skew/func/SS/clk_core: 0.19861 ns (at most 0.044445), u_status_link/held[20]$_SDFFE_PN0P_/CLK at 0.6246, mean 0.8232; 1435 of 1712 port registers over
   fail slew/func/TT: 471.27 ps (at most 60), u_rsp_xbar/g_alloc[5].u_alloc/g_slot[2].entries[0][37]$_DFFE_PP_/CLK; 22807 of 28615 pins over

The ``set_max_delay`` paths from ``rst_core_n``, the worst misses of
every tree on placement parasitics (to ``list_tready`` through its reset
gate), do not miss here: sign-off ends them at the reset synchronizers'
bypass gates (``u_list_gate/u_sync/_6_/A2``, +422.0 ps against the 888.9
ps bound), and the three gated outputs meet their output budgets from the
clock (``list_tready`` +307.1 ps, ``fill_tready`` +288.4 ps,
``res_tvalid`` +197.2 ps). The two tools trace the reset through the
synchronizers' asynchronous clear differently; which layers the router
gave these nets was not read.

What the run found, and what was done about it:

- ``structure``, ``equiv`` and ``rtl``: eight combinational loops and
  two drivers on each of ``scan_out[7:0]``. The netlist writer gave the
  chains' tails, which kept the ports' names when the scan-out gates took
  the ports, the same names as the ports. ``scan_stitch_top.tcl`` now
  renames the tail; the placed netlist of trial ``fp5`` reads
  ``scan_out_gate_0 (.A(scan_out_tail_0), ...)`` and ``assign scan_out[0]
  = scan_out_gated_0``. The ``rtl`` check also compares with today's RTL,
  which gained the result bank's row flag after this netlist was
  synthesized; run again with the RTL of commit c45315b (``--only
  rtl,structure,equiv``), only the loops fail.
- ``structure``: the register file's unread inputs (``ahb_haddr[1:0]``,
  ``ahb_htrans[0]``, ``ahb_hwdata[31:3]``) and constant outputs (the
  ``ahb_hrdata`` bits that are 0 in the ID register) are now listed under
  ``[[allow]]`` with their reasons.
- ``grid`` and ``ir``: 2,472 supply pins of the tree's cells on no net,
  so the drop was not computed. ``global_connect`` skips cells marked do
  not touch; ``cts_top.tcl`` now ties them before marking them (commit
  4290b9d; on the tree of trial ``fp5`` only 69 repair buffers, which the
  later stages tie, remain).
- ``placement`` and ``lvs``: 2,067 cells and 50 n-wells in the short rows
  along the slices' edges without a tap. Not mended yet.
- ``lvs``: 725 shorts, from the detailed router's unfinished iterations.
- ``electrical``: 6,027 pins over the slew limit, mostly the test enables
  of the clock-gate copies, which join the ``scan_en`` tree after it was
  buffered. Not mended yet.
- ``clocks``: port skew and clock slew, from a tree without the taps'
  balance and with ICGx1 gates (both changed in commit 340027b).

Flat timing and the scan test
-----------------------------

``flow/checks/flat_timing.sh`` (both final netlists, the top's SPEF and
the slice's for each copy, from the sign-off runs' folders) first read no
parasitics for the top (412,439 loaded nets without): it switched the
path divider to the SPEF's ``|`` before reading, so the flattened names
with ``/`` no longer matched the netlist's escaped names. With the
divider kept, 46 nets stay without parasitics, those of the scan-out tails
above:

.. code-block:: text

   flat_timing func SS: setup WNS -281.8 ps, TNS -66445.7 ps, worst res_tready -> u_result/_6172__split3/ENA
   flat_timing func SS: hold WNS -290.9 ps, TNS -306100.3 ps, worst g_slice_inputs[4].u_fill_tree/data_out[39]$_DFF_P_/QN -> u_rsp_xbar/g_alloc[5].u_alloc/g_slot[2].entries[0][20]$_DFFE_PP_/SI
   flat_timing func FF: setup WNS -41.9 ps, hold WNS -185.5 ps, worst list_tdata[64] -> u_list_dist/skid_beat[78]$_DFFE_PP_/D
   flat_timing shift SS: setup WNS 3921.6 ps, hold WNS -155.4 ps
   flat_timing shift FF: setup WNS 4428.6 ps, hold WNS -133.5 ps

``tests/scan/run.sh`` wrote both final databases to one file name at
first (both are ``6_final.odb``) and its tracer then found no slice; each
netlist now carries its level's name. Then:

.. code-block:: text

   scan trace: 78373 flops on 10 chains
   scan: model built in 531 s
   scan sim: 10 chains, 171259 shift cycles at 10 ns
   chain 0: 6224 flops, pass
   chain 8: 28543 flops, pass
   chain 9: 54 flops, pass
   scan: 10 passed, 0 failed

Not done in this run: hold repair, timing repair after global routing,
antenna repair after detailed routing, and detailed routing to
convergence. The routed top carries none of the flow changes of commits
340027b, a60e50d and 4290b9d.

.. image:: mgu_top_route_07.png

The routed top's cells coloured by unit, as in the placement records: the
list distributor in the north channel (red), the response and request
crossbars in the spine below the middle slices (green and blue), and the
result assembly along the south edge east of the middle (orange).
