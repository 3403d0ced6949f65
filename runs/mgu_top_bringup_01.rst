First top synthesis, early sign-off and floorplan
=================================================

The top was synthesized with the slices as black boxes (``make -f
flow/flow.mk top-synth``, worst-case Liberty, LVT then RVT, clock gating,
hierarchy kept) and checked with ``make -f flow/flow.mk top-early``. The top
was then taken through floorplan and global placement (``make -f
flow/flow.mk top-place``) against slice views written by ``top-slice-views``
from the slice's first placed database (run ``mgu_slice_place_02``). Those
views rest on estimated wires, so every layout figure below is an estimate.
The RTL was the working tree of 22 Dec, before its first commit.

Synthesis
---------

The first run stopped in the timer's netlist reader::

   [ERROR STA-0171] .../1_2_yosys.v line 262985, syntax error

The Verilog frontend had copied the slice's generate index ``k`` onto every
black-boxed slice instance as a parameter. The hook ``synth_top.tcl`` now
removes every parameter from the slice instances after reading, and synthesis
keeps the slice a black box even where its Liberty view exists, because a
Liberty cell with that parameter fails Yosys's hierarchy check.

The first netlist, synthesized with SLVT allowed and without clock gates, had
44.7% SLVT cells against the limit of 28%. The top's paths are short, so it
is now synthesized in LVT and RVT only. Clock gating, which the top had not
used, cut the mux cells that hold registers.

.. list-table:: Cells by unit (``flow/scripts/cells_top.py``)
   :header-rows: 1

   * - Unit
     - LVT, RVT, SLVT, no gating
     - LVT, RVT, gating
   * - ``u_rsp_xbar``
     - 56,755
     - 33,143
   * - ``u_result``
     - 43,490
     - 25,353
   * - ``u_req_xbar``
     - 17,155
     - 11,998
   * - ``u_list_dist``
     - 6,195
     - 5,088
   * - ``u_fill_dist``
     - 1,997
     - 1,594
   * - ``u_page_owner``
     - 1,263
     - 1,313
   * - others (register file, links, resets, status stages)
     - 1,888
     - 1,885
   * - total cells
     - 128,743
     - 80,374
   * - logic cells (no buffers or ties)
     - 119,281
     - 75,912
   * - flops
     - 25,476
     - 25,476

The planned size is 32,000 cells and the size check allows 1.5 times that
(48,000). The gated netlist is at 2.37 times the plan, so ``size`` will fail.
The flops alone (25,476, 61% of the 12,220 um2 of cell area) are above the
architecture plan's estimate of the top's registers. The response crossbar
holds 11,224 and the result assembly 8,599 of them.

Early sign-off
--------------

``signoff run signoff/mgu_top.toml --early .../1_2_yosys.v`` gave SIGNOFF
PARTIAL with every check that it runs passing::

   PASS  lock         2 of 2 items passed
   N/A   placement    a netlist has no taps to judge
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
         note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_fabric_n
   PASS  sdc          21 of 21 items passed
   figures: timed_endpoints=61631 exceptions=20 excepted_endpoints=532

Floorplan and power grid
------------------------

The slice abstract is 233.6 by 86.4 um, so the strip is 1,948.8 by 270 um
(7.2 to 1). The slices sit at y = 148.5 um with 10 um channels, under a 35
um north channel. All 1,554 pins were placed by ``floorplan_top.py``, and
``place_pins`` found none left to place.

The first grid stopped in pdngen::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.5290) - (1946.6460, 14.0010) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 are both horizontal, so the M6 straps had no crossing strap to
stack onto. Sparse M7 straps (0.544 um every 20 um) were added between M6
and the mesh, and the grid then built. ``signoff run --only
crossings,macros,grid`` on a scratch copy of the configuration that points at
the floorplan database passed ``grid`` (7 of 7) and ``macros`` (7 of 7). The
crossing check failed one item, a test-mode entry for the link reset that
matches no crossing, which was then removed from the configuration::

   FAIL  crossings    9 of 10 items passed
         fail other/u_fabric_link_reset.stages: ... matches no crossing that an earlier entry has not taken

Global placement
----------------

Global placement (``3_3_place_gp``, routability-driven, target density 0.40,
three threads) was stopped by hand after 53 minutes at routability iteration
19, without a result. The estimated overflow stayed near the slices' share of
the strip all along, which suggests that most of it lies over the slices,
where only M7 is free for the top::

   [INFO GPL-0040] Routability iteration: 1
   [INFO GPL-0042] Number of overflowed tiles: 513439 (31.75%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 2.2831
   [INFO GPL-0040] Routability iteration: 19
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.3692

The next run should try the placement without routability iterations
(``GPL_ROUTABILITY_DRIVEN = 0``), judge congestion with the global router,
and count where the overflow lies.

Not run
-------

Placed timing, scan swap and stitching at the top, clock tree, routing,
timing with parasitics and drop analysis were not run. The scan swap script of the slice
stops on the reset synchronizer flops (DFFASRHQN), which have no scan twin
by design.
