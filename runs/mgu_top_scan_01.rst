Top scan 01: the top's core registers shared over chains 0 to 8
================================================================

Until this run the stitch after global placement put every core scan flop
of the top on chain 8 and left chains 0 to 7 to the slices. On the routed
trial ``fp7`` (run ``mgu_top_route_09``) chain 8 held 28,576 flops and
chains 0 to 7 held 6,208 to 6,224, so one load took 28,576 shift cycles,
3.3 times the 8,706 that an even split of the core flops gives.

The stitch (``scan_stitch_top.tcl``, commit 2c87b3a) now shares the top's
core scan flops out by place. It sorts them by x and cuts the strip into
nine regions. Chain 8 takes the western region, since both its ports are
at the west end. Each of chains 0 to 7 takes 2,484 flops from the regions
that follow eastward, put in between ``u_slice_7/scan_out[c]`` and
``scan_out[c]``, a link that crossed the whole strip before. Within a
region the segment runs east through the spine and back west through the
north channel, as chain 8 did, and no segment ends on a synchronizer
stage. Chain 9 (``clk_fabric``) is stitched as before.

Trial ``scan`` ran the top of this branch through global placement and
buffering, with the slice views of main's build copied in, at three
threads on cores 12 to 14. Synthesis and floorplan ran as ``make
top-floorplan TOP_VARIANT=scan``. The placement steps of ``make
top-place`` were called in ORFS directly, with a hook that sources the
same scripts as ``post_place_top.tcl`` and also writes the database
before the stitch. Global placement took 674 s at a peak of 1.7 GB. The
stitch printed these lines (the names of each segment's first and last
flop are cut here):

.. code-block:: text

   scan_stitch_top: 28576 core flops, 2484 on each of chains 0 to 7 and 8704 on chain 8, for about 8708 flops a chain
   scan_stitch_top: chain 0 domain clk_core top flops 2484 (spine 2051, north channel 433) after u_slice_7, x 702 to 771 um, length 5598 um
   scan_stitch_top: chain 6 domain clk_core top flops 2484 (spine 2444, north channel 40) after u_slice_7, x 1069 to 1249 um, length 8630 um
   scan_stitch_top: chain 8 domain clk_core top flops 8704 (spine 8162, north channel 542) from scan_in[8], x 12 to 702 um, length 30234 um

The top's registers crowd the middle of the strip (the crossbars and the
result bank), so the regions of chains 0 to 4 are only 38 to 69 um wide,
while chain 8's covers the western 690 um.

Scan test
---------

``tests/scan/run.sh`` (commit b9445da) now splits each traced chain into
the flops inside slice instances and the top's own, compares the latter
with the stitch report, and fails when the longest core chain lies more
than 15% above the core chains' mean. On trial ``fp7`` (``--trace-only``, without the old
report, whose lines for chains 0 to 7 the stricter reader refuses) the
check failed as it must:

.. code-block:: text

   scan trace: one load takes 28576 shift cycles, 285.8 us at 100 MHz
   scan trace: balance: longest core chain 28576 flops, mean of 9 core chains 8706, 228.2% above the mean (limit 15%)
   scan trace: FAULT balance: the longest core chain is 228.2% above the mean of the core chains, more than 15%
   scan: FAIL, the tracer found faults (see build/scan/fp7_trace/trace*.log)

On trial ``scan`` (``3_4_place_resized.odb``, with the routed slice of run
``mgu_slice_route_06`` and the stitch report) the trace passed:

.. code-block:: text

   scan trace: chain 0: 8708 flops (2484 in mgu_top), parity 0, clock clk_core, first u_slice_0 chain 0 (778 flops), last u_list_dist/returned[11]$_SDFF_PN0_
   scan trace: chain 7: 8692 flops (2484 in mgu_top), parity 0, clock clk_core, first u_slice_0 chain 7 (776 flops), last u_lin_tree/g_branch[3].copy_data[61]$_DFF_P_
   scan trace: chain 8: 8704 flops (8704 in mgu_top), parity 0, clock clk_core, first u_status_link/u_acknowledge_sync/sync_out$_SDFF_PN0_, last u_lin_tree/g_branch[0].copy_control$_SDFF_PN0_
   scan trace: 28630 scan flops, 398 clock gates, all SE pins checked against scan_en
   scan trace: lengths compared with build/mgu_top/reports/asap7/mgu_top/scan/scan_chains.txt for chains [0, 1, 2, 3, 4, 5, 6, 7, 8, 9]
   scan trace: one load takes 8708 shift cycles, 87.1 us at 100 MHz
   scan trace: balance: longest core chain 8708 flops, mean of 9 core chains 8706, 0.0% above the mean (limit 15%)
   scan trace: PASS

The balance figure was printed to one decimal in this run and to two
since (0.03%). The whole test on the slice alone passed (8 chains, 4,669
shift cycles, model built in 111 s).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial ``fp7`` (before)
     - Trial ``scan`` (after)
   * - chains 0 to 7
     - 6,208 to 6,224 flops
     - 8,692 to 8,708 flops
   * - chain 8
     - 28,576 flops
     - 8,704 flops
   * - chain 9
     - 54 flops
     - 54 flops
   * - longest core chain against the mean
     - 228.2% above
     - 0.03% above
   * - one load at 100 MHz
     - 28,576 cycles, 285.8 us
     - 8,708 cycles, 87.1 us
   * - top scan wire, flop to flop
     - 79,360 um
     - 80,569 um
   * - links to slices and ports
     - 14,334 um
     - 14,343 um

The wire figures are Manhattan distances at global placement
(``3_3_place_gp.odb`` of each trial), not routed lengths. Flop to flop,
they are the stitch report's sums over cell origins. The links were
measured from pin centres to cell centres with a short OpenROAD script
that is not kept. The
links of chains 0 to 7 are about as long as before (1,628 to 1,766 um
against 1,696 to 1,716 um from ``u_slice_7`` to ``scan_out``), because
they run from the east end to the west end either way.

What was not run
----------------

The shift simulation of trial ``scan`` did not run. Its Verilator build
passed 6 GB after about 100 s and was stopped under the machine's limit
of 6 GB a process, so the new chains are checked by the trace alone, not
by shifting. A second try, by hand, kept every cell a module of its own
(Verilator ``-fno-inline``). Its front end levelled off at 5.3 GB but had
not finished after 81 minutes, and it was stopped, together with a run of
the test script with that setting added, which had reached the same point
after 44 minutes. The setting is not kept. The trial was not taken past buffering, so the links from
``u_slice_7`` to the segments have not been through hold repair, the
clock tree or routing, and shift timing (mode ``shift``) was not run on
them. Their setup is timed only in that mode, as every ``SI`` pin is
excluded from setup in the flow.

The slice's chain length is not visible to the top's stitch, which sees
the slice as an abstract, so the stitch takes 778 flops a slice chain
(``SCAN_SLICE_CHAIN_FLOPS``). A change in the slice's chains moves the
balance until that value is changed, although the test would only fail
beyond 15%. The floorplan and scan check (``flow/check_floorplan.py``)
checks the slice's chains only and has no top chain check to update.
