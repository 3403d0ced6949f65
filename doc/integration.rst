Integration notes
=================

These notes are for the chip team that places the merge-and-gather unit
(``mgu_top``) in its slot. The unit is a strip of about 1,600 by 270 um
between the scan-engine cluster on the north and the DMA and
materialization blocks on the south. Ports, registers and protocols are in
the interface document, and the reasons behind the sizes in the
specification.

Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Neighbour
     - Budget inside the unit
   * - ``list_``
     - middle of the north edge
     - scan engines
     - input delay 40% of ``clk_core`` (50% in the ECO revision)
   * - ``fill_``
     - western third of the south edge
     - DMA block
     - input delay 45% of ``clk_core``
   * - ``res_``
     - middle third of the south edge (eastern third in the ECO revision)
     - materialization block
     - output delay 40% of ``clk_core``
   * - ``ahb_``
     - west end
     - fabric
     - 1.25 ns in and out on ``clk_fabric``
   * - ``clk_core``
     - middle of the south edge
     - clock trunk
     -
   * - ``clk_fabric``, resets, test ports
     - west end
     - fabric, reset and test controllers
     -

Budgets count from the mean clock arrival at the unit's port registers.
Every port is registered inside the unit, and no combinational path runs
from one port to another. The drivers assumed are ``BUFx4_ASAP7_75t_L``
with a 10 fF load.

Clocks and resets
-----------------

``clk_core`` (1.125 GHz) and ``clk_fabric`` (400 MHz) are asynchronous to
each other. In scan shift both run at 100 MHz. ``rst_core_n`` and
``rst_fabric_n`` may assert at any time, with or without their clocks, and
must be released only with the clocks running. Their minimum lengths and
what each does alone are given in the interface document, section Resets.

Power and layers
----------------

The unit routes signals on M1 to M7 and uses M8 and M9 for its power mesh.
Connect the chip's M9 supply to the mesh. The static drop budget is 3% of
the supply, of which 2% is the top's and 1% the slice's.

Scan
----

The unit has ten chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, shifted
with ``scan_en`` and ``test_mode`` high. All ports are on the west edge.
Chains 0 to 8 are clocked by ``clk_core`` and chain 9 by ``clk_fabric``.
A chain of odd parity returns its load inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Path
     - Flops
     - Parity
   * - 0 to 6
     - the eight slices in index order, then top core registers
     - 8,708
     - even
   * - 7
     - the eight slices in index order, then top core registers
     - 8,692
     - even
   * - 8
     - top core registers
     - 8,704
     - even
   * - 9
     - top fabric registers
     - 54
     - even

The lengths are those of run ``mgu_top_scan_01`` (commit 2c87b3a) after
global placement, where a load takes 8,708 shift cycles, or 87.1 us at
100 MHz. They move by a few flops when the top is placed again, because
the stitch shares the top's registers by count. Every SDFH flop inverts
(QN), so a parity changes with the length. Take the final lengths and
parities from the scan shift test's trace of the final netlist.

Scan shift test
---------------

The scan shift test shifts patterns through every chain of a gate netlist
and compares what leaves each ``scan_out`` pin with what went in. You run
it from the repository root on the slice alone, or on the top with the
slice netlist standing in for each of the eight ``u_slice_N`` copies::

   tests/scan/run.sh --slice SLICE
   tests/scan/run.sh --top TOP --slice SLICE

Each argument is a netlist (``.v``) or a database (``.odb``), from which
the script writes the netlist with OpenROAD. The work files go to
``build/scan/mgu_slice`` or ``build/scan/mgu_top`` unless you give
``--out``. ``SCAN_CPUS`` pins the run to a CPU list (for example ``4,5``)
and ``SCAN_JOBS`` sets the compile jobs (default 2).

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``--timeout SECONDS``
     - Limit for the whole run (default 3600). A step that runs past it fails
       the run.
   * - ``--chain-report FILE``
     - Compares the traced lengths with a stitch report (``scan_chains.txt``).
       The report counts the flops that the stitch put on each chain, so at
       the top the slices' flops are left out of the comparison.
   * - ``--break-chain N``
     - Swaps one scan link of chain N in a copy of the netlist and simulates
       the copy against the intact netlist's chains. The run must fail.
   * - ``--balance-limit PCT``
     - How far the longest core chain may lie above the mean of the core
       chains (default 15).
   * - ``--trace-only``
     - Traces and checks the chains, then stops without building or
       simulating a model.

