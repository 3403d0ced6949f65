Integration notes
=================

The merge-and-gather unit (``mgu_top``) is a strip of 1,616.6 by 270 um
that sits between the scan-engine cluster on the north and the DMA and
materialization blocks on the south. It holds eight copies of the hardened
slice ``mgu_slice`` in one row and the shared logic around them. The unit
is delivered in two revisions. The ECO revision moves the result pins to
the eastern third of the south edge and tightens the list inputs' budget,
and the RTL, the outline, the clock tree and the slice stay as in the base
revision. Ports, registers and protocols are given in the interface
document, and the reasons behind the sizes in the specification.

Pins
----

Signal pins are 0.4 um deep at the die edge, on M5 along the north and
south edges and on M4 at the west end. The places below are pin centres,
measured on the routed trial ``fp7`` (run ``mgu_top_route_09``). The
south edge is split into thirds at 538.9 and 1,077.7 um.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Base revision (um)
     - ECO revision (um)
   * - ``list_`` (296 pins)
     - north, middle
     - x 660.8 to 955.8
     - unchanged
   * - ``fill_`` (279 pins)
     - south, western third
     - x 20.9 to 537.9
     - unchanged
   * - ``res_tdata`` and ``res_tkeep`` of lanes 0 to 3, ``res_tlast``
     - south
     - x 539.2 to 804.0
     - x 1,078.1 to 1,342.9
   * - ``clk_core``
     - south, middle
     - x 808.3
     - unchanged
   * - ``res_tvalid``, ``res_tdata`` and ``res_tkeep`` of lanes 4 to 7
     - south
     - x 812.6 to 1,073.4
     - x 1,351.5 to 1,612.3
   * - ``res_tready``
     - south
     - x 1,075.7
     - x 1,614.6
   * - ``clk_fabric``, ``rst_fabric_n``
     - west
     - y 11.1, 13.4
     - unchanged
   * - ``ahb_`` (86 pins)
     - west
     - y 15.6 to 207.1
     - unchanged
   * - ``rst_core_n``, ``scan_en``, ``test_mode``
     - west
     - y 209.3, 211.6, 213.8
     - unchanged
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - west
     - y 216.1 to 236.4, 238.6 to 258.9
     - unchanged

In the ECO revision every result pin moves east by a third of the strip,
rounded to whole M5 pitches (538.896 um), and keeps its order and pitch.
The ECO columns are the base places moved by that distance. The ECO
revision's abstract holds the pins as placed. The result register bank
lies midway between the two rows, so each result output drives about a
sixth of the strip of wire in either revision.

Port budgets
------------

Each budget is the part of the clock period that the unit leaves to the
logic and wire outside it. Every port is registered inside the unit, and
no combinational path runs from one port to another. The minimum delay is
0 on every port, so a neighbour's register may launch or capture on the
same edge as the unit's. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and
outputs load 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base revision
     - ECO revision
   * - ``list_`` inputs, ``list_tready``
     - ``clk_core``
     - 40% (355.6 ps)
     - 50% (444.5 ps)
   * - ``fill_`` inputs, ``fill_tready``
     - ``clk_core``
     - 45% (400.0 ps)
     - unchanged
   * - ``res_`` outputs, ``res_tready``
     - ``clk_core``
     - 40% (355.6 ps)
     - unchanged
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk_core``
     - 40% (355.6 ps)
     - unchanged
   * - ``ahb_`` inputs and outputs
     - ``clk_fabric``
     - 1,250 ps
     - unchanged
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_fabric``
     - 1,000 ps
     - unchanged

In mode ``shift`` every port is budgeted at 40% of the 10 ns shift period
(4,000 ps), and the list interface at 50% in the ECO revision. The
slice's own ports, which face only the top, are budgeted at 45% of the
period (400 ps) in ``func`` and 4,500 ps in ``shift``.
``rst_core_n`` and ``rst_fabric_n`` are not timed against a clock. Each
must reach its synchronizer within one period of its own clock (888.9 ps
and 2,500 ps, 10 ns in shift), and it has no hold requirement.

