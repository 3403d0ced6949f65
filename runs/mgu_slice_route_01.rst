Global routing at queue depth 4
===============================

This run started from the clock tree database of ``mgu_slice_cts_01`` (hold
margin 20 ps, folder ``base``) and stopped at global routing. Detailed
routing was not started, for the two reasons below: the page-bank and list
buffer macros have a pin without access, and setup at global routing is more
than 100 ps short.

Pin access
----------

The flow's global routing step (``slice-grt``) stopped in its pin access
command, 16 s in:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bank/g_macro\[0\].u_ram/u_macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_bank/g_macro\[1\].u_ram/u_macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_bank/g_macro\[3\].u_ram/u_macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_bank/g_macro\[2\].u_ram/u_macro/rd_out[0] (fakeram_256x64).
   Error: global_route.tcl, 121 DRT-0073

With via-in-pin allowed on M4 (or on M3 to M5), the five list and reorder
buffers lost ``rdata_out[0]`` as well. In both LEFs, bit 0 of the read data
is a 24 nm square on M4 at the macro's edge, 24 nm from the first M4 ground
strap (``VSS``, from y = 0 to 0.096 um in the LEF), which lies alongside it.
Unrotated, the pin is reached by a straight M4 wire. Turned R90 or R270, as
the floorplan places them, M4 meets the pin edge at a right angle, so the pin
can only be reached by a via, and every via enclosure on this pin comes too
close to the strap. The fix is in the floorplan: the page bank and the
buffers cannot be turned by 90 degrees as long as their LEF has this strap,
so they must stand unrotated (R0 or MY) with their pin edge towards the
logic, or the outline must change.

Global routing
--------------

To judge the rest of the stage, the same step was run with a scratch copy of
the ORFS script without the pin access command (under ``/tmp``, not in the
repository). Its database is therefore not a basis for detailed routing.
Routing converged after ten extra iterations with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              311275        156636           50.32%             0 /  0 /  0
   M3              432899        164932           38.10%             0 /  0 /  0
   M4              334266        140346           41.99%             0 /  0 /  0
   M5              364162         50421           13.85%             0 /  0 /  0
   M6              268778         53363           19.85%             0 /  0 /  0
   Total          1711380        565698           33.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 395673 um

Repair with global routing parasitics fixed 244 slew violations with 425
buffers. Setup then read -259.5 ps (TNS -19,824 ps, 374 endpoints) against
-19.1 ps after the tree with placement parasitics, and setup repair stopped at
-157.5 ps (TNS -7,077 ps, 64 endpoints):

.. code-block:: text

   final |      23 |     672 |       48 |      5 |    60 |    +0.1% | -157.492 |    -3691.8 |    -7077.1 |     64 | u_bank/rsp_data\[31\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1087 endpoints with hold violations.

Hold then started at -213.7 ps (TNS -28,051 ps).

Hold repair brought hold to +19.0 ps, short of the 20 ps margin
(RSZ-0064), with thousands of BUFx2 (the HB cells are barred again at this
stage), and setup fell back. After legalization and incremental routing the
stage ended as follows, with no overflow:

.. image:: mgu_slice_route_01.png

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Global routing
   * - setup WNS at SS
     - -19.1 ps
     - -321.4 ps
   * - setup TNS
     - -436.9 ps
     - -26,721.6 ps
   * - setup violations
     - 23 (before hold repair)
     - 819
   * - hold violations
     - 0
     - 9
   * - slew and capacitance violations
     - not measured
     - 331 and 5
   * - cells, taps aside
     - 33,818
     - 37,991
   * - utilization (cells, taps, macros)
     - 56.5%
     - 58.7%
   * - SLVT share
     - 7.7%
     - 8.4%
   * - setup skew (report_clock_skew)
     - 265.6 ps (before repair)
     - 320.0 ps

The worst path is ``u_bank/read_valid`` to ``u_bank/rsp_data[50]``. It
launches through the 29 delay buffers that the tree builder put at the root
of the register tree and captures behind a clock gate at 261 ps.

Diagnosis
---------

The logic of ``u_bank`` lies on both sides of the two SRAM rows, which form a
block 25 um tall from x = 12 to 180 um. The bank band south of the page bank
is 13.77 um tall and was 54% full after the tree, and much of ``u_bank``
sits north of the list buffers. The worst path with global routing
parasitics crosses that block three times:

.. list-table::
   :header-rows: 1

   * - Driver
     - Place
     - Loads
     - Net
     - Delay
   * - ``u_bank/u_arbiter/place4185`` (BUFx4f)
     - (54.6, 9.7)
     - 8, up to y = 49.7
     - 39.9 fF
     - 235 ps to ``_357_``
   * - ``u_bank/_08326_`` (AND4x1)
     - (62.6, 44.3)
     - 5, down to y = 8.9
     - 32.8 fF
     - 299 ps slew
   * - ``u_bank/_08336_`` (OR3x2)
     - (62.5, 10.3)
     - 5, up to y = 53.2
     - 35.8 fF
     - 256 ps

Below M5 the macros are obstructions, so these nets either climb to M5 and M6
or go round the ends of the rows, and placement's estimate sees neither. The
path from ``u_bank/read_dest[1]`` to ``u_bank/rsp_data[31]`` read -545.9 ps
before repair.

The clock tree suffers the same way. With global routing parasitics the
gated flops of ``u_bank`` reached 577.5 ps of latency (mean of all gated flops
350.5 ps, against 317.8 ps with placement parasitics), while the ungated flops
stayed at 353 to 406 ps. Nearly all of the latest leaves belong to the clock
gates of ``u_bank``'s queues. Such a gate clocks flops across the whole width
of the slice, and several of its leaf nets span both sides of the SRAM rows
(``clknet_3_4__leaf_u_bank/_08095_`` runs from y = 4.6 to 47.5 um). This skew
is what the hold repair at this stage works against.

Fix
---

In order:

1. Turn the page bank and the list buffers to an unrotated orientation,
   or change the outline, so that every SRAM pin has access (floorplan).
2. Keep ``u_bank`` on one side of the SRAM rows, either with a bank band tall
   enough for its queues and arbiter or with a region that holds the
   response arbiter and mux together. Judge it at global routing, not at
   placement.
3. Build the tree with the clock gates on the register tree or balance their
   branches by hand, so that gated and ungated flops share a trunk and get
   reconvergence credit.

Run times
---------

The stage took 2,019 s: routing 100 s, repair_design 110 s, and setup and
hold repair 1,597 s, most of it in hold repair. The machine was shared with
other runs.