The run has three stages. First, cell models are built from the ASAP7
Liberty files of the flow (SS corner, LVT, RVT and SLVT) by Yosys
``read_liberty``. It leaves the clock gates out, so ``scan_chains.py``
writes their latch model after checking that each gate's Liberty state
table is the expected one. The SRAMs become empty shells, since they are
on no chain.

Second, ``scan_chains.py`` traces each chain in the netlist from
``scan_in[c]`` through buffers, inverters, scan flops (SI to QN) and slice
instances to ``scan_out[c]``. An AND gate passes the chain when its other
inputs come from ``scan_en``. The length and the inversion parity that the
simulation expects come from this trace, not from the stitch report. The
trace fails on a chain that forks, loops, ends at another pin or holds no
flop, on a scan flop that is on no chain, on a chain clocked from more
than one clock port or from an inverted clock, and on a scan flop or
clock gate whose SE pin does not come from ``scan_en``. It then lists each
chain's length, split into the flops inside slice instances and the
flops of the design itself, and the shift time of one load at 100 MHz. The
core chains (those clocked from ``clk_core``) must be balanced, so the
trace fails when the longest of them lies more than the balance limit
above their mean.

Third, Verilator simulates shift mode with ``scan_en`` and ``test_mode``
tied high, both resets held high and both clock ports on one 10 ns clock.
Every flop starts from a random value. A chain of L flops is given L
zeros, a single one followed by L zeros, L bits each of an alternating,
a paired (0011) and a pseudo-random pattern, and L zeros to unload. The
patterns differ from chain to chain, so that two chains that trade places
fail. From cycle L on, every bit at ``scan_out`` must equal the bit sent
L cycles before, inverted when the parity is odd, and the single one must
come out exactly L cycles after it went in. The test prints one line a
chain (``chain N: L flops, pass``), then ``scan: N passed, N failed`` and
``scan: PASS``. It exits non-zero on a miss, a tracing fault, a missing
file or tool, a chain of length 0 and a time-out.

Results
~~~~~~~

The figures below are from run ``mgu_top_scan_01`` (stitch of commit
2c87b3a, test of commit b9445da), on three cores of a shared machine. The slice is the routed slice of run
``mgu_slice_route_06``. The first top row is trial ``fp7`` of run
``mgu_top_route_09``, stitched before the top's registers were shared
out, and the second is trial ``scan`` after global placement and
buffering (``3_4_place_resized.odb``).

.. list-table::
   :header-rows: 1

   * - Design
     - Chains and flops
     - Balance
     - Result
   * - ``mgu_slice``
     - 8 chains of 776 to 778 (6,222 flops)
     - 0.03% above the mean
     - passed, 4,669 shift cycles, model built in 111 s
   * - ``mgu_top``, trial ``fp7``
     - chains 0 to 7 of 6,208 to 6,224, chain 8 of 28,576, chain 9 of 54
       (78,406 flops)
     - 228.2% above the mean
     - trace failed on the balance alone
   * - ``mgu_top``, trial ``scan``
     - chains 0 to 7 of 8,692 to 8,708, chain 8 of 8,704, chain 9 of 54
       (78,406 flops)
     - 0.03% above the mean
     - trace passed, shift not simulated

The shift of trial ``scan`` was not simulated, because the Verilator build
of the top went past 6 GB, the most that one process may take on the
shared machine, and was stopped after about 100 s. With every cell kept
a module of its own (Verilator ``-fno-inline``) the build stayed under
6 GB but had not finished after 81 minutes. The chains of trial ``scan``
are therefore checked by the trace alone. The shift simulation of trial
``fp7`` (run ``mgu_top_route_09``) passed on all ten chains in 171,457
cycles, with its old chains.

With ``--break-chain 3`` on the slice, the middle flop of chain 3 took its
own output as scan input and so left the chain. The trace reported that
flop as on no chain, and the simulation failed chain 3 alone, with the
walking one out after 773 cycles. On a top chain through the slices the
option swaps two scan inputs of ``u_slice_4`` instead. With
``--break-chain 2`` the trace reported chains 2 and 3 as ending at each
other's ``scan_out``, and the simulation failed both chains and passed the
other eight. Both walking ones still came out after 6,192 cycles, because
the chains have equal lengths, so only the patterns that differ by chain
showed the swap.

