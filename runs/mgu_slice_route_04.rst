Slice routed to GDS
===================

The ECO proposed under Next was later built as the post-route repair
stage (``make slice-repair``).

This run took the slice of run ``mgu_slice_route_03`` (commit 4efcb8c,
global routing with +1.0 ps setup, +10.0 ps hold and no overflow) from its
global-routing database through detailed routing, fill, the final report
and the GDS, with ``make slice-route slice-final slice-gds`` at twelve
threads on cores 0 to 11, with no cap on the router's iterations. The
slice's flow files have not changed since that commit, so the database
rebuilds from the committed files with ``make slice-place slice-late``.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.      Number of violations = 10174.
   [INFO DRT-0195] Start 1st optimization iteration.      Number of violations = 1451.
   [INFO DRT-0195] Start 2nd optimization iteration.      Number of violations = 1057.
   [INFO DRT-0195] Start 3rd optimization iteration.      Number of violations = 27.
   [INFO DRT-0195] Start 4th guides tiles iteration.      Number of violations = 4.
   [INFO DRT-0195] Start 5th guides tiles iteration.      Number of violations = 4.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.    Number of violations = 0.
   Elapsed time: 1:53:09[h:]min:sec. CPU time: user 67153.73 sys 499.55 (996%).

The four violations left after the fourth iteration were two M2 and M3
shorts and two M3 spacing errors beside the M3 supply rails; the stubborn
tiles iteration (about 25 minutes) cleared them. The first iteration took
24 minutes, against 36 at six threads in run ``mgu_slice_route_03``. Antenna
repair after routing found no violation, and fill placed 42,520 filler and
decap cells.

Final report (flow's own, SS with the flow's single read of the SPEF)
---------------------------------------------------------------------

.. code-block:: text

   tns max 0.00
   worst slack max 9.15
   clk_core period_min = 879.75 fmax = 1136.68
    446.59 source latency u_bank/g_macro[0].u_ram/u_macro/clk ^
   -241.38 target latency u_bank/queue_data[0][399]$_DFFE_PP_/CLK ^
    231.90 setup skew
   hold violation count 5
   Design area 8689 um^2 54% utilization.

Sign-off
--------

The first whole run of ``signoff run signoff/mgu_slice.toml --record`` on
this database found every check passing or open except for pending rows
that no longer failed; those rows were removed and the run was repeated
(see below). Its figures, recorded in ``runs/signoff.csv``: setup slack
+9.1 ps and hold slack +0.4 ps over both modes and all corners, 20,598
cells placed (21,977 after synthesis), 4,634.6 um2 of cells in 15,998.7 um2
of core, 206,696 um of wire, 65.0 mW.

The repeat, with those rows removed, ended ``SIGNOFF OPEN mgu_slice (not
signed off): 24 passed; open: ir, clocks, electrical``; the antenna check is
not applicable, since the kit has no antenna rules. The checks that stay
open:

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 11 pins over; worst u_bank/place3614/A 0.328 ns (at most 0.32)
                      fail slew/func/FF: 23 pins over; worst u_bank/_08206_/A1 0.3413 ns (at most 0.32)
   OPEN  clocks       fail slew/func/TT: 75.821 ps (at most 60), u_bank/queue_data[0][1049]$_DFFE_PP_/CLK; 19 of 6222 pins over
   OPEN  ir           fail drop/VSS: 1.345 % (at most 1), 9.41 mV at g_list[2].u_list/u_buffer/u_macro (151.87, 16.08)
                      fail drop/VDD: 1.6983 % (at most 1), 11.9 mV at g_list[0].u_list/u_buffer/u_macro (127.03, 16.08)

The same run's gate-level simulations failed at time 0 on the top's RTL
assertions, which a simulation from random register values reaches before
the synchronized resets do. Commit 1fcdfe2 starts those assertions at the
first reset, and ``signoff run --only gatesim`` then passed 24 of 24 runs.

.. image:: mgu_slice_route_04.png

The picture shows the routed slice on M4 and M6 with the cell outlines: the
page bank's two facing pairs of SRAMs at the west end of the south half and
the list and reorder buffers at the east end.

Next
----

* An ECO on the routed database for the 11 to 23 slew misses and the 19
  clock pins over 60 ps, all in the page bank.
* More M5 and M6 straps over the list buffers' SRAM row for the IR drop,
  which needs the slice routed again.
