Top IR 01: the slices' current spread along their straps
=========================================================

Sign-off's ``ir`` check of run ``mgu_top_route_08`` found a static drop of
7.66% on VDD and 7.31% on VSS against the top's 2%, worst at the slices'
centres. This run finds where that figure comes from and measures the top's
drop with a model of the slices' current that the project's own check
(``make check-top-ir``, ``flow/checks/ir_spread.sh``) owns.

Diagnosis
---------

Sign-off's analysis is OpenROAD's ``analyze_power_grid``, with each
hardened slice given its own run's power (65.1 mW). On the slice's routed
database, ``write_pg_spice`` shows how that analysis joins a block's
current to the grid: one node at the instance's centre, tied by 1 mohm
resistors to its supply pin shapes at the centre column only. For the
fakeram of the page bank (``u_bank/g_macro[0]``, x from 1.08 to 17.8 um):

.. code-block:: text

   R6879 ITermNode_M1_9440_23328 Node_M4_9440_2592 R=1.000000e-03
   R6880 ITermNode_M1_9440_23328 Node_M4_9440_3360 R=1.000000e-03
   ... 56 such resistors, all at x = 9.44 um

The slice's supply pins are 16 VDD and 16 VSS M6 straps across its whole
width (1.08 to 191.0 um). At the top, all of a slice's current therefore
enters the grid through the M7 straps at the slice's centre column: in run
``mgu_top_route_08``, 72.9 of the 93 mA of slice 2 passed the 16 via
stacks at its centre and 8.4 mA each the stacks 20 um to either side
(sign-off's ``ir/VDD.current.csv``). On silicon the slice draws its current
along the whole of each strap, through every M7 strap that crosses it. The
drop that sign-off reports is that of a line load on one M7 strap a slice.

The check
---------

``ir_spread.sh`` keeps the network and the resistances (the platform's
``setRC.tcl`` and the flow's ``layer_rc_top.tcl`` for M8 and M9) and
changes only where the slices' current comes in:

1. ``ir_spread_profile.tcl`` spreads each instance's power of the slice's
   own sign-off power table evenly over the instance's x extent, in 1 um
   columns (49.1 mW in the table; the shares are scaled to sign-off's
   65.1 mW a slice).
2. ``ir_spread_top.tcl build`` cuts each slice's pins into strips, one for
   each VDD and VSS pair of the top's M7 straps that cross it (83 strips
   for 8 slices), as stand-in blocks of a scratch library in a scratch
   database; each strip carries the slice's M6 strap pieces over its span
   and the profile's share of its columns. The slices stay in place,
   unpowered, so that their full-width straps still join the strips.
3. ``ir_spread_top.tcl solve`` gives every cell of the top its power from
   sign-off's ``power/instances.tsv`` (41.1 mW), every strip its share,
   and runs ``analyze_power_grid`` with the top's M9 supply pins as
   sources. The same step with each slice lumped as one block, as
   sign-off has it, is the comparison.

Figures
-------

On sign-off's exported top of run ``mgu_top_route_08`` (``layout/final.odb``),
with both levels' sign-off power tables, at 0.7 V (the check of commit
160806d):

.. list-table::
   :header-rows: 1

   * - Model
     - Network
     - VDD
     - VSS
   * - Lumped (sign-off)
     - whole
     - 7.66%
     - 7.31%
   * - Lumped (own check)
     - whole
     - 7.54%
     - not run
   * - Lumped (own check)
     - M6 and above, no top cells
     - 7.55%
     - 7.25%
   * - Spread (own check)
     - M6 and above, no top cells
     - 1.18%
     - 1.17%
   * - Spread (own check)
     - whole
     - 1.18% (8.28 mV)
     - 1.17% (8.18 mV)

The own check's lumped figure is within 0.12 points of sign-off's, so the
network and resistances agree; the M8 and M9 resistances differ (the
flow's ``set_layer_rc`` against sign-off's own). Spread, the worst points
are the east halves of the middle slices (VSS at x = 798.5 um in slice 3,
VDD at x = 984.7 um in slice 4), under the list and reorder buffers, which
hold most of the slice's power (the three strips over them carry 13.0 to
16.0 mW of the 65.1 mW a slice). The top's own cells add almost nothing
there: the reduced and the whole network give the same 1.18% and 1.17%.
With the slice's own 0.50% (run ``mgu_slice_route_06``) the total is
within the specification's 3%.

Each solve took about 12 minutes and 11.5 GB on one core; the build step
well under a minute. The check failed as it must on two bad inputs (a
profile with an unparsed line, a missing power table; ``check-bad-inputs``).

What it leaves out
------------------

- The profile spreads each instance's power over its x extent only; along
  y every M6 strap of a strip is joined to the strip's one node, so the
  drop inside the slice is not modelled here. That is the slice's own
  share, judged at its own level (0.50% against 1%).
- The SRAMs' power is that of sign-off's power analysis of the slice, not
  the specification's planning figures.
- It runs on sign-off's exported top and its power table, so it follows a
  whole sign-off run; it has not yet been run on trial ``fp7``.

The ``ir`` row of ``signoff/pending`` now starts with ``tool:``: the
limit stays the specification's, and this check stands in until sign-off
can spread a block's current.