Limits
~~~~~~

The test covers shift only. Capture (``scan_en`` low) and the functional
paths are not simulated, so it says nothing of fault coverage. The
simulation has no delays, so hold on the shift paths is left to static
timing in mode ``shift``. Verilator has two states, so an undriven net
reads as 0 rather than X. Both clock ports share one clock, so the test
does not show a chain that crosses domains, which the trace checks
instead. The reset synchronizer stages are not on chains, and their
``test_mode`` bypass is only held, not toggled. At the top every slice
copy is the same netlist, so a fault in one placed copy of the slice is
not seen.

Hand-off views
--------------

The hand-off views (GDS, LEF abstract, Liberty for each corner, netlist,
SPEF and SDC by mode) are built from the routed databases. ``make views``
collects the slice's into ``build/handoff/mgu_slice``: the GDS, netlist and
SPEF of its final database, the two mode SDCs, and the LEF abstract and the
slow, typical and fast Liberty views that ``make top-slice-views`` writes,
each corner in an OpenROAD session of its own, from the slice SDC without
``set_driving_cell``. The top is not routed yet, so it has no views.

The slice's last stage is an ECO on its routed database (``make
slice-eco``, ``flow/scripts/eco_slice.tcl``): it sizes up the drivers of
clock nets whose slowest sink is over 55 ps at SS, repairs data slew with a
10% margin, legalizes only the new and resized cells, reroutes only their
nets, fills again, and hands the result to the flow's final report and GDS.
The database before the ECO is kept as ``6_final_pre_eco.odb``. Its first
run (``mgu_slice_eco_01``) did not converge in the time it had, so the
stage is not yet part of ``make slice-late`` or ``make signoff``, and the
slice's figures come from the database before it.

Project checks
--------------

Sign-off does not measure every target of the unit, so the project checks
the rest with its own scripts in ``flow/checks``. Each script prints its
figure and PASS or FAIL, and exits non-zero on a miss. A missing or
unreadable database, a missing object (a slice, a port, a clock) or a
report that cannot be parsed is a failure, never a pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Level
     - What it measures
     - Limit
   * - Utilization
     - ``utilization.py``
     - slice
     - Area of standard cells, taps and macros over the core area
     - 52% +- 3 points
   * - SLVT share
     - ``slvt_share.py``
     - both
     - Cells whose master ends in ``_ASAP7_75t_SL``, over all standard
       cells (ties and clock cells included, taps, fill and decaps left out)
     - at most 28%
   * - Slice row
     - ``slice_row.py``
     - top
     - ``u_slice_0`` to ``u_slice_7`` in one row, in index order from west
       to east, and the gap between neighbouring slice outlines
     - channels of 0 to 10 um
   * - Strip aspect
     - ``strip_aspect.py``
     - top
     - Die width over die height
     - 5.5 to 6.5
   * - Port clocks
     - ``port_clocks.tcl``
     - both
     - Insertion delay of ``clk_core`` at the port registers at SS with
       propagated clocks (minimum, maximum, mean) and their skew
     - skew at most 30 ps
   * - Result pins
     - ``result_pins.py``
     - top
     - Every ``res_`` pin on the south edge in the middle third, and each
       result bit launched midway between its base and ECO pins
     - a 24th of the strip (67 um) from the midpoint
   * - Flat timing
     - ``flat_timing.sh``
     - both
     - Setup and hold WNS and TNS of the whole unit, by mode and corner
     - no negative slack, at most 10 loaded nets without parasitics

The utilization band of 3 points is about 6% of the slice core, or 11 um
of slice width. Beyond it the outline no longer fits its cells, and the
strip moves by eight times that. The strip height is fixed by the chip
slot at 270 um, so the aspect follows the slice width, and the band of 6.0
+- 0.5 holds every slice width that the utilization band allows.

Port registers are found by tracing each port through the enabled timing
arcs to the first register (inputs) or from the last register (outputs).
Clock ports and ports held by case analysis (``scan_en`` and
``test_mode`` in mode ``func``) are left out, and so are paths that end at
a macro or slice pin. A register's insertion delay is the mean of its early
and late rising arrival, which is the reference that the port budgets
use. Neither the specification nor the architecture gives a skew figure.
The slice's port budgets assume 30 ps of skew between the top's tree and
the slice's tree, so that is the limit at each level. A register clocked
straight from the ``clk_core`` pin net means that no tree was built, and
fails the check.