A budget counts from the mean clock arrival at the unit's registers, not
from the clock pin. The project's SDC takes that reference from the
routed layout through sign-off's helper, which picks the register nearest
the mean. The stand-alone SDCs in the hand-off views write each delay as a
plain number against the clock edge at the pin: an input delay adds that
register's clock arrival and an output delay subtracts it, the late
arrival for ``-max`` and the early one for ``-min``. For the slice in
mode ``func`` at SS, the register nearest the mean (281.6 ps) is clocked
at 301.9 ps late and 261.3 ps early, so its 400 ps input budget is written
as 701.9 ps and its 400 ps output budget as 98.1 ps. These numbers hold
for one layout and one corner, so each corner has its own file.

Clocks
------

``clk_core`` (888.9 ps) and ``clk_fabric`` (2,500 ps) are asynchronous to
each other. In mode ``shift`` both run at 100 MHz. Inside the unit
``clk_core`` drives a trunk along the strip to the eight slices and the
top's register clusters, and ``clk_fabric`` clocks only the register file
and the fabric ends of the handshakes at the west end.

The chip's tree must balance the unit's clock pins against the insertion
delays below. They are the mean arrivals at the registers, counted from
the clock pin, with propagated clocks and extracted parasitics, from the
whole sign-off runs of the routed slice (run ``mgu_slice_route_06``) and
of the routed top (run ``mgu_top_route_08``). A neighbour's register that
is clocked at the same time as these registers sees the full budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock pin
     - SS
     - TT
     - FF
   * - ``mgu_slice``
     - ``clk_core``
     - 281.6 ps
     - 208.9 ps
     - 167.8 ps
   * - ``mgu_top``
     - ``clk_core``
     - 832.6 ps
     - 659.7 ps
     - 557.0 ps
   * - ``mgu_top``
     - ``clk_fabric``
     - 83.5 ps
     - 61.8 ps
     - 49.3 ps

On the later routed trial ``fp7`` (run ``mgu_top_route_09``, sign-off's
timing checks only) the registers nearest the mean were clocked at 826.4,
654.0 and 551.3 ps on ``clk_core`` and 80.7, 59.8 and 47.8 ps on
``clk_fabric``. Inside the top, each slice's clock pin is driven early by
the slice's insertion delay to its port registers (284.7 ps at SS), so
the slices' registers and the top's are balanced.

Power
-----

The unit's supply pins are its M9 straps, 81 for ``VDD`` and 81 for
``VSS``, each 1.6 um wide, running north to south over the strip and
repeated every 20 um. The ``VDD`` straps are centred at x = 9.36 + 20k um
and the ``VSS`` straps at x = 6.16 + 20k um (k = 0 to 80). Under them an
M8 mesh of the same width and pitch, M7 straps every 20 um, and M5 and M6
straps over the top's own area carry the supply down to the rails. Connect
the chip's supply to every M9 strap along its whole length, since the
unit's drop analyses feed the straps there.

A slice's supply pins are its M6 straps (16 ``VDD`` and 16 ``VSS``,
0.288 um wide, 5.4 um pitch, across the whole slice), and the top joins
them from the M7 straps that cross them with M6 to M7 via arrays.

The static drop may be 3% of the supply on each rail. It is shared out as
1% inside the slice and 2% in the top, since a slice's M6 pins sit at the
voltage that the top's mesh delivers there. The figures are measured from
the unit's M9 straps, so the chip's own drop up to them is not included.
The whole unit took 562.1 mW at TT in the sign-off run of
``mgu_top_route_08`` (65.1 mW in each slice), about 0.8 A at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured (VDD, VSS)
     - Run
   * - ``mgu_slice``
     - 1%
     - 0.50%, 0.48%
     - sign-off of ``mgu_slice_route_06``
   * - ``mgu_top``
     - 2%
     - 1.18%, 1.17% with each slice's current spread along its straps
       (own check); 7.66%, 7.31% in sign-off's analysis
     - ``mgu_top_ir_01`` on the top of ``mgu_top_route_08``

