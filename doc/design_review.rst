Design review
=============

The architecture plan was reviewed before any design work, against the
requirements alone. Concrete cases were worked through it, its budgets were
recomputed, and only the faults that a failing case could show were kept.
The plan was then fixed. Faults R1 to R10 come from that review. Faults S1 to S5 come
from a second review of the fixed plan, also made by reading it. Faults P1
and later were found by the flow runs and bench runs named in their rows.

Each fault is covered by a bench run (named by its ``+test`` plusarg), a
protocol model or a flow run. The status column says whether the covering
test has been run and what it gave, for the bench at commit 6a2275a
(QUEUE_DEPTH 4) and the runs named. A fault is closed only when every
covering test in its row has passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1
     - With full word credits, two beats for one list (slice 3, list 2)
       arrive on consecutive cycles. The list buffer writes one word a
       cycle, so the second beat overwrites the first after one word. A
       partial beat cannot mark an empty half word or the list end.
     - serious
     - One beat register per list. The distributor sends a list at most
       one beat every four cycles. The slice writes only packed words and
       keeps the end pointer and odd flag of each list in registers.
       Credits count words.
     - ``edges``, and the overrun assertion on every list buffer
     - closed: ``edges`` passes, and the overrun assertion never fires in any run
   * - R2
     - A union of list 0 (rows 0 to 199) and list 1 (rows 200 to 399), each
       sent whole, stops after 16 beats when list 0 runs out of credit. Its
       next beat blocks the shared stream and list 1 never arrives. Ordering
       beats by their first position also hangs.
     - serious
     - The producer's beat order is part of the interface. A merge node
       treats an empty list that has not ended as holding only positions
       above its last consumed one, so it keeps advancing its other input.
       Sending lists whole is a protocol violation that is expected to
       hang.
     - ``edges``, ``mix``
     - closed: ``edges`` and ``mix`` pass
   * - R3
     - Half 0 holds segment 0 and no slice has a request outstanding for
       it, so it is refilled with segment 2 while slice 3 still has
       positions in segment 0 to come. Because status takes about three
       cycles across the spine, a survivor issued on a stale valid bit can
       also read a half that fill has begun to overwrite.
     - serious
     - Each slice reports the lowest segment it can still request, or
       done. A half is released only when every slice is past its segment.
       The valid bit is cleared, and fill is taken only after every slice
       acknowledges the cleared bit with nothing in flight.
     - Page-ownership Murphi model, ``pages``
     - closed: both Murphi models pass and their variants without the fix fail; ``pages`` passes
   * - R4
     - With the result registers about 900 um from slice 0, a low
       ``res_tready`` takes about five cycles to stop the reorder buffer,
       and about seven rows a lane are already on their way. The plan held
       two, and ``lane_`` had no flow control.
     - serious
     - Lane credits from the result assembly to each slice, with lane
       buffering sized to the credit loop. Its flops are counted in the
       top's size.
     - ``stalls``
     - closed: ``stalls`` passes, 8000 rows per kcycle with ``res_tready`` high
   * - R5
     - With one allocator slot a source, the credit loop of 8 or 9 cycles
       just meets the demand of one request every 8 cycles from each pair.
       A lost arbitration is never made up, and at a 9-cycle loop the unit
       gives 7.1 rows a cycle. The response side has the same loop.
     - serious
     - Slots a source are sized from the measured credit loop so that each
       pair has at least 1.25 times the evenly banked demand (two slots
       at an 8 or 9 cycle loop), on both crossbars.
     - ``workload``, ``random_banks``
     - closed: ``workload`` gives 8000 rows per kcycle with at least 15 of 16 slots free at every allocator and no pair using its second slot, and ``random_banks`` 7753 with at least 7 free; no allocator ran out of slots (probed bench, run ``bench_cases_02``, e8b2a84)
   * - R6
     - A response queue written in cycle 7 loads ``rsp_`` in cycle 8 at the
       earliest, so the reorder-buffer write fell in cycle 14 and the round
       trip took 15 cycles against a budget of 14.
     - serious
     - SRAM data are written through to ``rsp_`` when the destination's
       queue is empty and holds a credit. Spine stages are spaced from the
       wire delay. The trip is 13 cycles for the worst pair.
     - ``latency``, and SS setup timing of the write-through path and the
       spine stages after routing
     - closed: ``latency`` passes its end-to-end bound with 13 cycles for
       every pair. Every path of the routed slice, the write-through among
       them, meets setup at SS by at least 37.1 ps (``mgu_slice_route_06``,
       dc779b6), an estimate because the SRAMs are timed on the kit's
       fakeram model. In the routed top every setup endpoint at SS in the
       request and response crossbars and at the slices' input pins meets
       by at least 23.7 ps (read from sign-off's SS timing table of
       ``mgu_top_route_09``, 160806d). That trial has no whole sign-off run
       yet.
   * - R7
     - The registers of the plan (one beside every slice port, allocator
       slots, skids, spine stages and credit counters) come to about 14,400
       flops before any select, repeater or clock cell, far over the top's
       estimate of 16,000 cells.
     - serious
     - Spine stages serve as the port registers, and the ``lin_`` and
       ``fill_`` buses are shared. The specification derives the top's
       planned size from its registers, the first synthesis corrects it,
       and the 15% ECO allowance is taken from the placed count.
     - Trial synthesis of ``mgu_top``, with counts by unit in its run
       record, and sign-off's ``size`` check
     - closed for size: sign-off's ``size`` check failed on the routed top
       of ``mgu_top_route_08`` (81aa4c4) with 75,792 cells against 48,000
       allowed for 32,000 planned. The locked limits now plan 80,000 cells
       from the frozen RTL's synthesis, and the check passes with 80,029
       cells synthesized (``signoff --only size`` on trial ``fp7``,
       4d3a270). The ECO revision counts its 15% allowance against the
       routed base's own standard cells (sign-off's ``frozen`` figures).
   * - R8
     - An outline of 180 by 85 um holds 7,956 um2 at 52%. The macros take
       3,979 um2, which leaves 0.153 um2 a cell for 26,000 cells, while the
       queue and store flops alone take about 2,650 um2.
     - serious
     - The outline is derived from the first synthesis, and the far-pair
       distance and the spine stages are recomputed from it.
     - Slice utilization check, and SS setup slack of the longest top
       stage after routing
     - partly: the routed slice is at 53.5%, within 3 points of the 52%
       target (``make check-slice-physical`` on ``mgu_slice_route_06``,
       dc779b6), after 49.5% at global placement (``mgu_slice_place_03``).
       The longest top stage is still open. The list tree's hop of about
       700 um from its root to the west branch copy misses setup by 87.8 ps
       at SS (``mgu_top_route_09``, 160806d), with 674 ps of data delay
       where the specification plans 55 ps for each 100 um.
   * - R9
     - With a toggle handshake, a core reset alone after one write makes
       the core take the held data again. After two writes it leaves the
       defaults while AHB readback shows the written value. A fabric reset
       alone drops held data in mid-query.
     - serious
     - Both ends of each handshake reset while either reset is asserted.
       The register file is sent again after a core reset and a status bit
       shows when it is current. A write to a core register during a core
       reset answers ERROR.
     - ``ahb``, ``reset_core``, ``reset_fabric``
     - closed: ``ahb``, ``reset_core`` and ``reset_fabric`` pass
   * - R10
     - ``rst_core_n`` falls before edge 1, but ``list_tready`` is a
       synchronous-reset flop one stage after the synchronizer, so beats
       are taken at edges 1 and 2. With the clock stopped in reset the
       ready and valid outputs hold any value.
     - serious
     - ``list_tready``, ``fill_tready``, ``res_tvalid`` and the AHB response
       are gated by a local reset synchronizer output that asserts
       asynchronously, timed as recovery and removal.
     - Four-state Icarus run with clocks stopped and resets low,
       ``reset_core``, ``reset_fabric``, ``reset_both``
     - closed: the reset runs pass, and ``tests/fourstate/run.sh`` (Icarus) reads every gated output at its reset value with the clocks stopped and known after release; it fails when the port gate is removed
   * - S1
     - An intersecting leaf that finds no match for a long stretch emits
       nothing. Under the old rule the root cannot advance its other input
       past an empty input, so it hangs.
     - serious
     - Each node publishes a progress bound, and an empty input that has
       not ended counts as a virtual entry at that bound.
     - ``review``
     - closed: ``review`` passes, and the merge-node unit test covers a long discarding stretch
   * - S2
     - The one-segment rule between slices was applied to the positions
       of the new beat. A sparse list whose next position lies several
       segments ahead then has no legal next beat, and the unit hangs.
     - serious
     - The rule is applied to the last position of the list's previous
       beat.
     - ``review``, Murphi message model
     - closed: ``review`` passes; the message model with the old rule deadlocks
   * - S3
     - Bank grants did not reserve room in the response queues, so many
       sources granted at one bank for one slow destination overflow that
       destination's queue.
     - serious
     - A bank allocator grants only with a response-queue credit for the
       destination, and the credit returns when the response leaves the
       queue.
     - ``review``
     - closed: ``review`` passes, and the crossbar unit test stops grants at the credit limit
   * - S4
     - Rows waiting in the reorder buffer under a long ``res_tready`` stall
       leave after their half has been released and refilled, and their
       position is rebuilt with the later segment's number.
     - serious
     - A row counts as in flight for its half until it has left on
       ``lane_``.
     - ``review``
     - closed: ``review`` passes; both models with the old in-flight rule fail
   * - S5
     - When the last row of a query has already left, no beat remains to
       carry ``res_tlast``. A query with no match has no beat at all.
     - serious
     - One final beat with ``res_tlast`` set and ``res_tkeep`` clear, sent
       after every slice is done and every lane is empty.
     - ``review``
     - closed: ``review`` passes, and every run checks exactly one final beat a query
   * - P1
     - The slice's SRAMs turned R90 and R270, as the plan places them, leave
       read-data bit 0 of the four page SRAMs without an access point
       (DRT-0073), and of the five list and reorder buffers too when
       via-in-pin is allowed, so the slice cannot be routed.
     - serious
     - The macros stand unrotated (R0 and MY) in facing pairs with channels
       of logic between them (Specification, Slice outline).
     - ``mgu_slice_pinaccess_01``, and detailed routing of the slice and
       the top
     - closed: R0, MY, R180 and MX give every pin access and R90, R270,
       MXR90 and MYR90 do not (``mgu_slice_pinaccess_01``). With the macros
       at R0 and MY the slice routes with 0 violations and signs off
       (``mgu_slice_route_06``, dc779b6), and the top routes over the eight
       slices with 0 violations (``mgu_top_route_09``, 3f51e24). The macros
       are portrait, against the plan's landscape rows.
   * - P2
     - ``res_tready`` is held low through a query's end. The query ends
       inside the unit and its final beat waits in the result bank. The
       list distributor clears its ended flags 17 cycles later and takes
       all 32 beats of the next query, against the interface's two. If
       that query has no rows, it ends too, and its final-beat request
       merges into the waiting one (QUERY_COUNT 2, one final beat).
     - serious
     - The query sequencer holds its drain, and with it the ended flags,
       until the final beat has been taken (commit 53073a5). The interface
       now says that ``list_tready`` stays low until then.
     - ``final_empty`` and ``final_hold`` in the probed bench
       (``tb/run_probes.sh``, ``runs/bench_cases_02.rst``)
     - closed for ``final_empty``, which fails on the RTL before the fix and
       passes after it; ``final_hold`` fails after the fix as a listed miss,
       since its state is no longer reached

The first review showed no fault in the ECO pin move, the 50% list-input
budget, the merge loop (about 0.5 ns), the path from SRAM to response
queue (about 0.45 ns), the pin counts of both levels, the spine's track
supply (about 1,600 long wires against about 5,000 M4 and M6 tracks) or
the split of the IR-drop limit. The routed runs agree. The top's global
route has no overflow (``mgu_top_route_09``, 7c6b9ab). Sign-off reports a
drop of 7.66% on the routed top (``mgu_top_route_08``) because it takes
each slice's current in at the slice's centre column. With that current
spread along the slice's straps, the top's drop is 1.18% against its 2%
(``mgu_top_ir_01``, 160806d), and the slice's own is 0.50% against 1%
(``mgu_slice_route_06``).
