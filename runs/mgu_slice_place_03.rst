Slice placement at queue depth 4
================================

The package was set to ``QUEUE_DEPTH`` 4 after the first synthesis, which
moves the outline to a die of 192.078 x 86.4 um. This run rebuilt the slice
from synthesis with ``make -f flow/flow.mk slice-place slice-early
check-floorplan`` at six threads, on the RTL of commit 9960407 with the new
depth in ``mgu_pkg``. All three targets
passed, and ``slice-early`` ended in SIGNOFF PARTIAL with lock, placement,
sdc, constrained and exceptions passing.

.. image:: mgu_slice_place_03.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 8 (run 02)
     - Depth 4
   * - die
     - 233.604 x 86.4 um
     - 192.078 x 86.4 um
   * - bank band
     - 21.33 um
     - 13.77 um
   * - setup WNS at SS, ideal clocks
     - -44.6 ps
     - -8.7 ps
   * - setup TNS at SS
     - -1,418 ps
     - -60.9 ps
   * - failing endpoints
     - 68
     - 15
   * - hold WNS, ideal clocks
     - -13.0 ps
     - -15.6 ps
   * - cells, taps aside
     - 32,995
     - 24,344
   * - flops (all scan, 8 chains)
     - 8,992
     - 6,192
   * - clock gates
     - 219
     - 155
   * - SLVT share
     - 9.6%
     - 9.8%
   * - utilization (cells, taps, macros)
     - 48.6%
     - 49.5%
   * - placer's final weighted congestion
     - 1.20
     - 1.06

Cells by unit were 8,508 in ``u_bank``, 4,953 in ``u_request``, 3,004 in
``u_tree``, 1,254 to 1,267 in each list input, 1,006 in ``u_reorder`` and
1,827 at the top level. The placed count of 24,344 lies 6% under the estimate
of 26,000, and repair, hold buffers and the clock tree are expected to bring
it to 26,000 to 28,000.

All 15 failing endpoints are ``u_bank/rsp_data`` bits, on the same path as at
depth 8: from ``u_bank/read_dest[2]`` through the response arbiter and the
70-bit response mux. The worst is ``rsp_data[2]`` at -8.7 ps.

Run times
---------

Global placement took 5 min 28 s and the placement without pins 41 s, as at
depth 8. The wall time of the whole run was 1,182 s (slice-place 1,101 s,
slice-early 76 s, check-floorplan 5 s), but the machine was shared with other
flow runs at the time, and the make steps between the tools took over a
minute each against about 20 s in the clean run of ``mgu_slice_place_02``.
The time on an idle machine was not measured at this depth.

Not checked
-----------

As in run 02, nothing after global placement was run at this depth, hold was
read with ideal clocks, and SRAM timing rests on one Liberty view.