Sign-off's analysis takes each slice's whole current in at the slice's
centre column, which the slice does not draw, so its figure stays open as
a tool row (see `Deviations and open items`_).

Scan and reset
--------------

The unit has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``.
You shift them with ``scan_en`` and ``test_mode`` high and both clocks at
100 MHz. Each chain stays in one clock domain.
Each ``scan_out`` is gated by ``scan_en`` and reads 0 while ``scan_en`` is
low. Chain c (0 to 7) runs through chain c of every slice from
``u_slice_0`` to ``u_slice_7`` and then through a segment of the top's
core registers, chain 8 holds only top core registers, and chain 9 the
top's fabric registers. The top's core registers are shared out over
chains 0 to 8 by place, so that the longest core chain lies within 15% of
their mean. The reset synchronizers are on no chain, and ``test_mode``
bypasses them. Every SDFH flop shifts through its inverting output, so a
chain's parity follows its length; take the final lengths and parities
from the scan shift test's trace of the final netlist.

In mode ``func`` the SDC holds ``scan_en`` at 0 and declares setup paths
through the slices' scan outputs (``u_slice_*/scan_out*``) false: with SE
at 0 no scan flop captures SI, and those outputs reach only SI pins and
scan inputs of the next slice. ``make check-scan-si`` proves it on the
final database (structure and the scan flop's Liberty next state). Mode
``shift`` times the same links at its own clock. A chip-level functional
SDC needs the same exception, or it times the chain link from slice 7 to
the top's registers (about 1.2 ns of path) against the core period.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - ``clk_core``
     - 8,708 each (778 in each slice, 2,484 of the top)
   * - 7
     - ``clk_core``
     - 8,692 (776 in each slice, 2,484 of the top)
   * - 8
     - ``clk_core``
     - 8,704
   * - 9
     - ``clk_fabric``
     - 54

The lengths are those of run ``mgu_top_scan_01`` (commit 2c87b3a), traced
after global placement; a load takes 8,708 shift cycles, 87.1 us at
100 MHz, where the old stitch's chain 8 (28,576 flops on the routed trial
``fp7``) took 285.8 us. They move by a few flops when the top is placed
again.

Both resets are active low and assert asynchronously. Each must be held
for at least one period of its own clock (888.9 ps for ``rst_core_n``,
2.5 ns for ``rst_fabric_n``), and released only with its clock running.
While ``rst_core_n`` is low, ``list_tready``, ``fill_tready`` and
``res_tvalid`` read 0, even with the clock stopped. After ``rst_core_n``
rises, ``list_tready`` can rise from the fifth ``clk_core`` edge and
``fill_tready`` on the 23rd. The first ``clk_fabric`` edge on which the register file
takes a transfer after ``rst_fabric_n`` rises, and what each reset clears
alone, are given in the interface document, section Resets.

Hand-off views
--------------

``make views`` builds the views of both levels in one revision from their
routed results, and ``make views-slice`` and ``make views-top`` build one
level. ``REVISION`` (``base`` or ``eco``) picks the results folder and the
constraints. Each file goes to ``build/handoff/LEVEL/REVISION``.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made from
   * - ``LEVEL.gds``
     - layout
     - the flow's ``6_final.gds``
   * - ``LEVEL.v``
     - netlist
     - the flow's ``6_final.v``
   * - ``LEVEL.lef``
     - abstract, with every occupied layer blocked over the core
     - ``write_abstract_lef`` on ``6_final.odb``
   * - ``LEVEL_CORNER.spef``
     - parasitics at SS, TT and FF
     - extraction with the kit's rules and cut resistances
   * - ``LEVEL_CORNER.lib``
     - timing model in mode ``func``
     - ``write_timing_model`` with that corner's SPEF
   * - ``LEVEL_MODE_CORNER.sdc``
     - stand-alone constraints
     - ``flow/scripts/views_sdc.tcl``

