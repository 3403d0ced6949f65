Slice ECO on the routed database, first tries
=============================================

The stage that this record calls the slice ECO was later renamed post-route
repair (``make slice-repair``, ``flow/scripts/repair_slice.tcl``).

Both tries ran ``make slice-eco`` (``flow/scripts/eco_slice.tcl``) on the
routed slice of run ``mgu_slice_route_04``, to clear the slew misses that
its sign-off run left open (11 to 23 data pins up to 341 ps against 320 ps,
19 clock pins up to 75.8 ps against 60 ps at TT, all in the page bank).

The edits, the same in both tries:

.. code-block:: text

   eco_slice: clock net clknet_leaf_59_clk_core_regs at 82.8 ps, clkbuf_leaf_59_clk_core_regs BUFx12_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L
   ... five more register-tree leaves at 81.5 to 279.5 ps, and one u_bank gated leaf at 80.7 ps
   eco_slice: 7 clock drivers sized up
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   eco_slice: 12 cells new or resized
   eco_slice: 20 nets unrouted for rerouting

The slews above are SS values read with the flow's own SPEF; the sign-off
limit of 60 ps is judged at TT, so the script takes 55 ps at SS as its bar.
``repair_design`` found only 5 data nets over the limit less its 10% margin
with these parasitics, against the 11 that sign-off found at SS with its own
extraction.

First try, at five threads
--------------------------

The script started the global router's incremental mode after the edits
rather than before them. Detailed routing then reported:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1046.      (first iteration, 45 minutes)
       Completing 40% with 994 violations.           (second iteration, after 10 more minutes)

It was stopped, and no database was written; the routed slice of run
``mgu_slice_route_04`` stays the slice's result. The order of the
incremental calls is the first suspect and was changed for the second try;
it is not a proven cause.

Second try, at fourteen threads
-------------------------------

With the incremental mode started before the edits (commit f4600b6), the
same edits gave:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1164.      (first iteration, 17 minutes)
       Completing 20% with 955 violations.           (second iteration)

So the order was not the cause. The try was stopped at 11:37 to land, and
no database was written. The next step is to read the router's violation
report of a short run (``-droute_end_iter 0``) to find which layers and
nets the violations lie on before the ECO is run again; keeping the filler
cells that do not overlap a new or resized cell is the next suspect.

Third try, at five threads
--------------------------

``ECO_SLEW_MARGIN=20 make slice-eco SLICE_CPUS=0-4 NUM_CORES=5`` on the
same routed slice, with a wider slew margin so that more of the data nets
that sign-off found are caught:

.. code-block:: text

   eco_slice: 7 clock drivers sized up
   eco_slice: 18 cells new or resized
   eco_slice: 29 nets unrouted for rerouting
   [INFO DRT-0199]   Number of violations = 1304.      (first iteration, about 38 minutes)
   [INFO DRT-0199]   Number of violations = 971.       (second iteration)
   [ERROR DRT-1231] Pin u_request/queue_data\[0\]\[117\]$_DFFE_PP_/SI does not have access point

The router stopped in its third iteration on a pin of a net that the ECO
did not touch, and no database was written. This is the router's known
stop on an ECO of a routed block: the way round is to destroy the wires of
the nets so named as well and route again, or to destroy every wire and
keep the guides, which for this slice is close to a full detailed route
(1 h 53 min at 12 threads in run ``mgu_slice_route_04``). Neither was tried
in this session; the routed slice of run ``mgu_slice_route_04`` stays the
slice's result, and its slew misses stay open.
