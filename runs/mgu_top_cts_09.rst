Top clock tree 09: causes of route 09's misses, and trials fp8 and fp9
======================================================================

This record reads the misses of the routed trial ``fp7`` (run
``mgu_top_route_09``) back to their causes, and tries fixes on the clock
tree of trials ``fp8`` (RTL of main before the query sequencer's fix) and
``fp9`` (with that fix and the balanced scan stitch), each judged after the
tree step. No trial of this record was routed.

List inputs into the skid registers
-----------------------------------

Sign-off's worst hold path at SS (``timing/func/SS/hold.rpt`` of the
``--only timing`` run on ``fp7``) starts at ``list_tkeep[18]``, whose input
delay refers to the register that sign-off's helper picks nearest the mean
arrival (``u_result/g_lane[2].u_buffer/entries[6][49]``, on tap 9):

.. code-block:: text

   launch:  ... clk_trunk_l3_4 0.4917 -> clk_trunk_tap_9 -> 3 balance buffers -> 3 tree levels
            -> ICGx5 -> u_result/.../entries[6][49]/CLK   0.7726 (early)
   data:    list_tkeep[18] -> input1034 (BUFx2) -> AND4x1 -> hold79514 -> skid_beat[10]/D   0.8602
   capture: ... clk_trunk_l3_4 0.5537 -> clk_trunk_tap_8 -> 2 balance buffers -> 4 tree levels
            -> wire65697 (BUFx16f) -> clkbuf_leaf_15 (0.0732) -> ICGx5 -> skid_beat[10]/CLK   0.9470 (late)
   clock reconvergence pessimism 0.0000, slack -0.1009

Two things add up. With a reference pin, the timer takes no credit for the
common clock path, so the 5% derates apply to the whole insertion delay on
both sides: about 0.1 x 860 ps = 86 ps. And the skid registers are clocked
about 89 ps after the reference at nominal, because ``clkbuf_leaf_15``
drives clock gates both in the spine (y = 143 um) and in the north channel
(y = 262 um), over 116 um of M7, and repair after the tree put a buffer
(``wire65697``) on its input net. Both the skid registers' clock and a delay
on their data cost setup one for one, so neither is free: at the 50%
budget of the ECO revision, ``skid_beat`` keeps about 24 ps of setup with
100 ps of hold fixed either way. What is not free is the 89 ps, which the
clock check on port registers (44.4 ps from the mean) does not allow.

The list tree's west hop
------------------------

The worst setup path (-87.8 ps) runs from ``u_lin_tree/root_data[210]`` at
x = 828 um to ``g_branch[0].copy_data[210]`` at x = 132 um. Its 674 ps of
data delay come from five repeaters whose nets were routed on M2:

.. code-block:: text

   u_lin_tree/_2460_ INVx4   (829,239) -> M2 72.3 um
   place57026 BUFx6f         (756,238) -> M2 110.2 um
   place57025 BUFx6f         (646,238) -> M4 73.9, M6 110.0 um
   place57023 BUFx3          (463,238) -> M2 110.2 um
   place57022 BUFx3          (352,238) -> M2 110.3 um
   place57021 BUFx3          (242,238) -> M2 110.6 um

The global route (``5_1_grt.odb``) holds the same layers for these nets
(113 um of M2 guides each), so the detailed router did not move them: the
global router put them there. M2 has 46 ohm/um in the platform's table
against 12 on M6. The flow asks for resistance-aware layer assignment
(``ENABLE_RESISTANCE_AWARE``), which acts on the nets that the router counts
as critical, and their share (``-critical_nets_percentage``) is 0 by
default. A global route of ``fp7``'s tree alone (``do-5_1_grt`` with no
repair, 2 threads) with 10% of the nets counted as critical
(``-critical_nets_percentage 10``, now ``TOP_GRT_CRITICAL``) changed
nothing: the same nets got the same M2 guides, and every layer's demand
matched route 09's to the unit.

.. code-block:: text

   place57023 net56927 {'M1': 1, 'M2': 113, 'M3': 2}     (route 09: the same)
   M2   8281930  2167241  26.17%   0 / 0 / 0              (route 09: the same)
   Took 2105 seconds: global_route ... -critical_nets_percentage 10 -resistance_aware
   (route 09: 2045 seconds)

The share stays 0, and the hop is left to the post-route repair on
extracted parasitics, which took ``fp7`` from -87.8 to -3.1 ps by the
resizer's count (run ``mgu_top_eco_01``). Keeping such nets off M2 needs
the global router to see M2 as full where they run, or repeaters that
allow for M2's resistance; neither was tried.

Clock gates by span
-------------------

In ``fp7`` 692 gated leaf nets stayed over 45 ps at SS after the tree, up to
197.1 ps in ``u_fill_dist``, because a gate's registers could lie hundreds
of microns apart. The gates are now split while their registers span more
than 40 um (width plus height) as well as by count:

.. list-table::
   :header-rows: 1

   * - Tree
     - Split
     - Gate copies
     - Leaf nets over 45 ps at SS after sizing
   * - ``fp7`` (route 09)
     - 32 registers
     - 780
     - 692
   * - ``fp8``, first tree
     - 32 registers, 40 um
     - 1,452
     - 438
   * - ``fp8``, second tree
     - 20 registers, 40 um
     - 1,799
     - 183
   * - ``fp9``
     - 20 registers, 40 um
     - 1,775
     - 136

With 32 registers an ICGx5 still drove its registers at up to 76.8 ps at SS
within 40 um (the result lanes' gates), so a gate now takes 20 at most.

Port registers: three tries that missed
---------------------------------------

The port-register step (``port_skew_top.tcl``) of route 09 only delays
registers that lie more than 36 ps before the latest ones, so late
registers stay late. Three ways of moving late leaf drivers earlier were
tried, each aiming every register against the mean of all registers (the
budgets' reference) and input-only registers 30 ps early:

.. list-table::
   :header-rows: 1

   * - Try
     - Tree
     - Port registers from the mean at SS, placement parasitics
   * - Move each late leaf driver's clock input onto its parent net
     - ``fp8``
     - 47.6 ps, 74.6 ps in the middle rounds, 43.4 ps at the end; after
       setup repair (400 moves) and hold repair, -143.7 ps setup (the list
       distributor's head and skid cost registers, behind the destination
       decode) and -63.1 ps hold
   * - The same, only where no register lands 40 ps (then 80 ps) before
       the mean, and only for registers with 100 ps of setup slack
     - ``fp9``
     - 72.9 to 84.5 ps (40 ps floor); -40.7 to 81.5 ps (80 ps floor, taps
       passed); once repaired, the list distributor's registers lay 220 ps
       late, their gates moved onto ``clkbuf_3_5_0``'s net at the spine,
       120 um from the north channel
   * - Hang each late leaf driver from a tree net picked as the slices'
       clock pins are, through a BUFx12f of its own
     - ``fp9``
     - 72.9 ps, then 243.9 ps in the second round; stopped

None met the window, so the step is back to route 09's, and the list
inputs' hold stays with the post-route repair. The cause lies earlier: the
tree builder clusters the north channel's gates with the spine's under
one leaf buffer. Two trials are among the next steps: building the north
channel's sinks under taps of their own, and reading the all-register mean
that the port budgets use beside the port registers' own mean.

Two faults of the step itself were met on the way: ``get_fanin`` called a
second time on the same output port crashed OpenSTA (signal 11 in
``sta::Sta::findFaninPins``), and a buffer inserted after ``odb`` connections
changed, without a new estimate, stopped the resizer (EST-0104).

Insertion delay and the derates
-------------------------------

On ``fp7`` at SS the trunk takes 0.52 ns (early) to 0.59 ns (late) from the port to a tap's output
(root, riser, up to nine BUFx24 about 101 um apart on M6, each 45 to 70 ps),
and the tree builder's trees under the taps add 0.25 to 0.40 ns (three to
five levels, a balance chain and a clock gate). The registers' mean is
826.4 ps at SS (the reference register's clock in the hand-off SDC of
``fp7``). With a reference pin and 5% derates, a port path carries about
83 ps of pessimism, and a path between taps that part at the trunk's root
about 0.1 x 750 = 75 ps less the common part that the timer credits. The
specification's budget for both is given in its Clocks section.

Global route of ``fp9``
-----------------------

The tree of ``fp9`` (route 09's port-register step) was routed globally
at 8 threads, with the repair after global routing capped at 400 moves
(``TOP_GRT_REPAIR_MOVES``, commit 57d46d0):

.. code-block:: text

   Took 360 seconds: pin_access
   Took 1447 seconds: global_route ... (route 09: 2045 s)
   M2   8280906  2113002  25.52%   0 / 0 / 0
   Total 47253813 5824117 12.33%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 3589027 um     (route 09: 3719153 um)
   Took 1613 seconds: repair_design -verbose
   repair_timing ... -max_iterations 400
       0* | ... |  -70.918 | -45803.8 | ... | u_list_dist/head_cost\[1\]$_DFFE_PP_/D
    final |  61 removed, 9 inserted, 265 resized | -197.874 | -43556.3 | ... | u_lin_tree/g_branch\[3\].copy_data\[38\]$_DFF_P_/D
   [INFO RSZ-0046] Found 1018 endpoints with hold violations.
        0 | ... | -89.766 | -2757.499 | u_list_dist/skid_beat[7]$_DFFE_PP_/D

No overflow and 3.5% less wire than route 09. The capped setup repair,
though, ended 127 ps worse than it started: it removed 61 buffers, the
list tree's among them, and stopped at the cap before putting any back.
The cap is left unset from now on. The hold left for the repair (-89.8
ps at the list inputs' skid registers, 1,018 endpoints) is the same miss
as after the tree. The run was stopped in its hold repair to free the
machine for the post-route repair's route (run ``mgu_top_eco_01``).

What was not run
----------------

No trial of this record has been routed. ``fp8`` and ``fp9`` were judged
after the tree step only; their sign-off figures do not exist.
