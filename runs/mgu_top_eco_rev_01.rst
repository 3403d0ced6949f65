ECO revision 01: result pins east and list inputs at 50%, first trial
=====================================================================

This run tried the scripts of the ECO revision (``make eco-slice``,
``make eco-top``) on the routed slice of the base and on the routed top of
trial ``fp7`` (run ``mgu_top_route_09``), on cores 12 to 14. The top's
repair session did not run, so the figures below for the top come from
the pin move alone and from sign-off's timing of the base.

Slice
-----

``make eco-slice`` read the routed base slice with the slice's base
constraints, wrote its port delays back, read ``eco/mgu_slice_eco_func.sdc``
on top and wrote them again:

.. code-block:: text

   slice_eco: 1472 port delays in the base, 0 of them changed by the ECO revision
   slice_eco: no edit, since every port budget equals the base; the ECO database is a copy of .../mgu_slice/base/6_final.odb

Sign-off's ``frozen``, ``placement`` and ``goals`` checks of
``signoff/mgu_slice_eco.toml`` then passed on that copy (``--only``, so
the verdict is PARTIAL). The first try failed ``frozen`` with "frozen.start
is the final layout itself", because the kept copy equals its start. The
start is now the base's DEF, written from the same database by the final
report.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 55 s
           pass logic: 0 changes
           pass clock_tree: 0 changes
           pass outline: 0 changes
           pass pins: 0 changes
   PASS  goals        2 of 2 items passed, 0 s
           pass eco_cells_changed_share: 0 (at most 0.03)

The repair branch, which runs only when a budget changes, was tried once
with a scratch constraint that set the lane outputs to 500 ps (97 port
delays changed). The slice kept +41.0 ps of setup slack, so only hold was
repaired, with the 5 ps margin: 17 buffers, 0.06% of 28,425 standard cells.
That try was stopped during the detailed route's pin access, after 8
minutes, to free the results folder, and wrote no database. Its first try
stopped with EST-0104 (inconsistent parasitics state) in ``repair_design``,
because the fill was removed after the parasitics were estimated; both
scripts now remove the fill first.

Top
---

The repair session needs 12 to 20 GB, and while this run was open the
machine had 4 to 11 GB available beside a detailed route of the top, so
``eco/top_eco.tcl`` was not run. Its pin move and repeater reflection were
run alone on ``fp7``'s database, in a scratch session that read the
database only (1.0 GB), and the result was written to a scratch database:

.. code-block:: text

   top_eco: 867 result pins moved 538.896 um east
   top_eco: 2308 cells moved, 1441 of them repeaters reflected about their register

The result-pin check compared that database with the base:

.. code-block:: text

   result_pins: pins moved 538.896 um from the base, a third of the strip is 538.875 um
   result_pins: 867 pins from 1078.1 to 1614.6 um, eco window 1077.7 to 1616.6 um
   result_pins: bank from 808.0 to 1347.9 um, mean 1076.9 um, planned mean 1076.8 um
   result_pins: FAIL bits from their midpoint: mean +0.1 um, worst -274.1 um (res_tvalid from u_result_gate/_0_), 1 of 866 beyond 67.4 um

The one miss is the same in the base (-274.0 um on ``fp7``): ``res_tvalid``
is launched by its reset gate, which the base placed at its base pin, not
by a register of the bank. In the ECO revision that gate drives 543 um of
wire to the new pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``fp7``)
     - ECO, pins moved
   * - Result pins
     - 539.2 to 1,075.7 um
     - 1,078.1 to 1,614.6 um
   * - Cells moved
     - 
     - 2,308 (2.0% of 115,373)
   * - Repair, legalization, global route
     - 
     - not run

Sign-off's timing of ``fp7`` (run ``mgu_top_route_09``) gives the paths
that the ECO changes, at SS with the base constraints: ``list_tdest[4]`` to
the list distributor's head select -8.9 ps (about -98 ps at 50%),
``list_tready`` +289.3 ps, ``res_tready`` to ``u_result/skid_valid`` +2.0 ps,
and ``res_tdata[233]`` -10.1 ps. ``res_tready`` keeps the base order, at
the east end of the result pins, which puts it about 537 um from the
bank's centre. The floorplan moved it to that centre after it missed by
280.5 ps at 540 um (run ``mgu_top_route_06``), so the same miss is
expected here and may not close by buffering alone.

