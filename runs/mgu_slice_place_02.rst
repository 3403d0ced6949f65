Slice placement with the check fixes
====================================

This run repeated ``mgu_slice_place_01`` from the macro placement on, with the
three flow fixes of that record. It ran with ``make -f flow/flow.mk
slice-place`` at six threads and passed the placed checks, ``make
check-floorplan`` and ``make slice-early`` (SIGNOFF PARTIAL, with lock,
placement, sdc, constrained and exceptions passing).

.. image:: mgu_slice_place_02.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - setup WNS at SS, ideal clocks
     - -107.4 ps
     - -44.6 ps
   * - setup TNS at SS
     - -5,958 ps
     - -1,418 ps
   * - failing endpoints
     - 74
     - 68
   * - hold WNS, ideal clocks
     - -12.9 ps
     - -13.0 ps
   * - cells, taps aside
     - 32,936
     - 32,995
   * - SLVT share
     - 8.8%
     - 9.6%
   * - utilization (cells, taps, macros)
     - 48.7%
     - 48.6%
   * - placed checks
     - 5,097 failures
     - pass

Cells by unit after placement were 15,327 in ``u_bank``, 6,612 in
``u_request``, 2,986 in ``u_tree``, 1,238 to 1,257 in each list input, 968 in
``u_reorder`` and 2,113 at the top level (mostly placement buffers).

The worst path is the same as in run 01, from ``u_bank/read_dest[2]`` through
the arbiter to ``u_bank/rsp_data[34]``, 24 stages. The two runs differ only by
a few nanometres of macro position, yet the worst slack moved by 63 ps,
because the select's buffer tree is built by the placer. The path has no
margin, and the RTL must shorten it. Every one of the 68 failing endpoints is
``rsp_data``, ``rsp_tag`` or ``queue_count`` in ``u_bank``.

The placer's routability estimate ended at a weighted congestion of 1.20, with
7.9% of the tiles over capacity in its last routability pass. Where those
tiles lie was not examined, and global routing was not run, so this is only
the placer's estimate.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis
     - 1 min 40 s
   * - floorplan, scan swap (2_1)
     - 1 min 18 s
   * - macros, taps, grid (2_2 to 2_4)
     - 52 s
   * - placement without pins and stitching (3_1)
     - 1 min 7 s
   * - pin step (3_2)
     - 19 s
   * - global placement (3_3)
     - 5 min 32 s
   * - placed checks
     - 1 min 25 s
   * - early sign-off
     - 2 min 25 s
   * - floorplan check
     - 20 s

The CI targets were then run in a fresh build folder, with the RTL list taken
from ``designs/mgu_slice.json``. They gave the same figures as above.
``slice-place`` took 734 s, ``slice-early`` 95 s and ``check-floorplan`` 9 s,
838 s in all at six threads. That is above the 12 minutes aimed at for the
slice's part of CI. Global placement, with its timing-driven and routability
passes, is the largest share (4 min 35 s).

Not checked
-----------

No timing repair after placement, clock tree, routing or hold repair was run.
Hold was read with ideal clocks only. The SRAM timing rests on one Liberty view
for every corner, so SRAM arcs are estimates.
