Integration notes
=================

These notes are for the chip team that places the merge-and-gather unit
(``mgu_top``) in its slot. The unit is a strip of about 1,600 by 270 um
between the scan-engine cluster on the north and the DMA and
materialization blocks on the south. Ports, registers and protocols are in
the interface document, and the reasons behind the sizes in the
specification.

Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Neighbour
     - Budget inside the unit
   * - ``list_``
     - middle of the north edge
     - scan engines
     - input delay 40% of ``clk_core`` (50% in the ECO revision)
   * - ``fill_``
     - western third of the south edge
     - DMA block
     - input delay 45% of ``clk_core``
   * - ``res_``
     - middle third of the south edge (eastern third in the ECO revision)
     - materialization block
     - output delay 40% of ``clk_core``
   * - ``ahb_``
     - west end
     - fabric
     - 1.25 ns in and out on ``clk_fabric``
   * - ``clk_core``
     - middle of the south edge
     - clock trunk
     -
   * - ``clk_fabric``, resets, test ports
     - west end
     - fabric, reset and test controllers
     -

Budgets count from the mean clock arrival at the unit's port registers.
Every port is registered inside the unit, and no combinational path runs
from one port to another. The drivers assumed are ``BUFx4_ASAP7_75t_L``
with a 10 fF load.

Clocks and resets
-----------------

``clk_core`` (1.125 GHz) and ``clk_fabric`` (400 MHz) are asynchronous to
each other. In scan shift both run at 100 MHz. ``rst_core_n`` and
``rst_fabric_n`` may assert at any time, with or without their clocks, and
must be released only with the clocks running. Their minimum lengths and
what each does alone are given in the interface document, section Resets.

Power and layers
----------------

The unit routes signals on M1 to M7 and uses M8 and M9 for its power mesh.
Connect the chip's M9 supply to the mesh. The static drop budget is 3% of
the supply, of which 2% is the top's and 1% the slice's.

Scan
----

The unit has ten chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, shifted
with ``scan_en`` and ``test_mode`` high. Chains 0 to 7 pass through the
eight slices in index order, chain 8 holds the top's core registers and
chain 9 its fabric registers. The stitching of chains 8 and 9 is still
open.

Hand-off views
--------------

The hand-off views (GDS, LEF abstract, Liberty for each corner, netlist,
SPEF and SDC by mode) are built from the routed databases. Neither level is
routed yet, so no views are delivered in this state of the repository.
