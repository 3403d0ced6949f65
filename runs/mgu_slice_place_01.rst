First slice placement
=====================

This run took the depth 8 slice through global placement with ``make -f
flow/flow.mk slice-place`` and stopped in the placed checks. Synthesis,
floorplan, scan swap, grid, stitching and global placement all completed. The
checks then read the committed functional SDC on ``3_3_place_gp.odb`` and
failed with 5,097 findings.

What failed
-----------

The checks found three faults in the flow itself, and none in the SDC:

.. code-block:: text

   FAIL supply: u_bank/u_arbiter/place5410/VDD is not on a POWER net
   FAIL macro: u_bank/g_macro\[1\].u_ram/u_macro at (74778, 22410) is off the site grid
   FAIL supply: VDD grid: PSM-0069

* Timing-driven global placement keeps the buffers of its virtual repair,
  and the flow connects their supply pins only at the final report. All 2,544
  of them had no VDD or VSS.
* The macros were placed at a pitch of their own width (42 and 28 um), which
  is not a multiple of the 0.054 um site, so every macro after the first in a
  row sat off the site grid.
* ``check_power_grid`` also counted standard cells that global placement had
  not yet put on a row as unconnected.

Fixes
-----

``flow/scripts/supply_connect.tcl`` runs ``global_connect`` after global
placement. The floorplan script rounds the macro pitch up to whole sites and
puts the list-buffer row on the next row boundary above the page-bank row.
That leaves gaps of 12 nm (page bank) and 26 nm (list buffers) between the
macros of a row and 20 nm between the rows, which no row can use. The grid check runs with
``-floorplanning``, so it judges the grid and the macros and leaves cell
connections to the per-pin check above it.

Timing in this run
------------------

Setup at SS was -107.4 ps (TNS -5,958 ps) with ideal clocks, before any
repair after placement. Every failing endpoint was in the page bank:

.. code-block:: text

   64 u_bank/rsp_data$_DFFE_PP_/D
    6 u_bank/rsp_tag$_DFFE_PP_/D
    4 u_bank/<clock gate>/ENA

The worst path ran from ``u_bank/read_dest[0]`` through the response arbiter
(12 stages, 440 ps) into a select that fans out to all 70 bits of the 8-to-1
response mux through a buffer tree (100 loads, 290 ps) and the mux itself
(6 stages, 220 ps), 26 stages in all.
