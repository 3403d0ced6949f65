Top RTL 01: query end, CFG_CURRENT after a write, the query's operations and the core reset read as data
========================================================================================================

Four faults of the top's RTL were mended at commits c38d707 and 13196e9.
The slice's RTL is unchanged. Each fault has a test that fails on the RTL
before the mend (603d68f) and passes after it: three in the top bench and,
for the fourth, sign-off's crossing check with its reset entries narrowed.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - A query was counted in QUERY_COUNT, and its final beat queued,
       while its last rows still waited in the result registers
     - ``lanes_idle`` in ``mgu_result`` looked at the lane stages and
       buffers only
     - ``lanes_idle`` also needs ``res_tvalid`` and ``skid_valid`` low
   * - A STATUS read in the slot right after a QUERY_OP write read
       CFG_CURRENT 1 with the core still on the old operations
     - ``query_op`` and ``config_pending`` take the write one edge after
       its data phase, where that read's address phase lies
     - ``config_current`` is also low while ``op_write_pending`` is high
   * - A query took QUERY_OP, or a fabric reset's 0x7, from after its
       first beat
     - ``cfg_op`` followed ``op_copy`` until the list distributor moved the
       beat on (``beat_taken``), up to 17 cycles after the handshake
     - ``cfg_op`` follows the copy while the unit is idle and is fixed at
       the registered handshake at the pins (``port_taken``); a beat held
       in the distributor (``beat_held``) when the previous query's final
       beat is taken starts its query there, with the copy held at that
       handshake
   * - The register file read the core reset's asynchronously cleared
       synchronizer output as data, in one cycle into its response, read
       data and QUERY_OP write; the link resets cleared ``op_copy`` and the
       status fields bit by bit within a cycle
     - ``u_core_seen`` was a reset synchronizer; the link synchronizers'
       outputs reset the link's registers directly
     - ``rst_core_n`` enters the register file through a plain two-flop
       synchronizer (``u_core_state_sync``); each link reset is sampled
       once in its own domain before it resets the link

The synchronizer's name holds "sync", so the scan stitch keeps a chain
from ending on its first stage, and the floorplan puts the two sampling
flops in the register file's region.

Crossing check
--------------

The reset entries of ``signoff/mgu_top.toml`` and ``signoff/mgu_top_eco.toml``
now name the reset synchronizers that the pins clear (``to``), and the core
reset into ``u_core_state_sync`` is a synchroniser crossing. The check
reads the final netlist, so each run below read the synthesized netlist
of its RTL, linked into a database with the slice's views from the placed
slice (``--only crossings`` with ``-D results`` and ``-D slice_views``, 1 to
2 minutes each):

.. code-block:: text

   RTL of 603d68f, old entries:      PASS  crossings    9 of 9 items passed
   RTL of 603d68f, narrowed entries: FAIL  crossings    8 of 10 items passed
     fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
          u_core_seen.stages[1] (clk_fabric)
   RTL of 13196e9, narrowed entries: PASS  crossings    10 of 10 items passed

The check judges structure only. It cannot see the link resets' sampling,
which no simulation shows either; that fix rests on reading the RTL.

Bench tests
-----------

The top bench carries four new tests inside three of its twelve runs
(sign-off's bench allows twelve). After the run's own part the bench
stops the streams, restores every stream and checker setting, reseeds
``$urandom`` with the run's seed, loads the test's own case
(``tests/cases/query_count`` or ``query_ops``, from ``model/gen_cases.py``)
and resets both domains as at power-on. Each part keeps its own 20-error
stop, and the verdict counts all parts. Each test also runs alone as
``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - What it drives and checks
     - RTL of 603d68f
   * - ``query_count`` (``stalls``)
     - 13 queries with ``res_tready`` low: one row in each lane in turn,
       rows in two lanes, in every lane, two in one lane, two in every
       lane, and nine in one lane; 400 cycles after the last beats it
       reads STATUS and QUERY_COUNT, then takes the rows and checks them
     - 12 errors: ``query 0: QUERY_COUNT 1 while its rows wait in lanes
       00000001, expected 0`` and the like; only the nine-row query passes
   * - ``cfg_current`` (``ahb``)
     - 8 pairs of old and new QUERY_OP values; a STATUS read as the very
       next transfer after the write, then one a cycle; CFG_CURRENT must
       read 0 first, rise within 14 reads and stay high; the query then
       started must run the new operations
     - 16 errors: ``STATUS read in the data phase of a QUERY_OP write of 0
       over 5: CFG_CURRENT 1`` in all 8 tries
   * - ``query_start`` (``ahb``)
     - 30 tries with the next query's first beat 1 to 6 edges after the
       previous final beat and a QUERY_OP write completing 3.0 to 10.7
       cycles after that beat; 8 with the beat held before the final beat;
       2 with the new value settled while the final beat is held
     - 9 errors: ``query 1 (first beat at T+1, write of 1 completes 5.2
       cycles after it): rows of QUERY_OP 1, expected those of 0``
   * - ``query_start_reset`` (``reset_fabric``)
     - the same with a one-period ``rst_fabric_n`` pulse 1.3 to 11.8
       cycles after the start, 19 tries, QUERY_OP never 0x7 before
     - 14 errors: ``rows of QUERY_OP 7, expected those of 0``

On the RTL of 13196e9 all twelve runs pass, in 15.3 s together
(Verilator 5.046, cores 0 to 4), and ``signoff run signoff/mgu_top.toml
--only lock,design,bench`` passes (``bench/runs: 12 runs (at most 12)``;
16 of 16 bench items). The nine runs that carry no new test pass on both
RTLs. Before the fold, with the four tests as runs of their own, the
same RTL passed coverage and mutants (``--only
lock,design,bench,mutants,coverage``), but the design check failed on
16 runs.

The probed bench (``tb/run_probes.sh``) passes every run on the mended RTL
with the RTL's assertions on, except ``final_hold``, which is a listed
miss: its query 0 now ends only once its rows are taken, so the segment of
query 1, offered before that end against the fill rule, goes to query 0,
and query 1 gets no rows (``no final beat 2010 cycles after the final
beat of query 0``).

Weaknesses
----------

* Each carried test starts from a reset of both domains, so none runs on
  the state that its run leaves behind.
* ``query_start`` misses first beats at T+0 and T+5, and writes that
  complete less than 3 cycles after the beat; ``query_start_reset`` has no
  reset inside the start cycle itself, which is the crossing that the
  narrowed entry judges.
* ``query_count`` samples QUERY_COUNT once, 400 cycles after the last beats.
* In ``cfg_current`` the query started on the stale 1 does not fail on the
  old RTL, because the third fault let the operations follow the copy a
  little longer; only the bit check fails there. A write of an equal value
  is not tested in that slot.
* ``FIGURE cycles`` covers the whole run, so ``bench_max_cycles`` rises to
  107,480 (the ``ahb`` run).