Sign-off's ``frozen``, ``placement`` and ``goals`` checks of
``signoff/mgu_top_eco.toml`` were started on that scratch database
against ``fp7``, to see the share that the goal computes. Sign-off's own
process reached 6.4 GB after 4.7 minutes, before any check had ended, and
was stopped to keep within the memory allowed beside the router, so it
gave no figure.

What did not run
----------------

The top's repair session, its legalization and global route, the detailed
route, the final report, the GDS and every sign-off check of
``signoff/mgu_top_eco.toml`` but ``lock``. The binding of the ECO's
``list_*`` entry ahead of the locked ``*`` entry is therefore not yet seen
in a constraints report. The whole top ECO runs as:

.. code-block:: text

   make eco-top ECO_TOP_BASE=fp7 TOP_CPUS=12-14 TOP_THREADS=3

which writes ``fp7_eco`` beside ``fp7``, and needs at least 16 GB free for
its first session and about 42 GB for ``eco-top-route``.

Top: incremental global route
-----------------------------

``make eco-top-grt ECO_TOP_BASE=fp7`` was later run three times beside
another top run, first on cores 8 to 11 (4 threads), then on cores 8 to
10 (3 threads). The first run, with the script of commit 57d46d0, moved
the pins and the cells, repaired slew, and stopped in setup repair after
183 iterations:

.. code-block:: text

   top_eco: 867 result pins moved 538.896 um east
   top_eco: 2308 cells moved, 1441 of them repeaters reflected about their register
   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
        183* |       0 |      28 |        2 |      0 |     0 |    +0.0% | -345.293 |   -62938.1 |   -71599.2 |    826 | u_result/_6308_/ENA
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: top_eco.tcl, 272 GRT-0703

The stop does not need a move. When a buffer is removed while the
global router is in incremental mode, the router joins the routes of the
buffer's two nets at the buffer's pins. In a session that starts from a
routed database, those routes are read back from the base's guides, and
a guide can end one grid cell away from the cell in which the router now
finds the pin. This was seen in scratch sessions on the routed slice of
the base (``mgu_slice/base``):

- ``remove_buffers`` on five repeaters right after ``global_route
  -start_incremental`` removed four and stopped with GRT-0703 on the
  fifth, ``place3598``, whose output pin lies at x = 76.929 um, in the
  grid cell that ends at 76.950 um, while its net's guide ends in the next
  cell. The same five, each moved 20 um first, gave the same result.
  Buffers inserted in the session were removed without error.
- ``repair_timing -setup`` on that slice (clock at 700 ps), with five
  repeaters moved and their nets unrouted, stopped with GRT-0703, and
  went through with ``-skip_buffer_removal``.
- Unrouting the nets (``odb::dbWire_destroy`` and ``clearGuides``) before
  the incremental mode started did not help: the removal still stopped
  with GRT-0703.

A second effect came from the routed database. While every net has
wires, ``repair_timing`` takes the block as routed, switches the
parasitics source to ``detailed_routing`` and builds its buffer trees on
the router's routes. On the slice this stopped with RSZ-0074 (a route
that reached 1 of 9 pins) or with a crash in UnbufferMove. In the top's
first run the slew buffers had left unrouted nets, so setup repair kept
the placement parasitics there by chance.

The script (commit 57268eb) now unroutes the nets of the moved cells
right after the move, which keeps ``repair_timing`` on the placement
parasitics, and runs setup repair with ``-skip_buffer_removal``. It also
invalidates the timer's delays after each new estimate: in the first
run the "pins moved" report still showed the base's slack.

The second run got through setup repair and stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 395 endpoints with hold violations.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'hold66800/Y'.
   Error: top_eco.tcl, 290 RSZ-3009