Each corner is written in an OpenROAD session of its own, since a session
with several corners loaded gives the fast model the slow clock-to-output.
The timing models are written from a copy of the mode's constraints
without ``set_driving_cell``, because ``write_timing_model`` would
otherwise count the driver into every arc. The kit's extraction rules hold
one model, so the three SPEF files differ only in their header. A top
session reads the slice's views of the same revision and corner.

The stand-alone SDC is the mode's SDC with the port reference written out
as numbers (see `Port budgets`_), and with ``set_propagated_clock``
added. It sources no other file. Its header names the register, the mean
and the late and early arrivals that it counts from.

Every view is checked once, and a check's report in ``checks/`` is kept
only when it passes:

* the abstract is read back by ``read_lef`` and must have exactly the
  routed block's ports, with their directions, a shape on each, ``VDD`` and
  ``VSS`` on the level's supply layer (M6 for the slice, M9 for the top),
  obstructions and the die's size;
* each timing model is read by ``sta`` and must have exactly the netlist's
  ports, with their directions, and the clock pins (``clk_core``, and
  ``clk_fabric`` at the top);
* each stand-alone SDC is read by ``sta`` with the netlist and SPEF. It
  must name no helper or other file, leave no more than 10 loaded nets
  without parasitics, give ``check_setup`` no warning that the original
  SDC does not give, and time within 2 ps of the original SDC (worst
  setup and hold slack, of all paths and of the paths from the inputs and
  to the outputs).

OpenSTA passes no clock through a clock gate whose test enable is held
high, so in mode ``shift`` both SDCs leave the registers behind the
gates untimed in ``sta`` (6,959 endpoints of the slice, 43,279 of the
top), and the mean arrival counts only the other registers. Sign-off times them all. For
the slice at SS the shift SDC therefore counts from 294.2 ps, where
sign-off counts from 281.6 ps as in ``func``, and its setup slack reads
+4,763.0 ps against sign-off's +4,774.9 ps. At the top both SDCs also
leave ``rst_core_n`` and ``rst_fabric_n`` without an input delay, since
each is bounded by ``set_max_delay`` instead, and ``check_setup`` warns
of both.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``SLICE_BASE_RESULTS``, ``SLICE_ECO_RESULTS``
     - ``build/mgu_slice/results/asap7/mgu_slice/base``, ``.../eco``
   * - ``TOP_BASE_RESULTS``, ``TOP_ECO_RESULTS``
     - ``build/mgu_top/results/asap7/mgu_top/base``, ``.../base_eco``
   * - ``SLICE_BASE_FUNC_SDC``, ``SLICE_BASE_SHIFT_SDC``
     - ``flow/sdc/mgu_slice_func.sdc``, ``flow/sdc/mgu_slice_shift.sdc``
   * - ``SLICE_ECO_FUNC_SDC``, ``SLICE_ECO_SHIFT_SDC``
     - the base's, followed by ``eco/mgu_slice_eco_func.sdc`` in ``func``
   * - ``TOP_BASE_FUNC_SDC``, ``TOP_BASE_SHIFT_SDC``
     - ``flow/sdc/mgu_top_func.sdc``, ``flow/sdc/mgu_top_shift.sdc``
   * - ``TOP_ECO_FUNC_SDC``, ``TOP_ECO_SHIFT_SDC``
     - the base's, followed by ``eco/mgu_top_eco_func.sdc`` and
       ``eco/mgu_top_eco_shift.sdc``
   * - ``VIEWS_CORNERS``
     - ``SS TT FF``
   * - ``VIEWS_CPUS``, ``VIEWS_THREADS``
     - ``12-14``, 3

A session starts only while 4 GB (slice) or 8 GB (top) are available
(``VIEWS_MEMORY_GB_mgu_slice``, ``VIEWS_MEMORY_GB_mgu_top``), and every
session prints its time and peak memory.

Results
~~~~~~~

