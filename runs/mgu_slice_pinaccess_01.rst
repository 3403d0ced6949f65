SRAM pin access by orientation
==============================

Run ``mgu_slice_route_01`` stopped in pin access (DRT-0073) on read-data
bit 0 of the turned SRAMs. This run asked which orientations leave every
macro pin with an access point. It took the clock-tree database of
``mgu_slice_cts_01`` (macros R90 and R270), stripped the supply wiring,
turned all nine macros in place to one orientation at a time and ran
``pin_access``, with ``flow/scripts/pin_access_orient.tcl``:

.. code-block:: text

   PROBE_DB=4_cts.odb PROBE_ORIENT=R90 NUM_CORES=3 \
     openroad -no_splash -exit flow/scripts/pin_access_orient.tcl

Results
-------

.. list-table::
   :header-rows: 1

   * - Orientation
     - Pins without access
   * - R0, MY, R180, MX
     - none
   * - R90, R270, MXR90, MYR90
     - ``rd_out[0]`` of the four ``fakeram_256x64``

The tool's lines for R90::

   pin_access_orient: 9 macros turned R90
   [ERROR DRT-0073] No access point for u_bank/g_macro\[0\].u_ram/u_macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_bank/g_macro\[1\].u_ram/u_macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_bank/g_macro\[3\].u_ram/u_macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_bank/g_macro\[2\].u_ram/u_macro/rd_out[0] (fakeram_256x64).
   pin_access_orient: R90 FAIL DRT-0073

Shifting the macros by 12, 24, 36 or 48 nm in x, or by 12 or 24 nm in y,
changed nothing in R90, and with the grid left in place the result was the
same. With via-in-pin allowed (run ``mgu_slice_route_01``) the list buffers'
``rdata_out[0]`` failed as well.

Diagnosis
---------

Bit 0 is a 24 nm square on M4 at the macro's pin edge, and the first M4
ground bar (``VSS``) starts 24 nm behind it on the same line. Unrotated, an
M4 wire reaches the square along its own track. Turned a quarter, M4 runs
across the pin edge, and every via on the square comes too close to the bar.

Fix
---

The macros stand unrotated in facing pairs with channels of logic between
them (Specification, Slice outline; review finding P1). They are portrait,
where the architecture plan has them landscape.