The ECO revision moves the result pins from the middle third to the
eastern third of the south edge in the same order, so each ECO pin lies
one third of the strip east of its base pin. ``res_tready`` is the
exception: it stands at the east end of the middle third, which is the
centre of the result bank, and its ECO pin stands at the west end of the
eastern third, so that it reaches every lane's loads within a sixth of
the strip in both revisions. The midpoint of a bit is
therefore a sixth of the strip east of its base pin. A bit is taken at the
first cell behind its pin that is not a buffer or inverter, which is the
register or, for ``res_tvalid``, the reset gate. The tolerance lets the
longer of the two wires grow by a quarter of the planned sixth of the
strip.

Flat timing reads both levels' final netlists, links the slice netlist
for all eight copies, and reads the top's SPEF and the slice's SPEF with
``read_spef -path u_slice_N`` for each copy. It runs one ``sta`` session
for each mode (``func``, ``shift``) and corner (SS, FF), with the top's SDC
of the mode and propagated clocks. It fails on a missing file, on an
instance that does not link, and on more than 10 loaded nets without
parasitics. Drivers without a load (spare ties, clock tree dummy loads)
need none and are not counted.

Running the checks
~~~~~~~~~~~~~~~~~~

The targets read the final databases and the whole sign-off runs by
default. You can point them at any database of the level.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Variables (defaults)
   * - ``make check-slice-physical``
     - utilization, SLVT share, port clocks of the slice
     - ``SLICE_FINAL_DB`` (``build/mgu_slice/results/asap7/mgu_slice/base/6_final.odb``),
       ``SLICE_CHECK_SPEF`` (``build/signoff/mgu_slice/parasitics/SS.spef``)
   * - ``make check-top-physical``
     - slice row, strip aspect, result pins, SLVT share, port clocks of the top
     - ``TOP_FINAL_DB`` (``build/mgu_top/results/asap7/mgu_top/base/6_final.odb``),
       ``TOP_CHECK_SPEF`` (``build/signoff/mgu_top/parasitics/SS.spef``),
       ``TOP_CHECK_SLICE_LIB`` (``build/mgu_top/slice_views/mgu_slice_slow.lib``)
   * - ``make flat-timing``
     - flat timing
     - ``FLAT_SLICE_OUT`` (``build/signoff/mgu_slice``), ``FLAT_TOP_OUT``
       (``build/signoff/mgu_top``), ``FLAT_OPTIONS``
   * - ``make check-bad-inputs``
     - every check on a bad copy of its input, each of which must fail
     - ``BAD_SLICE_DB``, ``BAD_TOP_DB``, ``BAD_PLACED_TOP_DB`` (environment)

Flat timing takes each level's netlist from ``OUT/layout/final.v`` and its
SPEF from ``OUT/parasitics/CORNER.spef`` of the level's sign-off run. To
time placed netlists before routing, write them with their estimated
parasitics by ``flow/checks/placed_views.tcl`` and give the files
directly, for example::

   flow/checks/flat_timing.sh --slice-netlist slice.v --top-netlist top.v \
     --slice-spef slice.spef --top-spef top.spef --ideal-clocks

``--no-spef`` times every wire as ideal, and ``--ideal-clocks`` leaves the
clocks ideal for a netlist without a tree. Both print a note, and their
figures are not sign-off figures. On an earlier database, set
``SLICE_CHECK_SPEF=`` or ``TOP_CHECK_SPEF=`` empty, so that the port clocks
check estimates wires from placement. Each script then notes that its
database is not the final one.

``make check-bad-inputs`` makes bad copies on the fly under
``build/checks/bad_inputs``: a missing database, the top given to the
slice check, a lower utilization target, a slice copy with a third of its LVT
cells swapped to SLVT, a top copy with one channel at 16 um, one with
``u_slice_2`` and ``u_slice_3`` swapped, one 400 um tall, one with
``res_tdata[0]`` at the west end, the base pins judged against the ECO
window, a missing SPEF, a skew limit of 1 ps, a top database without a
clock tree, missing netlists, a slice netlist under another module name,
and a slice SPEF with 100 nets removed (for the port clocks and flat
timing).
