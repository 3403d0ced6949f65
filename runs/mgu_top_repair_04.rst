Top post-route repair 04: port registers aimed at the clock's mean (fp9r4)
==========================================================================

Trial ``fp9r4`` is a third post-route repair of the routed ``fp9r2`` (run
``mgu_top_repair_03``), with the flow files of 1946333 and the two edits
after it named below. It was made after reading sign-off's clock and
timing checks of ``fp9r2`` again.

Reading of fp9r2's port clock check, corrected
----------------------------------------------

Run ``mgu_top_repair_03`` read the port clock miss (79.8 ps at SS) as the
work of 197 clock gates that sign-off's audit lists among the port clock
pins. That reading was wrong. Sign-off's figure and its mean were
reproduced here from the routed database and sign-off's SS parasitics
(own OpenSTA session, arrivals midway between early and late, as the
constraints' arrival script takes them):

.. code-block:: text

   mean_clock_arrival clk_core (all 28,656 register clock pins, gates aside)  829.52 ps   sign-off's mean 0.8295 ns
   1,712 port registers (clock gates and the slices' pins not counted)        789.8 to 909.35 ps, their own mean 881.3 ps
   u_fill_dist/accept_count[7] (sign-off's worst)                             909.35 ps  -> 79.8 ps from 829.52
   port registers more than 44.4 ps from 829.52                               1,250 of 1,712 in sign-off, 1,257 here

So sign-off measures the port registers against the mean of every
register of the clock, the same mean from which the port budgets count,
and the clock gates play no part. The alignment of the tree stage and of
the first two repairs (``port_skew_top.tcl``) delayed the early port
registers towards the latest of them (99.5th percentile), which left the
port registers as a group about 52 ps late of that mean. The same
lateness explains the list inputs' hold misses at FF: on ``fp9r2``
``list_tdest[1]`` into ``u_list_dist/skid_beat[2]`` missed by 33.5 ps with
the capture register clocked 654.9 ps (late, FF) against the reference
register's 519.4 ps (early), and three hold buffers of 259 ps at SS on
``list_tdata[235]`` had left its setup slack at 8.7 ps.

Changes
-------

* ``port_align_top.tcl`` (new; ``TOP_REPAIR_PORT_SKEW=mean``, the
  default) measures each port register as sign-off does, with the
  constraints' own arrival helpers at the slow corner, and aims it at
  ``mean_clock_arrival``: registers that capture inputs only between 15 ps
  before and 30 ps after the mean, registers that launch outputs only
  between 30 ps before and 15 ps after, others within 20 ps. In rounds
  that measure again it removes delay buffers of the earlier alignments
  above late registers, hangs a late gate or leaf buffer whose sinks are
  all port registers one level up the tree, copies a mixed leaf cell onto
  its own input net for its late port registers, and delays early groups
  by a buffer on their leaf net.
* Buffers are removed by database edits (``buffer_remove_db.tcl``): the
  resizer's ``remove_buffers`` stopped the session with GRT-0703 in the
  router's incremental mode, as it had in the ECO revision.
* Hold buffers with setup slack under 10 ps and hold slack over their own
  slow-corner delay plus 5 ps are removed before the timing repair.
* ``clock_leaf_split.tcl`` now takes every leaf net (all sinks register
  clock pins) driven by a gate or buffer whose slowest sink is over 57 ps
  at SS, and gives each group of at most 16 sinks its own copy of the
  driver at the group's centre instead of a buffer below it. On ``fp9r2``
  sign-off's clock slew miss (92.2 ps at TT, 35 pins) lay under a leaf
  buffer of tap 14 standing 93 um from its 21 registers, which the first
  version did not choose.
* The constraints are not read a second time in the repair session when
  the alignment aims at the mean: doing so after this alignment aborted
  OpenSTA with ORD-2018 while it seeded input delays from a reference pin
  (a freed input delay). The session reports instead where sign-off's
  reference would lie and where the kept one lies.
* Functional mode: ``set_false_path -setup -through
  [get_pins u_slice_*/scan_out*]``, proved by ``make check-scan-si``
  (``flow/checks/scan_si_func.py``): the functional constraints hold
  scan_en at 0; the 64 slice scan outputs reach only SI pins of
  SDFHx1_ASAP7_75t_L flops whose SE comes from the scan_en port through
  buffers, or slice scan inputs whose scan_en comes from that port; in the
  slice the 8 scan inputs reach only SI pins of flops enabled from its
  scan_en; and the flop's Liberty next state
  ``(!D * !SE) + (!D * !SI) + (SE * !SI)`` ignores SI with SE at 0 (and
  follows it with SE at 1). The check passes on ``fp9r2`` and fails on
  two bad inputs (constraints without the case analysis; a flop whose next
  state follows SI with SE at 0).

First session
-------------

``make top-repair-grt TOP_VARIANT=fp9r4 TOP_CPUS=0-13 TOP_THREADS=14``
(about 6 minutes after two stopped tries: the first stopped in
``remove_buffers`` with GRT-0703, the second in the second reading of the
constraints with ORD-2018, and a third was stopped by hand to add the
leaf split by copies):

.. code-block:: text

   clock_leaf_split: 109 leaf nets over 57.0 ps at SS, 196 copies added
   port_align: round 1, mean 828.2 ps, worst 81.1 ps from it, 1310 over 44.4 ps, 1702 late and 2 early of their band
   port_align: round 3, mean 825.2 ps, worst 35.4 ps from it, 0 over 44.4 ps, 19 late and 19 early of their band
   port_align: mean 825.2 ps; 0 port registers more than 35 ps from it
   port_align: 215 delay buffers removed, 28 clock cells hung one level up, 9 copied, 6 delay buffers added, 253 clock nets to reroute
   repair_top: mean clock arrival 825.2 ps slow, 551.6 ps fast; sign-off's reference would be u_rsp_xbar/spine_data[301]/CLK
   repair_top: kept (u_list_dist/lin_data[210]/CLK) reference at 829.4 ps slow, 555.2 ps fast
   before repair: worst slack max -61.4, min -55.9
   repair_top: 177 hold buffers removed
   hold repair: 470 endpoints, 56 hold buffers; setup repair: RSZ-0062, worst -28.4 ps; second hold pass: none
   repair_top: 910 cells new or resized, 1376 nets unrouted for rerouting
   on global-route parasitics: worst slack max +45.4, min -138.2 (a report only; on fp9r2 it read +20 / -108 against sign-off's -47.6 / -33.5)

The changed nets are timed on placement estimates in this session, so
these figures are the resizer's, not sign-off's. This session ran before
``gate_clock_shift.tcl`` and ``useful_skew_top.tcl`` existed, so ``fp9r4``
is the flow of 09dfee9 with ``TOP_REPAIR_GATE_SHIFT=0
TOP_REPAIR_USEFUL_SKEW=0``.

Detailed route of fp9r4: stopped
--------------------------------

``make top-repair-route TOP_VARIANT=fp9r4 TOP_CPUS=0-13 TOP_THREADS=14``,
alone on the machine (37.5 GB peak):

.. code-block:: text

   violations by iteration: 13227, 1065, then at the start of the third:
   [ERROR DRT-1231] Pin u_rsp_xbar/g_alloc[2].u_alloc/g_slot[4].entries[1][49]/SE does not have access point
   repair_route_top: ... 4 nets of its cell unrouted, retry 1 of 4
   violations by iteration: 14276, 2061, then at the start of the third:
   [ERROR DRT-1231] Pin u_rsp_xbar/g_alloc[2].u_alloc/g_slot[1].entries[0][2]/SE does not have access point
   repair_route_top: ... 5 nets of its cell unrouted, retry 2 of 4

Each retry starts again from the first iteration (about 50 minutes to the
third), so the route was stopped after 2 h 0 min. Both pins are SE pins of
response-crossbar slot flops of allocator 2 whose SE nets kept their wires;
the first flop's clock pin hangs on a net of a new copy of its gate
(``clkcopy_split_123``, ICGx5), the second's nets all kept their wires.
fp9r2's route, without copies, met no DRT-1231; fp9r's met it three times
on such slot flops (run ``mgu_top_repair_03``). The cause is not found;
the copies that the leaf split places among the slot flops are the first
suspect. ``6_repair_grt.odb`` of ``fp9r4`` stays for a later route.

A second try (``REPAIR_ROUTE_RETRIES=0``, the two pins' cells unrouted
before the first pass through ``REPAIR_ROUTE_UNROUTE``) stopped the same
way, 1 h 5 min in:

.. code-block:: text

   violations by iteration: 13329, 1083, then at the start of the third:
   [ERROR DRT-1231] Pin u_rsp_xbar/g_alloc[6].u_alloc/g_slot[2].entries[1][26]/D does not have access point

A reading of the repair's input and output databases found no new, moved
or resized cell within 1.5 um and one row of any of the three flops, so
the copies are not next to them. The router's pin access step covers
about 3,680 unique pins in 100 unique instance patterns in fp9r, fp9r2
and fp9r4 alike. All the stops (three here, three on fp9r) fell at the
start of the third iteration, on slot flops of the crossbars' allocators
whose own nets kept their wires. The cause stays open.

Probe: derates in the slice's timing views
------------------------------------------

Flat timing of ``fp9r2`` (run ``mgu_top_repair_03``) gave the slices' input
pins less setup slack than the hierarchical timing with the slices'
views (``u_slice_0/ret_data[1]`` at SS: 116.0 ps flat, 172.1 ps with the
views) and their outputs more (``u_slice_0/lane_valid``: 309.9 ps flat,
207.3 ps with the views). The slow view was written again here from the
routed slice (``6_final.odb`` and ``6_final.spef`` of the base slice, the
views' own constraints), once with the constraints' 5% derates and once
with every derate set to 1.0, in one OpenSTA session on one thread. The
two models are the same to the last digit (1,244 arcs; for example
``ret_data[1]`` setup -113.41 ps, hold 145.66 ps, ``lane_valid`` from the
clock 491.79 ps at the first table point). So ``write_timing_model``
leaves the derates out: the views carry nominal internal delays. At the
top, the macro's clock-to-output arcs are cell delays and take the 5%
late derate as in flat timing, but its setup and hold arcs are checks and
take none, so the slice's internal clock and data paths miss the 5% OCV
that flat timing gives them: about 0.05 x (280 ps of internal clock plus
about 150 ps of internal data) = 21 ps at ``ret_data[1]``, for setup and
for hold alike, in the views' favour. That is part of the 56 ps found at
that pin; the rest, and the outputs' gap in the other direction, are not
explained by this probe. No view was changed. (Session script and logs
outside the repository; the two models were compared arc by arc with a
short script.)

fp9r2 under the functional constraints with the scan-output exception
---------------------------------------------------------------------

``signoff run signoff/mgu_top.toml -D results=.../fp9r2 --only
parasitics,slack,electrical -j 5`` with the constraints of 1946333 (21
minutes):

.. code-block:: text

   fail setup/func/SS: -0.034084 ns, u_lin_tree/root_data[70]/QN to u_lin_tree/g_branch[3].copy_data[70]/D; 76 of 63427 endpoints miss, by 0.7451 ns in all
   fail output_setup/func/SS: -0.005396 ns, u_result/res_tdata[419] to res_tdata[419]; 14 of 894 endpoints miss
   fail hold/func/SS: -0.004079 ns; 2 endpoints.  hold/func/TT: -0.018751 ns; 16.  hold/func/FF: -0.033497 ns, list_tdest[1] to u_list_dist/skid_beat[2]/D; 110
   fail slew/func/SS: 64 pins over; worst u_rsp_xbar/g_alloc[3].u_alloc/g_slot[0].entries[0][50]/D 0.5872 ns

Against the same database under the earlier constraints (run
``mgu_top_repair_03``): setup -47.6 to -34.1 ps at SS and 78 to 76
endpoints (-0.80 to -0.75 ns in all); the slice 7 scan hop is no longer
timed at its SI pin in the functional mode. Hold and slew are unchanged.
The list tree hop left is the one that ``useful_skew_top.tcl`` moved to
-24.4 ps on fp9r2's own parasitics.

Scan shift test on fp9r2
------------------------

``make scan-test TOP_VARIANT=fp9r2 SIGNOFF_CPUS=11-14``: 10 chains, 78,406
flops, every chain passes (``scan: PASS``; 52,249 cycles simulated in
7.6 s); the core chains through the top hold 8,708 flops each.

Sign-off's constraint checks on the new exception
-------------------------------------------------

``signoff run signoff/mgu_top.toml -D results=.../fp9r2 --only
sdc,exceptions -j 1`` (constraints of 1946333, about 1 h on one core):
both pass (``exceptions=21 excepted_endpoints=596``), so the scan-output
false path carries its comment and matches paths in the functional mode.

Next
----

Route ``fp9r4`` (or a repair from ``fp9r2`` with the same steps) past the
router's stop: the retry must not start from the first iteration again,
or the cells around the crossbars' slot flops must be unrouted before the
first pass. Then sign-off's timing and clock checks, flat timing and the
scan test on it.