The slice's views come from its signed-off layout (run
``mgu_slice_route_06``) and the top's from the routed trial ``fp7`` (run
``mgu_top_route_09``), built by ``make views`` at commit 4d666be with
``SLICE_BASE_RESULTS`` and ``TOP_BASE_RESULTS`` pointing at them. Every
check passed. The stand-alone SDCs timed within 0.001 ps of the original
ones in every mode and corner, and in mode ``func`` both equal sign-off's
slack. The abstracts have 739 pins (slice) and 1,556 pins (top), and the
timing models 737 and 1,554 signal pins with their clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - ``clk_core`` reference, late and early
     - Setup slack
     - Hold slack
   * - ``mgu_slice``
     - ``func``
     - SS
     - 301.9 ps, 261.3 ps
     - +37.1 ps
     - +12.6 ps
   * - ``mgu_slice``
     - ``func``
     - TT
     - 224.2 ps, 193.6 ps
     - +140.0 ps
     - +9.2 ps
   * - ``mgu_slice``
     - ``func``
     - FF
     - 179.5 ps, 156.1 ps
     - +194.2 ps
     - +3.6 ps
   * - ``mgu_slice``
     - ``shift``
     - SS
     - 313.8 ps, 274.6 ps
     - +4,763.0 ps
     - +24.4 ps
   * - ``mgu_slice``
     - ``shift``
     - TT
     - 232.0 ps, 203.7 ps
     - +4,870.0 ps
     - +12.9 ps
   * - ``mgu_slice``
     - ``shift``
     - FF
     - 185.8 ps, 163.5 ps
     - +4,925.7 ps
     - +7.1 ps
   * - ``mgu_top``
     - ``func``
     - SS
     - 880.1 ps, 772.6 ps
     - -87.8 ps
     - -100.9 ps
   * - ``mgu_top``
     - ``func``
     - TT
     - 696.0 ps, 612.0 ps
     - +58.5 ps
     - -92.7 ps
   * - ``mgu_top``
     - ``func``
     - FF
     - 586.0 ps, 516.7 ps
     - +145.0 ps
     - -89.2 ps
   * - ``mgu_top``
     - ``shift``
     - SS
     - 880.6 ps, 776.4 ps
     - +3,913.8 ps
     - +3.7 ps
   * - ``mgu_top``
     - ``shift``
     - TT
     - 696.0 ps, 614.8 ps
     - +4,238.7 ps
     - -8.3 ps
   * - ``mgu_top``
     - ``shift``
     - FF
     - 586.2 ps, 518.6 ps
     - +4,440.5 ps
     - -22.5 ps

At the top the ``clk_fabric`` reference was clocked at 86.8 and 74.5 ps
(SS), 64.2 and 55.3 ps (TT) and 51.3 and 44.4 ps (FF). A slice session
took under a minute and 0.8 GB at most. A top session took up to 142 s
and 2.9 GB (the timing models and the SDC generator), and the top's 23
sessions took 34 minutes on three cores. The ECO revision was not built,
because no routed ECO top exists yet.

Deviations and open items
-------------------------

The slice is signed off (run ``mgu_slice_route_06``, SIGNOFF PASS). The
top is not, so its views are not those of a signed-off layout. These
items stay open, each in ``signoff/pending`` or in the README's open
list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Run
   * - Top setup slack at SS
     - -155.0 ps (522 endpoints); -87.8 ps on trial ``fp7`` (144 endpoints)
     - 0
     - ``mgu_top_route_08`` sign-off; ``mgu_top_route_09``, timing checks only
   * - Top hold slack
     - -77.2 ps at SS, -84.1 ps at FF; -100.9 ps and -89.2 ps on ``fp7``
     - 0
     - same runs
   * - Top port registers' clock arrival
     - up to 105.0 ps from their mean at SS
     - 44.4 ps
     - ``mgu_top_route_08`` sign-off
   * - Top clock slew at TT
     - 121.5 ps
     - 60 ps
     - same run
   * - Top signal slew at SS
     - 6,231 pins over the limit; 374 on ``fp7``
     - 320 ps
     - ``mgu_top_route_08``; ``mgu_top_route_09``
   * - Top static drop (tool row)
     - 7.66% on VDD, 7.31% on VSS in sign-off; 1.18% and 1.17% in the
       own check
     - 2%
     - ``mgu_top_route_08``; ``mgu_top_ir_01``
   * - Slice port registers' clock skew (own check)
     - 51.6 ps (253.6 to 305.3 ps at SS); sign-off's check from the mean
       passes at 28.0 ps
     - 30 ps
     - ``mgu_slice_route_06``
   * - Top scan chains
     - chain 8 held 28,576 of 78,406 flops on the routed trial; the stitch
       now balances them (longest 8,708, placed only)
     - longest core chain within 15% of their mean
     - ``mgu_top_route_09``, ``mgu_top_scan_01``

