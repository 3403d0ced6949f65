Top placement 07: allocator reset copies, lane and list terms from registers, port buffers at pins
==================================================================================================

Trial ``fp6``, the netlist of main at commit d175b52, missed the placement
target of -44 ps in clk_core by 51.7 ps. This run found the cause of each
failing group in that trial's paths and placed the fixed top again, in
five trials at three threads on cores 12 to 14 (``make top-place
top-timing``, then ``make top-paths`` with ``PATHS_SLACK_PS=0``). Trial
``pt1`` synthesized and placed the RTL and flow of commits 904093f to
2dc3171. Figures are at SS with placement parasitics, ideal clocks and the
5% derate, before any timing repair.

Causes and fixes
----------------

The worst group was the core reset. The column copy for slice 7 is held in
front of that slice's reset pin at x 1,536 um, but global placement put
allocator 7 of each crossbar in the middle of the strip, with its
registers around x 776 um. The reset crossed that distance through eight
buffers. Each allocator and the hit stage of its index now take a kept
copy of their own from the trunk, at the column copies' depth, and the
placer put all sixteen copies between x 638 and 832 um, beside their
allocators. An assertion holds each copy equal to its column copy. It was
seen to fail in the register-file unit test with copy 3 of the request
crossbar loaded from the synchronizer and with copy 5 of the response
crossbar inverted, and to pass with the copies as committed.

The result bank's row flags reached themselves through each lane's pop and
back across the bank. Each lane's next occupancy is now formed from
registers alone, because a lane that holds a row also has its row flag
set, so its one row leaves unless the skid or the final beat holds the
bank. The list distributor's credits waited on the OR of all 32 lists'
ready bits. Since the head's select is one-hot, each list now takes the
head on its own ready bit. Neither change moves a cycle.

Global placement left 205 of the 866 result port buffers beside their
registers, a sixth of the strip east of the pins, so a BUFx3 drove the
whole wire with a slew of 1,010 ps at the pin. A step after global
placement (``port_buffers_top.tcl``) now moves every result port buffer to
its pin, and repair then buffers the wire from the register.

.. code-block:: text

   fp6: -95.7 ps  u_core_reset/column_rst_n[7] -> u_req_xbar/g_alloc[7].u_alloc/read_pointer[0], 12 stages
   fp6: -85.1 ps  u_result/lane_rows_waiting[7] -> u_result/lane_rows_waiting[7]
   fp6: -61.1 ps  u_list_dist/head_cost[1] -> u_list_dist/credit[223]
   fp6: -55.7 ps  u_result/res_tdata[701] -> res_tdata[701] (output1768 BUFx3 at x 1,341 um, pin at 1,026 um)
   pt1: clk_core setup WNS -10.1 ps, TNS -26.0 ps, 5 failing endpoints
   pt1: clk_core worst path u_rsp_xbar/g_alloc[7].u_alloc/_5201_/QN -> u_rsp_xbar/g_alloc[7].u_alloc/ret_data[14]$_DFFE_PP_/D, 12 stages
   pt1: clk_core hold WNS 0.8 ps (ideal clocks)
   pt1: clk_fabric setup WNS 775.1 ps
   port_buffers_top: 866 result port buffers moved to their pins

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial ``fp6``
     - Trial ``pt1``
   * - clk_core setup WNS at SS
     - -95.7 ps
     - -10.1 ps
   * - clk_core TNS
     - -12,179.5 ps
     - -26.0 ps
   * - failing endpoints in clk_core
     - 382
     - 5
   * - reset copies to the crossbars
     - -95.7 ps
     - +266.6 ps (request), +277.2 ps (response)
   * - row flags ``lane_rows_waiting``
     - -85.1 ps
     - +24.4 ps
   * - list credits, busy counts
     - -61.1 ps, -34.1 ps
     - +119.5 ps, +199.7 ps
   * - ``res_tdata`` pins
     - -55.7 ps
     - +6.1 ps
   * - instances after buffering
     - 129,010
     - 129,492

The five endpoints left below zero are the response allocator 7's
returned data, from its grant through the 70-bit select (-10.1 ps), and
request allocator 6's grants, from the response spine's first stage
(-7.8 ps). Both lie inside the target and were left alone.

Trial ``pt2`` placed commit 1744a1b again from a clean tree, with the same
settings, and repeated ``pt1`` to the figure (-10.1 ps, TNS -26.0 ps, the
same five endpoints). A first start of ``pt2`` was stopped in global
placement, because it had begun with 9 GB free beside the detailed route
that shared the machine.

