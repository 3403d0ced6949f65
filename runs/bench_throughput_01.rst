Bench throughput 01: rows per kcycle under uniformly random banks
=================================================================

The bench case ``random_banks`` takes 880 of each slice's 1,024 rows in
segments 0 and 1, so consecutive rows of a slice mostly fall in
consecutive banks, and it gives 7,753 rows per kcycle. This run measures
the rate with each row's bank independent and uniform, with the lists
streamed and with every position buffered before the fill, at
``QUEUE_DEPTH`` 4 and 16. It ran on the RTL and the bench of commit
603d68f (Verilator 5.046, one thread on core 2), taken with ``git
archive``, so that edits in the work tree did not enter. The scripts are
committed in ``tests/throughput``. They ran from a scratch folder before
they were committed, and the commit changed only their default output
folder, the core setting and a final check that every run passed.

Workload
--------

``rate_cases.py`` writes each case in the bench's format through
``write_case`` of ``model/gen_cases.py``. A case holds 16 queries with
``QUERY_OP`` 0x7, so every position is a row. In each query, each slice
walks the 1,024 rows that it owns in segments 0 and 1 in steps drawn
uniformly from 1 to 8 rows. The bank of each row is then independent of
the one before and uniform. Each row goes to one of the slice's four
lists at random, and the beats follow the model's round-robin order. A
query holds about 1,815 rows (about 227 a slice, 22% of the rows), and
the longest list holds 82 positions, within the list buffer of 128.
Eight cases (seeds 1 to 8) give 128 queries.

Runs
----

* Lists streamed: the top bench ``tb/mgu_tb.sv`` with ``+test=random_banks``
  and ``+cases`` set to a generated case. For each query it fills segments
  0 and 1 and then offers the lists. The throughput window opens 64
  cycles after the query's first row and closes when a lane has sent its
  last row, and the windows of all queries are added up.
* Lists buffered: ``rate_tb.sv``, a small bench written for this run, offers every beat
  of a query and waits until the last one has been taken before it offers
  the first fill beat. Segment 0's rows then leave while segment 1 fills,
  so the window opens 64 cycles after the first row that follows the
  last fill beat and closes as above. It covers segment 1's rows alone,
  57 to 78 cycles a query, with both segments resident.
* ``rate_tb.sv`` also ran the streamed order, to check its window against
  the top bench's.
* ``QUEUE_DEPTH`` 16: a copy of the RTL whose ``mgu_pkg`` sets it, since
  the design takes it from the package alone. Nothing else was changed.

Every run checks each row's position and payload against the model and
ends ``BENCH PASS``.

The whole run is one command from the repository root, about 12 minutes
on one core, of which the four builds take 10:

.. code-block:: text

   WORK_DIR=build/throughput tests/throughput/run_rate.sh 603d68f

It calls, in the sources of the commit:

.. code-block:: text

   python3 rate_cases.py --out cases --seed N                  (N = 1 to 8)
   build_bench.sh SRC OUT DEPTH BENCH                          (verilator --binary --timing --assert -j 1)
   OUT/obj/bench +verilator+seed+1 +test=random_banks +seed=1 +period_ns=0.8889 +cases=cases/rate_seedN
   OUT/obj/bench +test=streamed|buffered +cases=cases/rate_seedN
   OUT/obj/bench +test=ports +cases=cases/ports
   OUT/obj/bench +verilator+seed+1 +test=pages|reset_core +seed=1 +period_ns=0.8889

Results
-------

Rows per 1,000 cycles, over the windows of all 128 queries, with the
lowest and highest of the eight cases.

.. list-table::
   :header-rows: 1

   * - Run
     - ``QUEUE_DEPTH`` 4
     - ``QUEUE_DEPTH`` 16
   * - Streamed, top bench
     - 6,974 (6,904 to 7,041), 24,653 cycles
     - 6,865 (6,787 to 6,922), 25,048 cycles
   * - Streamed, ``rate_tb.sv``
     - 6,970 (6,900 to 7,037), 24,525 cycles
     - 6,859 (6,781 to 6,917), 24,920 cycles
   * - Buffered, ``rate_tb.sv``
     - 6,791 (6,649 to 6,933), 8,615 cycles
     - 6,702 (6,567 to 6,847), 8,712 cycles

The two benches agree within 0.1% on the streamed order. Buffering every
position lowers the rate by about 2.5%. At ``QUEUE_DEPTH`` 16 the rate is
1.6% lower streamed and 1.3% lower buffered, and every case is lower
than at depth 4, so a deeper queue does not raise the rate.

Port timing
-----------

``rate_tb.sv +test=ports`` runs the case ``ports`` of ``rate_cases.py`` at
``QUEUE_DEPTH`` 4 with ``res_tready`` high. Query 0 sends one list of 80
positions to list 7.3 after the other 31 lists have ended. Queries 1 to
6 hold a few rows each in segments 0 and 1, or in segment 1 alone, and
query 5 has its segment 1 filled 300 cycles after its lists. The first
segment of each of queries 2 to 6 is offered from the cycle after the
previous query's final result beat. Query 7 is then cut by a core reset
eight times, with its first segment offered through the reset and after
it.

.. code-block:: text

   single_list: beat 0 of list 31 taken at cycle 1107 (+0)
   single_list: beat 1 of list 31 taken at cycle 1108 (+1)
   single_list: beat 2 of list 31 taken at cycle 1109 (+2)
   single_list: beat 3 of list 31 taken at cycle 1113 (+6)
   single_list: beat 9 of list 31 taken at cycle 1137 (+30)
   fill_wait: segment 0 offered after the final beat of query 1, fill_tready high from core edge 2 after the final beat's handshake
   fill_wait: segment 1 offered after the final beat of query 3, fill_tready high from core edge 17 after the final beat's handshake
   fill_wait: segment 1 offered after the final beat of query 5, fill_tready high from core edge 2 after the final beat's handshake
   fill_reset: release 0.05 ns after a core edge, fill_tready high from core edge 23 after it

A list sent alone is taken three beats in three cycles and then one beat
every four. After a query, ``fill_tready`` rises on the second edge after
the final beat's handshake when the page owner freed the half before the
query ended, which it did in four of the five queries. After query 3 the
half was released 17 cycles before the end and was still settling, so the
end started the half's settling count again and ``fill_tready`` rose on
the 17th edge. After a core reset ``fill_tready`` rises on the 23rd core
edge after ``rst_core_n`` rises, for each of eight release times from 0.05
to 0.75 ns after an edge. The top bench's ``reset_core`` run agrees: with
the fill offered through the reset, its first fill beat is taken on core
edge 24.

The same script on commit 13196e9, whose query ends once the result
registers are empty, gives the same rates in every case and the same
reset figure. Its query ends one cycle later against the release, and
``fill_tready`` rises on the second edge after every one of the five
queries.

Not run and not checked
-----------------------

``rate_tb.sv`` was seen to fail on a bad input: with one expected row of
case ``rate_seed1`` changed (0x38 to 0x30), ``+test=streamed`` printed
``ERROR cycle 2179: query 0 lane 0 row 10: 00000038`` and
``BENCH FAIL: 1 errors``.

Sign-off's bench, mutants and coverage were not run, and the run adds no
case to ``tests/cases`` or ``design.json``. ``QUEUE_DEPTH`` 8 was not run.
The buffered windows are short, so the buffered figures vary more between
cases than the streamed ones. The port timing was measured with
``res_tready`` high only. A final beat held back by ``res_tready`` leaves
less of the wait after its handshake.