``hold66800`` drives the D pin of ``u_list_dist/skid_beat[203]``, which
the script held as do not touch, like every register. Hold repair then
finds no load that it may buffer and stops. The same stop was seen on the
slice with a hold input delay of -150 ps on its list inputs (``lin_*``)
and every register held. There, with the registers released and every sequential master barred
by ``set_dont_use``, hold repair inserted 761 buffers and no register
changed. The script (commit 9a0e95c) does the same for hold repair
alone, releasing the 29,834 held registers and clock gates, and
``eco_count`` now also stops on a new register or clock cell. That stop
was seen once on the slice, where a flop added by hand gave "1 registers
or clock cells new or changed, such as spare_flop_check".

The third run (commit 9a0e95c) wrote ``fp7_eco/6_eco_grt.odb`` and its
``.sdc`` in 6 min 55 s, at a peak of 8.5 GiB. Its port slack at SS is
given as setup / hold, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - List inputs
     - ``list_tready``
     - Result outputs
     - ``res_tready``
   * - Base with the ECO constraints
     - -102.8 / -94.8
     - 205.5 / 100.2
     - -5.1 / 124.6
     - -3.1 / -1.4
   * - Pins moved
     - -102.8 / -94.8
     - 205.5 / 100.2
     - -884.8 / 204.0
     - -1,115.3 / 770.7
   * - Slew repaired
     - -102.8 / -94.8
     - 205.5 / 100.2
     - -328.2 / 203.4
     - -443.8 / 296.5
   * - Setup repaired
     - -52.7 / -94.8
     - 205.5 / 100.2
     - -271.8 / 203.4
     - -339.5 / 240.8
   * - Hold repaired
     - -198.9 / -29.7
     - 205.5 / 100.2
     - -271.8 / 203.4
     - -339.5 / 240.8
   * - Legalized
     - -199.4 / -29.7
     - 205.5 / 100.2
     - -271.9 / 203.5
     - -340.1 / 240.6

The slices' own pins stayed at 26.1 / 27.0 ps (inputs) and 63.7 / 27.8 ps
(outputs) throughout. The repairs and the count:

.. code-block:: text

   [INFO RSZ-0038] Inserted 226 buffers in 171 nets.
   [INFO RSZ-0040] Inserted 21 buffers.
   [INFO RSZ-0051] Resized 583 instances: 134 up, 0 up match, 0 down, 449 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       2 |      11 |            0 |    +0.0% | -29.669 | -1021.226 | u_list_dist/skid_cost[0]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   top_eco: 325 added, 463 resized, 2214 moved, 0 removed of 115373 standard cells: 2.60% changed, limit 15%
   worst slack max -340.1
   worst slack min -29.7
   tns max -56567.9
   top_eco: 754 nets unrouted for rerouting

Together with the 3,087 nets unrouted after the move, 4,177 signal nets
are left for the detailed router. A read of the written database found
guides on all 117,463 signal nets with two or more pins, and on each of
the 867 result ports a guide within 5 um of the moved pin.

Timing is not met at this point. Setup repair left 392 of 826 endpoints
failing, the worst at a clock gate enable of the result bank
(``u_result/_6304__split3/ENA``), and ``res_tready`` at -339.5 ps is the
miss that the section above expected. Hold repair inserted only 11
buffers, and in the same step the list inputs' setup went from -52.7 to
-198.9 ps, although it ran without ``-allow_setup_violations``. That was
not looked into.

Not run or not checked: the detailed route (``make eco-top-route``, which
needs more memory than was free), the final report, the GDS, the pin
check on the routed result and sign-off. The guides of the 4,177
unrouted nets were checked only as described above. The base revision's
``flow/scripts/repair_top.tcl`` still allows buffer removal in
incremental mode, and went through on ``fp7`` only because its setup
repair removed no buffer.

Whole sign-off of the slice's ECO revision
------------------------------------------

``make eco-slice`` in the project's build (no edit, the base database
kept) and ``signoff run signoff/mgu_slice_eco.toml -j 3 --record`` on commit
1352232:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 1724 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mgu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first start of the same run beside the top's detailed route was stopped
by a memory guard at 2.3 GB available, after its LVS had passed.