Sign-off's size check passes with the planned size of 80,000 cells
(80,029 synthesized, 1.5 times the plan allowed). The ECO
revision has not been routed or signed off at either level, so its views
cannot be built yet. The slice's SRAMs stand unrotated rather than turned
a quarter as the architecture plan places them, because turned they leave
a read-data pin without access. That changes nothing at the slice's pins.

The top's post-route repair stage took setup from -87.8 to -3.1 ps and
hold from -93.0 to -49.3 ps on trial ``fp7`` by the resizer's own count,
but its detailed route has not completed (run ``mgu_top_eco_01``). The
testbench has no run with the final beat pending while a lane holds a
row, and its mutant survivors are listed in ``runs/bench_mutants_01.rst``.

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
   * - Slice pins, flat against hierarchical
     - ``flat_timing.sh --hier-views``, ``slice_pins.tcl``,
       ``slice_pin_compare.py``
     - both
     - Worst setup and hold slack through each slice pin, flat and with
       the slices' timing views, by mode and corner
     - at most 5 ps apart at every pin that both time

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

With ``--hier-views DIR`` (the default of ``make flat-timing``), each mode
and corner is timed a second time with the slices as cells of their timing
views from ``DIR``, as the top's flow and sign-off time them, and the worst
setup and hold slack through every slice pin is compared. In the flat
session a slice pin is hierarchical and has no timing node of its own, so
its slack is read at the slice's side: at the loads of the net behind an
input, which the pin alone drives, and at the driver behind an output
where that driver has no other load, else by a search for the worst path
through the pin. A pin that differs by more than 5 ps fails, and so does
a pin in one table only. A slack that one session times and the other
does not is listed but not failed: the timing views give the clock pins a
data slack, and their scan arcs ignore the mode's case analysis. The
difference points at the slice's timing view, the partition budgets or
the clock arrival at the pin.

On the routed top ``fp9`` (run ``mgu_top_route_10``, func at SS) the
comparison fails: 10,459 of 11,696 slacks differ by more than 5 ps, the
flat figure lower, worst at ``u_slice_7/ret_data[45]`` (65.5 ps flat,
233.3 ps hierarchical) and about 100 ps on the ``lin_data`` inputs. On a
pin of the repaired ``fp7``, a search for the worst path through the pin
in the flat session gave 558.3 ps against 568.0 ps hierarchical, so the
flat reading at the slice's side has not yet been confirmed against path
searches, and the cause of the differences is open.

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
     - flat timing, and the slice pins flat against hierarchical
     - ``FLAT_SLICE_OUT`` (``build/signoff/mgu_slice``), ``FLAT_TOP_OUT``
       (``build/signoff/mgu_top``), ``FLAT_HIER_VIEWS``
       (``build/mgu_top/slice_views``), ``FLAT_OPTIONS``
   * - ``make check-bad-inputs``
     - every check on a bad copy of its input, each of which must fail
     - ``BAD_SLICE_DB``, ``BAD_TOP_DB``, ``BAD_PLACED_TOP_DB``, ``BAD_HANDOFF`` (environment)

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
a slice SPEF with 100 nets removed (for the port clocks and flat
timing), and, from the slice's hand-off views, an abstract without the
``lin_valid`` pin, a timing model without its clock pin, a stand-alone
SDC that sources sign-off's helper, one whose output budgets are 100 ps
off, and a mode SDC without a port reference for the generator. The
views' cases need the slice's base views (``BAD_HANDOFF``, default
``build/handoff/mgu_slice/base``).