The bench, mutants and coverage pass on the RTL of commit 09895d2, and
again on the tree of commit 7d01e73, whose RTL is the same (``make
bench``): 16 of 16 bench runs, 28 of 30 mutants caught (all) and 17
of 20 (control), 99.8% of lines (956 of 958) and 99.5% of branches (441 of
443).

On main's newer flow
--------------------

Main's commit 81aa4c4 came in during this run. It blocks the short rows at
the strip's ends and at the slices' halo and holds ``test_mode`` at 0 in
the flow, as trial ``fp6`` already did. Trial ``pt3`` placed the RTL of
commit 09895d2 with that commit's flow edits applied to the tree for the
trial alone, and missed by far more than ``fp6``.

.. code-block:: text

   pt3: clk_core setup WNS -182.1 ps, TNS -5434.4 ps, 72 failing endpoints
     -182.1 ps    55  u_rsp_xbar/g_alloc[].u_alloc/grant[] -> u_rsp_xbar/g_alloc[].u_alloc/ret_data[]
      -86.3 ps     6  u_result/g_lane[].u_stage/valid_out -> u_result/lane_rows_waiting[]
      -49.6 ps     1  u_list_dist/head_cost[] -> u_list_dist/beat_taken

Allocator 7's select sat at x 936 um, but the placer drew its returned
data towards slice 7 (median x 1,336 um). Lane 0's stage flag lay at x
538 um, 320 um west of its lane buffer, and reached every row flag across
the bank. Commit 792d944 holds each lane stage's valid register beside its
lane and each response allocator's return registers a third of the way
from the middle of the strip to their slice. Trial ``pt4`` repeated
``pt3`` with that commit and met the target, and trial ``pt5`` placed
commit 792d944 itself, on this branch's flow, with the same result.

.. code-block:: text

   pt4: clk_core setup WNS 9.9 ps, TNS 0.0 ps, 0 failing endpoints
   pt4: clk_core worst path u_result/res_tdata[568]$_DFFE_PP_/QN -> res_tdata[568], 3 stages
   pt5: clk_core setup WNS 4.4 ps, TNS 0.0 ps, 0 failing endpoints
   pt5: clk_core worst path u_result/res_tdata[568]$_DFFE_PP_/QN -> res_tdata[568], 3 stages

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - clk_core WNS
     - TNS
     - Failing endpoints
   * - ``fp6``
     - main with the edits of 81aa4c4, RTL of d175b52
     - -95.7 ps
     - -12,179.5 ps
     - 382
   * - ``pt1``, ``pt2``
     - 2dc3171
     - -10.1 ps
     - -26.0 ps
     - 5
   * - ``pt3``
     - 2dc3171 with the edits of 81aa4c4
     - -182.1 ps
     - -5,434.4 ps
     - 72
   * - ``pt4``
     - 792d944 with the edits of 81aa4c4
     - +9.9 ps
     - 0
     - 0
   * - ``pt5``
     - 792d944
     - +4.4 ps
     - 0
     - 0

In ``pt4`` the returned data have +198.3 ps, the row flags +147.5 ps and
the list credits +179.5 ps, and the path-delay group passes as well
(+12.5 ps at ``list_gate``'s synchronizer). ``pt5`` has 126,146 instances
after buffering.

Not compared and not checked
----------------------------

Trial ``fp6`` ran with the flow edits that main later committed as
81aa4c4. Trials ``pt1``, ``pt2`` and ``pt5`` ran without them, so their
path-delay group is not comparable with that of ``fp6`` or ``pt4``. With
``test_mode`` free, ``rst_core_n`` reaches ``list_tready`` through the
synchronizer's test bypass at -421.1 ps in ``pt5`` (-433.4 ps in ``pt1``),
the known path of review finding R10. The placement fix of commit 792d944
was measured on two trials only, and the wide swing between ``pt1`` and
``pt3`` shows how much one placement can differ from the next.

Only the copy assertion was seen failing on a bad copy. The assertions on
the lanes' next occupancy and on the head's one-hot select were not run
against a wrong form. No tree, hold repair or routing was run on these
trials.

Assertions seen failing
-----------------------

Each new assertion was run once on a wrong form of its logic, with
``signoff run signoff/mgu_top.toml --only bench`` on a scratch copy.
``one_list`` (``mgu_list_dist``), with head select bit 0 forced on, failed
in every run. ``next_occupancy`` (``mgu_result``), with the skid term left
out of the next occupancy, failed in the runs ``mix``, ``stalls`` and
``review``. With the final-beat term left out instead, the bench passed:
no run has the final beat pending while a lane holds a row, so that term
is not exercised by the bench. This is a listed weakness of the bench.
