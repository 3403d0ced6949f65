Detail placement and clock tree at queue depth 4
================================================

This run took the depth 4 placement of ``mgu_slice_place_03``
(``3_3_place_gp.odb``, not synthesized again) through resize, detail
placement, the clock tree and timing repair after the tree. It used the ORFS
``do-`` targets and variables that ``flow/slice_late.mk`` now holds
(``slice-dp``, ``slice-cts``), at six threads on cores 9 to 14. The tree step
was run twice from the same ``3_place.odb``: with a hold margin of 20 ps
(folder ``base``) and of 10 ps (``FLOW_VARIANT=margin10``).

.. image:: mgu_slice_cts_01.png

Detail placement
----------------

Resize changed nothing (no slew, capacitance or fanout violation). Detail
placement, with the legalizer alone (``ENABLE_DPO = 0``), moved no cell more
than 1.1 um and left no placement violation:

.. code-block:: text

   max displacement            1.1 u
   [INFO DPL-0023] HPWL delta               -1.1 %
   [INFO FLW-0012] Placement violations .

With ideal clocks at SS, setup WNS was -11.5 ps (TNS -117.0 ps) and hold WNS
-15.9 ps.

Clock tree
----------

``macro_clock_detach.tcl`` took the 14 SRAM clock pins off ``clk_core`` and set
M5 for clock wires. The tree builder still split the sinks, with the 155 clock
gates on a tree of their own:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 155 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 949 sinks.
   [INFO CTS-0098] Clock net "clk_core"
   [INFO CTS-0102]  Path depth 4 - 4
   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0100]  Leaf buffers 90
   [INFO CTS-0036]  inserted 29 delay buffers

``cts_slice.tcl`` then hung each SRAM clock pin on the nearest of the 90 leaf
nets of the register tree that reach ``clk_core`` without a clock gate
(6.0 to 42.9 um away), read the SDC again with ``::clock_tree_built`` set, and
repaired timing. The latencies at SS with placement parasitics were:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Minimum
     - Maximum
     - Mean
   * - clock gates
     - 155
     - 157.7 ps
     - 280.8 ps
     - 231.2 ps
   * - ungated flops
     - 949
     - 342.2 ps
     - 390.1 ps
     - 359.5 ps
   * - gated flops
     - 5,243
     - 277.1 ps
     - 358.4 ps
     - 317.8 ps
   * - SRAMs
     - 14
     - 380.4 ps
     - 406.3 ps
     - 390.0 ps

The gated flops are 42 ps early on average and up to 65 ps early against the
ungated ones. Because the gates' tree and the register tree meet only at the
port, a path between them gets no reconvergence credit, and the 5% derates
act on the whole latency. The worst setup path before repair
(``u_bank/read_valid`` to ``u_bank/rsp_data[31]``) launched at 380.1 ps and
captured at 260.7 ps. The builder's ``-balance_levels`` gave the same tree,
and ``-no_insertion_delay`` spread the flops over 209 to 393 ps, so neither
was taken.

Repair after the tree
---------------------

The tree itself took 31 s. Before repair, setup WNS was -122.0 ps (TNS
-6,270 ps, 70 endpoints) and hold WNS -103.1 ps (TNS -46,010 ps, 7,101
endpoints). The HB delay buffers were freed for this step only. Figures are
taken with placement parasitics, the worst over the SS and FF corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold margin 20 ps
     - Hold margin 10 ps
   * - setup WNS at SS
     - -19.1 ps
     - -13.8 ps
   * - setup TNS
     - -436.9 ps
     - -322.9 ps
   * - hold WNS (margin included)
     - +19.3 ps
     - +9.3 ps
   * - cells, taps aside
     - 33,818
     - 31,269
   * - hold buffers
     - 7,931
     - 5,382
   * - utilization (cells, taps, macros)
     - 56.5%
     - 54.8%
   * - SLVT share
     - 7.7%
     - 8.4%
   * - repair time
     - 292 s
     - 321 s

The failing setup endpoints are the ``u_bank/rsp_data`` bits, as at
placement, and the write data of the list buffers, whose worst path
(``g_list[0].u_list/held_index[1]`` to ``wdata_in[56]``, -19.1 ps) carries four
HB4 hold buffers put in by hold repair on its shared segments.

Hold buffers
------------

Each hold buffer chain was followed to its load. At a margin of 20 ps, 4,913
of the 7,931 ended on a scan input, 308 on a flop's D pin, 161 on an SRAM
input and 2,552 on other logic. Before repair, only 1,400 of the 6,192 scan
inputs had negative hold slack, but 5,554 were under 20 ps and 3,397 under
10 ps. ``HOLD_SLACK_MARGIN`` is now 10 ps, which left 3,005 buffers on scan
inputs.

The 3 to 4 um just outside the macro keep-outs held cells at 36% (south of the
page bank) and 39% (north of the list buffers) after repair, against 26% and
23% before, so the SRAM input buffers found room without a blockage.

Run times
---------

Resize and detail placement took 207 s, the tree step with repair 438 s
(margin 20) and 461 s (margin 10). The machine was loaded by other runs at
the time (load average about 14 on 15 cores).

Not checked
-----------

Timing here uses placement parasitics. The clock gates' enable paths are
checked by the flow, but the tree's skew against signoff's clock limits was
not measured.
