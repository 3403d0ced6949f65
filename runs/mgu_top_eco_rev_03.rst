Top ECO revision 03: result nets on the upper layers, on the routed fp9r
=======================================================================

``make eco-top-grt ECO_TOP_BASE=fp9r TOP_CPUS=12-14 TOP_THREADS=3``, with
``eco/top_eco.tcl`` as committed in e3c1fbb (run beside sign-off's timing
checks of ``fp9r`` and the second repair's first session; 6 minutes). The
base is the routed post-route repair ``fp9r`` (run ``mgu_top_repair_03``),
not a signed-off database.

Second attempt at the result interface. The first (run
``mgu_top_eco_rev_02``, on ``fp9``) moved the pins, reflected each output's
repeaters about its register and repaired on placement estimates: result
outputs -314.3 ps and ``res_tready`` -390.9 ps. Placement estimates know
only the platform's average wire, so this attempt types the long
point-to-point nets short of setup as clock nets for the ECO's global
route, as the base's routes do, so that they take M4 to M7, and then
reports the interfaces on the global route's parasitics.

.. code-block:: text

   top_eco: base holds 123329 standard cells, 32577 of them registers and clock cells
   base with the ECO constraints: list inputs setup -46.1 hold -65.2; result outputs -3.7; res_tready -17.4 ps
   top_eco: 867 result pins moved 538.896 um east
   top_eco: 3056 cells moved, 2189 of them repeaters reflected about their register
   pins moved:      result outputs -1078.0 ps, res_tready -1038.7 ps
   slew repaired:   result outputs -359.6 ps,  res_tready -467.3 ps
   setup repaired:  result outputs -313.1 ps,  res_tready -377.7 ps, list inputs -36.4 ps (hold -81.2)
   hold repaired:   list inputs setup -205.8 ps, hold -33.7 ps
   top_eco: 236 added, 279 resized, 2960 moved, 0 removed of 123329 standard cells: 2.82% changed, limit 15%
   upper_layers: 4187 of 8547 nets over 100 um short of 150, 2434 taken (299937 um of span)
   global route:    result outputs -169.5 ps, res_tready -173.9 ps, list inputs -233.7 ps (hold -9.3)

On the global route's wires the result outputs read -169.5 ps and
``res_tready`` -173.9 ps, against -313.0 and -377.3 ps on placement
estimates after legalization. The global-route reading also re-times the
nets that were not rerouted on the base's guides (the slice pins, for one,
read +366.8 ps of setup there against -10.0 ps on the extraction), so it
is not a sign-off figure; no detailed route or extraction of this ECO has
run.

Causes read from the paths:

* ``res_tready`` feeds the enables of the result lanes' clock gates, which
  are clocked about 300 ps before the port registers, and the pin now lies
  539 um further from them; with the tree frozen the gates cannot move.
* The list inputs at the 50% budget have 36.4 ps of setup short at SS and
  81.2 ps of hold short at FF on the same skid registers, so hold buffers
  that mend FF cost about twice as much at SS (-205.8 ps).

Open: the detailed route, sign-off under ``signoff/mgu_top_eco.toml``,
equivalence and the result-pin check on a routed ECO top; a third attempt
on the result outputs (moving the output registers east, within the 15%
share and without touching a clock cell).
