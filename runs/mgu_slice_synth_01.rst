First slice synthesis
=====================

The slice RTL was synthesized at ``QUEUE_DEPTH`` 8 with ``make -f
flow/flow.mk slice-synth`` (Yosys with clock gating, worst-case Liberty, LVT
first with SLVT, no adder map, hierarchy kept). The run took 1 min 40 s. The
same run was repeated on scratch copies of ``mgu_pkg`` at depths 4, 12 and 16
to size the queues. The RTL was the working tree before its first commit, so
these figures are estimates for the committed RTL.

Cells by unit
-------------

Counts are instances in ``1_synth.odb``, macros included, grouped by the
first level of hierarchy.

.. list-table::
   :header-rows: 1

   * - Unit
     - Depth 4
     - Depth 8
     - Depth 12
     - Depth 16
   * - ``u_bank`` (page bank, response queues)
     - 7,913
     - 15,605
     - 22,608
     - 29,028
   * - ``u_request`` (request queues, tag store)
     - 5,321
     - 7,024
     - 8,888
     - 10,601
   * - ``u_tree`` (merge tree)
     - 3,166
     - 3,166
     - 3,166
     - 3,166
   * - ``g_list[0..3].u_list`` (list inputs, each)
     - 1,192
     - 1,192
     - 1,192
     - 1,192
   * - ``u_reorder``
     - 940
     - 940
     - 940
     - 940
   * - slice total (Yosys)
     - 22,802
     - 32,197
     - 41,064
     - 49,197
   * - flops
     - 6,192
     - 8,992
     - 11,792
     - 14,544

Each queue entry adds about 1,920 cells in the response queues and 430 in
the request queues. At depth 8 the response queues hold about 15,400 cells
(48% of the slice) and the request queues about 3,400 (11%). The rest of the
slice does not depend on the depth.

The placed count after global placement was 32,995 cells at depth 8, taps
aside (run ``mgu_slice_place_02``), 2.5% above synthesis. Scaled the same way,
the placed slice holds about 23,400 cells at depth 4, 42,100 at depth 12 and
50,400 at depth 16. Repair, hold buffers and the clock tree then add 8% to 15%.
Depth 4 is therefore nearest to 26,000 cells, at about 23,400 placed and 25,300
to 26,900 routed.

Outline
-------

The outline is set so that cells, taps and macros fill 52% of the core after
routing. The core height is fixed at 84.24 um (312 rows), so the width follows
from the area.

.. list-table::
   :header-rows: 1

   * - Item
     - Depth 8
     - Depth 4
   * - standard cells after synthesis
     - 4,734 um2
     - 3,359 um2
   * - scan swap (0.0729 um2 a flop)
     - +656 um2
     - +451 um2
   * - repair, hold buffers and tree (15%)
     - +809 um2
     - +571 um2
   * - taps
     - +40 um2
     - +40 um2
   * - macros (four 256x64, five 64x64)
     - 3,899 um2
     - 3,899 um2
   * - core at 52%
     - 19,494 um2
     - 16,000 um2
   * - core width at 84.24 um
     - 231.44 um
     - 189.92 um

The 15% is the middle of the 8% to 24% growth that ASAP7 blocks of this size
have shown from the scan netlist to routing. ``flow/mgu_slice/config.mk`` reads
``QUEUE_DEPTH`` from ``mgu_pkg`` and takes the core width from this table
(depth 12: 272.538 um, depth 16: 312.228 um), with the core inset 1.08 um in a
die 86.4 um tall. It stops with an error at a depth that has no outline. At
depth 4, which the package now holds, the die is 192.078 x 86.4 um.

Clock gates and threshold voltages
----------------------------------

Yosys inserted 219 ``ICGx1_ASAP7_75t_L`` gates, one for each group of at
least four flops that share an enable. Flops with a synchronous reset are not
gated, because their reset acts without the enable. SLVT cells were 13.3% of
the cells after synthesis.

Not checked
-----------

The depth 4, 12 and 16 netlists were not placed. Timing at synthesis was not
judged.
