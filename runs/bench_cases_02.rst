Bench cases 02: final beat held behind rows, and allocator free slots
=====================================================================

Two additions to the top bench, run on the frozen RTL with the bench of
commit e8b2a84 (Verilator 5.046, cores 12 to 14). The new runs
``final_hold`` and ``final_empty`` take their traffic from the generated
case ``tests/cases/final_hold``. The probes that count internal states are
in ``tb/mgu_probes.sv`` and are built by ``tb/run_probes.sh`` only, with the
RTL's assertions on. Sign-off's bench leaves them out, because it runs the
same bench on netlists and must not reach inside the design.

Final beat pending while a lane holds a row
-------------------------------------------

Run ``mgu_top_place_07`` found that no bench run has the final beat
pending while a lane holds a row, so the final-beat term of the result
bank's next occupancy (``next_valid`` in ``mgu_result``) was never
exercised. ``final_hold`` holds ``res_tready`` low through query 0, whose
two rows on lane 0 fill the result register and the skid. The query then
ends inside the unit with its final beat waiting. Query 1's lists follow at
once, and its one segment is offered as soon as a third beat of query 1 is
taken, which shows that the unit has ended query 0. Its eight rows (one a
lane) reach the lane buffers, and ``res_tready`` rises 200 cycles after the
fill. The bench checks both queries against the model's rows, with query
1's checks armed at the handshake of query 0's final beat.

No legal traffic reaches this state. Query 1's rows need a segment, and the
interface (section Page fill) gives a segment whose first beat is taken
before the final beat to the current query. The run therefore breaks the
producer's fill rule on purpose. The RTL's page owner voids only a fill that
runs across the query's end, so it serves query 1 from that segment.

.. code-block:: text

   cycle 1179: 3 beats of query 1 taken, final beat of query 0 not offered
   cycle 2407: res_tready high, 32 beats of query 1 taken before the final beat of query 0
   first row of query 1 taken 1 cycles after the final beat of query 0
   final_hold: 178 cycles with the final beat pending and a lane holding a row
   final_hold: 1 cycles in which only the final beat kept a lane's one row

The second count is the cycle after ``res_tready`` rises, when the skid
has emptied and the final beat is pushed. Each lane's one row is then kept
only by the final-beat term. The test fails if either count is 0.

On a scratch copy of the RTL outside the repository, the term was left out
(``next_valid`` without ``lane_final_pending``) and ``final_hold`` was run
again.

.. list-table::
   :header-rows: 1

   * - Build
     - Frozen RTL
     - Final-beat term left out
   * - Probed (``tb/run_probes.sh``, assertions on)
     - rows of both queries correct; fails on the early-beat check alone
     - ``next_occupancy`` fails at 2,142 ns in lane 0, run stopped
   * - Sign-off's build options with ``--no-assert``, probes added
     - same as above
     - query 1 never ends: 0 of 8 rows, QUERY_COUNT 1, ``BENCH FAIL: no final beat``

Without the term, every lane's row flag clears while its row is still in
the buffer, and the row is never pushed. The bench catches this at its
ports as well as through the assertion.

Misses on the frozen RTL
------------------------

Both new runs fail on the frozen RTL. Neither is among sign-off's twelve
bench runs (``design.json`` already holds the maximum), so sign-off's bench
check still passes and no pending row was added.

.. code-block:: text

   final_hold:  ERROR cycle 1178: beat 34 of query 1 is the 3-th taken before the final beat of query 0 was offered
   final_empty: ERROR cycle 1178: beat 98 of query 3 is the 3-th taken before the final beat of query 2 was offered
   final_empty: ERROR cycle 3391: query 3: no final beat 2009 cycles after the final beat of query 2 (0 of 0 rows, QUERY_COUNT 2, 1 final beats)

The interface (sections List input and Query sequence) says that the unit
takes at most two beats of the next query and holds ``list_tready`` low
until the final beat is offered. The list distributor instead clears its
ended flags 17 cycles after the query ends inside the unit, whether or not
the final beat has left, so with ``res_tready`` low it takes all 32 beats of
the next query. This traffic is legal, since ``res_tready`` may be held low
for any time.

``final_empty`` shows what follows. Query 3 has no rows, so it ends inside
the unit while the final beat of query 2 still waits. The result bank's
final-beat flag is a single bit, and the second request merges into the
first. The unit counts two queries and sends one final beat, and the bench
waits for the second in vain. This is a lost final beat under legal
traffic. The RTL is frozen, so neither miss was fixed.

Free slots at the allocators
----------------------------

Review finding R5 asks for empty-slot counts at the allocators. The probes
sample every allocator of both crossbars in every core cycle out of reset.
Each allocator holds 16 slots (8 sources x 2). No allocator was ever left
without a free slot in any of the 14 runs. The table also counts the cycles
in which some source had both of its slots at one allocator full, and the
sends that left a source while another request of the same pair still held
its credit. Each of those sends would have waited with one slot a pair.

