Slice power grid: static drop estimate before routing
=====================================================

The first whole sign-off run of the routed slice (run ``mgu_slice_route_04``)
left the ``ir`` check open at 1.70% on VDD and 1.35% on VSS against 1%, worst
at the list buffers' SRAMs. A list buffer is 8.36 um wide, and the core grid's
M5 pairs stand 5.4 um apart, so each of its M4 supply bars met one or two M5
straps and carried its current along thin M4 to them.

This run compared two grids on one placed slice (``3_3_place_gp.odb`` of the
slice flow at commit 95a1350, RTL and floorplan unchanged since), with
``flow/scripts/ir_estimate_slice.tcl``: the placed cells legalized in memory,
the grid ripped up and rebuilt from a PDN script, TT libraries, input
activity 0.2, the M6 straps as ideal sources, 65 mW in all (67% in the
macros). The old grid is ``flow/scripts/pdn_slice.tcl`` as of commit
95a1350 (``git show 95a1350:flow/scripts/pdn_slice.tcl``); the new one adds
a macro grid of M5 pairs every 1.5 um over each page-bank SRAM and every
1.35 um over each list and reorder buffer, tied down to the SRAMs' M4 bars
and up to the M6 straps.

.. code-block:: text

   grid   VDD worst drop   VSS worst drop
   old    9.98 mV, 1.43 %  7.90 mV, 1.13 %
   new    3.83 mV, 0.55 %  4.81 mV, 0.69 %

The estimate read 1.43% where sign-off read 1.70% on the routed slice of
the old grid, so sign-off may read the new grid about a fifth higher than
this, near 0.8% on VSS; only the next whole sign-off run settles it. The
pitches keep each mirrored SRAM's last pair about 0.9 um inside its pin
edge (pdngen counts the offset from the west edge in every orientation);
the core grid's M5 straps stop at the macro grids' halos. Routing over the
SRAMs on M5 loses about a quarter of its tracks there.

Command (old grid; the new one with ``IR_PDN`` left empty on a database
built with the new script)::

   git show 95a1350:flow/scripts/pdn_slice.tcl > /tmp/pdn_old.tcl
   make slice-ir-estimate IR_PDN=/tmp/pdn_old.tcl
