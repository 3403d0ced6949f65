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