.. list-table::
   :header-rows: 1

   * - Run
     - Request: least free, cycles with a pair full
     - Response: least free, cycles with a pair full
     - Sends into a pair's second slot (request, response)
     - Pair-cycles waiting for a credit (request, response)
   * - ``workload``
     - 15, 0
     - 15, 0
     - 0 and 0 of 8,192
     - 0, 0
   * - ``random_banks``
     - 7, 331
     - 9, 72
     - 5,904 and 5,339 of 7,040
     - 6,568, 529
   * - ``stalls``
     - 7, 182
     - 9, 97
     - 5,359 and 4,895 of 7,200
     - 1,842, 417
   * - ``mix`` (seed 1)
     - 9, 77
     - 12, 23
     - 756 and 739 of 1,865
     - 822, 74
   * - ``reset_core``
     - 7, 2,221
     - 10, 539
     - 35,131 and 33,477 of about 49,600
     - 59,901, 7,404
   * - ``review``
     - 8, 36
     - 12, 3
     - 993 and 979 of 1,693
     - 918, 24

``edges``, ``pages``, ``ahb``, ``reset_fabric`` and ``reset_both`` lie
within the rows above (least free 7 to 14). ``latency``, ``final_hold`` and
``final_empty`` never go below 15 free. In ``workload`` every allocator,
0 and 7 among them, keeps at least 15 of 16 slots free.

For the sizing, the evenly banked workload never used a pair's second slot
on either crossbar, and no source waited for a credit. Every request's
credit was back at its source before the same pair's next request, so R5's
9-cycle case, in which one slot a pair gives 7.1 rows a cycle, does not
arise in that run. Under bank conflicts the second slot carries most sends
(84% on the request side and 76% on the response side in ``random_banks``),
and sources still waited for credits. Two slots a pair, as R5 sets them,
are therefore used under conflicts, and these figures give no ground for
dropping the second slot to meet the size check. What one slot a pair would
cost in ``random_banks`` was not measured, since the package constants are
frozen. At most 9 of 16 request slots and 7 of 16 response slots were
full at once. Because each source owns its slots, that headroom cannot be
pooled between sources without a new credit scheme.

Checks seen failing
-------------------

* ``final_hold`` in a bench built without the probes (sign-off's build
  options): ``final_hold: built without tb/mgu_probes.sv, so the lanes
  cannot be counted``.
* ``final_hold`` on a scratch case in ``/tmp`` whose query 1 has no rows:
  both counts 0 and ``the final beat never waited while a lane held a row
  alone`` (the lost final beat of ``final_empty`` also shows there).
* ``tb/run_probes.sh`` fails a run whose log lacks ``BENCH PASS`` or the
  probe report, or holds ``BENCH FAIL`` or an assertion message, as in the
  fault run above.

Sign-off's bench
----------------

``signoff run signoff/mgu_top.toml --only bench --out build/signoff/bench_wt
-j 3`` on commit e8b2a84:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 37 s
   figures: bench_input_positions_per_kcycle=8000 bench_gathered_rows_per_kcycle=8000 bench_cycles=3253 bench_random_banks_rows_per_kcycle=7753 bench_stalls_ready_rows_per_kcycle=8000 bench_idle_latency_max_cycles=40
   SIGNOFF PARTIAL mgu_top (not signed off): 1 passed; not run: lock, design, coverage, mutants, gatesim, ...

Not run and not checked
-----------------------

Mutants, coverage and gate-level runs were not run. ``final_hold`` and
``final_empty`` are not in sign-off's bench, and ``final_hold`` can only
pass in the probed build. The free-slot and credit figures come from the
bench's own traffic, which never sends every slice to one bank at once, and
the second-slot count is an upper bound, because with one slot a pair the
trace would differ after the first wait. ``flow/checks/bad_inputs.sh``
was not extended, since its checks read layout databases. The interface's
text on fills taken between the unit's end of a query and its final beat
was not changed.

After the fix in ``mgu_top_query``
----------------------------------

The query sequencer now holds its drain, and with it the list
distributor's ended flags, until the final result beat has been taken
(specification, section RTL freeze). The probed runs on that RTL
(``tb/run_probes.sh final_empty final_hold workload``):

.. code-block:: text

   final_empty: cycle 3385: res_tready high, 2 beats of query 3 taken before the final beat of query 2
   final_empty: query 2 ended, query 3 ended, BENCH PASS
   final_hold:  2 beats of query 1 taken before the final beat of query 0
   final_hold:  0 cycles with the final beat pending and a lane holding a row
   final_hold:  ERROR the final beat never waited while a lane held a row alone, BENCH FAIL
   workload:    BENCH PASS, 8000 positions and 8000 rows per kcycle

``final_empty`` passes, and both runs take two beats of the next query, as
the interface allows. ``final_hold`` now fails as a listed miss: with the
next query held back until the final beat has left, even the forbidden
fill no longer gives a lane a row while the final beat waits, so the
final-beat term of the lanes' next occupancy is not reached by any bench
run. Sign-off's bench (``--only bench``) passes 16 of 16 items on the
fixed RTL.
