Slice route 06: SRAM clock drivers on the straps, setup margin before routing, SIGNOFF PASS
==========================================================================================

This run took the placed slice of run ``mgu_slice_route_05`` (the same
netlist and placement) through the tree, routing and GDS again with the
two fixes that run's sign-off called for, at 10 threads on cores 5 to 14
(flow files of commit dc779b6):

* each SRAM clock driver is a BUFx4 (sized up by ``clock_leaf_size.tcl``
  where its net's slew needs it), placed on the VDD strap nearest the SRAM's
  pin edge, and drivers of facing SRAMs stand on different rails;
* repair before routing aims 20 ps above met (``SETUP_SLACK_MARGIN = 20``).

.. image:: mgu_slice_route_06.png

The routed slice (``make slice-late-image SLICE_STAGE=6_final``).

Tree and routing
----------------

.. code-block:: text

   cts_slice: driver for g_list\[0\].u_list/u_buffer/u_macro at (136.38, 27.85) on the VDD strap at x = 136.572
   cts_slice: driver for g_list\[1\].u_list/u_buffer/u_macro at (136.38, 28.93) on the VDD strap at x = 136.572
   cts_slice: driver for g_list\[2\].u_list/u_buffer/u_macro at (157.98, 27.85) on the VDD strap at x = 158.172
   cts_slice: driver for g_list\[3\].u_list/u_buffer/u_macro at (157.98, 28.93) on the VDD strap at x = 158.172
   (the page SRAMs' and the reorder buffer's drivers likewise on straps)
   SRAM clocks 311.5 to 325.2 ps against the registers' median 321.2 ps (SS, placement parasitics)
   clock_leaf_size: round 4, worst clock sink 62.3 ps, 1 nets over 55.0 ps, 0 drivers sized up
   cts_slice: after repair cells 28299, SLVT 10.1%, cell area 4489 um2
   worst slack max 34.9 / worst slack min 5.3

Sizing took the list and reorder buffers' drivers to BUFx12 and the page
SRAMs' to BUFx8, since the regfile's two clock pins were over the 55 ps
sizing threshold with a BUFx4. Global routing: 0 overflow, flow slack
+23.5 ps after its repair. Detailed routing: 48 min 15 s, 14.9 GB,
violations by iteration 10,492, 1,373, 937, 12, 7, 7, 0. The flow's final
report: setup +35.5 ps, TNS 0.

Sign-off
--------

``signoff run signoff/mgu_slice.toml -j 10 --record``, first with the
pending rows for ``ir`` and ``slack`` still standing:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row mgu_slice:slack: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row mgu_slice:ir: remove the row
   SIGNOFF FAIL mgu_slice (not signed off): 25 passed; failed: ir, slack

   ir drop/VSS   0.48443 % (at most 1), 3.39 mV at sram_clock_driver_3 (158.652, 29.16)
   ir drop/VDD   0.49671 % (at most 1), 3.48 mV at g_list[3].u_list/u_buffer/u_macro (168.34, 16.08)
   slack setup/func/SS    0.037109 ns, rst_core_n to beat_valid$_SDFF_PN0_/D
   slack hold/func/FF     0.003617 ns, lin_data[75] to beat_data[75]$_DFFE_PP_/D
   clocks slew/func/TT    56.823 ps (at most 60), u_reorder/lane_data[30]$_DFFE_PP_/CLK
   clocks port_skew/func/SS/clk_core   0.027956 ns (at most 0.044445), mean 0.2816

Against run ``mgu_slice_route_05``: static drop 1.08% to 0.50% on VDD and
0.88% to 0.48% on VSS; setup -16.2 to +37.1 ps; hold +1.9 to +3.6 ps;
clock slew 57.9 to 56.8 ps; port-register skew 36.7 to 28.0 ps at SS.
The two rows then went, and the same command was run again on the same
database; its verdict follows in the section below.

Second sign-off run, and the project's checks
---------------------------------------------

.. code-block:: text

   SIGNOFF PASS mgu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``make check-slice-physical`` on the routed database, with sign-off's SS
parasitics:

.. code-block:: text

   utilization: utilization 53.5% (target 52.0% +- 3.0)
   utilization: PASS
   slvt_share: SLVT 2848 of 28425 cells, 10.0% (limit 28.0%)
   slvt_share: PASS
   port_clocks: FAIL clk_core at SS: 1605 registers, insertion min 253.6 max 305.3 mean 284.1 ps, skew 51.6 ps (30.5 ps from the mean), limit 30 ps

The project's port-register check takes skew as the largest less the
smallest insertion delay, against 30 ps, and fails at 51.6 ps (85.7 ps in
run ``mgu_slice_route_04``); sign-off's own check, which measures from the
mean against 5% of the period, passes at 28.0 ps. The mean, 284.1 ps, is
what the top's hang aims at (284.7 ps from run ``mgu_slice_route_04``).

``tests/scan/run.sh --slice .../6_final.odb --chain-report
.../scan_chains.txt``: eight chains of 776 to 778 flops shift through,
``scan: PASS``.

``make views`` gathered the hand-off views from this database: GDS,
netlist, SPEF, both SDC files, and the LEF abstract and the three Liberty
views written by ``make top-slice-views`` (one corner a session, routed
parasitics, propagated clock).
