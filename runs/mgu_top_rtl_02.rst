Top RTL 02: CORE_RESET after a fabric reset, and BUSY across a held query
=========================================================================

Two faults of the top's RTL were mended at commit 58d0e83, on top of the
four of record ``mgu_top_rtl_01``. The slice's RTL is unchanged. Each fault
has a bench test that fails on the RTL before the mend (4f798b2, whose RTL
is that of 13196e9) and passes after it, and the core reset's new form has
sign-off's crossing check.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - After a fabric reset, with the core held in reset, the first
       transfer read CORE_RESET 0, and a QUERY_OP write in that slot
       answered OKAY and changed the register
     - ``u_core_state_sync`` was a two-flop ``mgu_sync`` of
       ``!rst_core_n`` cleared by the register file's fabric reset, so
       after that reset it read "core running" until it had sampled
       ``rst_core_n`` twice
     - the core reset enters through a reset synchronizer on ``rst_core_n``
       alone (``u_core_seen``), and one register on ``clk_fabric`` with no
       reset (``core_in_reset``) samples its output, so ``reject``, STATUS
       and ``config_current`` still read one clocked value
   * - BUSY read 0 for a few cycles between a query's final beat and a
       next query whose first beat had been taken and held
     - ``busy`` was ``state != QUERY_IDLE || final_outstanding``, and the
       sequencer returns to ``QUERY_IDLE`` and waits for the head's move to
       the slices (``beat_taken``), which comes only once the ended flags
       clear
     - ``busy`` also holds on ``beat_held`` (a beat in the list
       distributor's head register) and on ``beat_taken``, which covers the
       cycle between the head's move and the state change when no second
       beat follows

CORE_RESET keeps its bounds: it rises on the first ``clk_fabric`` edge
after ``rst_core_n`` falls, and falls on the third edge after it rises
(two for the synchronizer's release, one for the register), so the
interface's "at most 3 cycles" stands unchanged.

Crossing check
--------------

The reset entries of ``signoff/mgu_top.toml`` and ``signoff/mgu_top_eco.toml``
list ``u_core_seen.stages`` among the synchronizers that the pins clear,
and the synchroniser entry for ``u_core_state_sync`` is gone. As in record
``mgu_top_rtl_01``, each run read the synthesized netlist of its RTL, linked
into a database with the slice's views (``--only crossings`` with
``-D results`` and ``-D slice_views``, about 90 s each):

.. code-block:: text

   RTL of 58d0e83 (fp11's synthesis), new entries:  PASS  crossings  9 of 9 items passed
   RTL of 13196e9 (fp10's synthesis), new entries:  FAIL  crossings  7 of 9 items passed
     fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_core_state_sync.meta (clk_fabric)
     fail reset/rst_core_n: u_core_seen.stages: matches no crossing that an earlier entry has not taken

Bench tests
-----------

Both tests are carried in existing runs, in the way of record
``mgu_top_rtl_01`` (own case, power-on reset of both domains, own error
stop), and each also runs alone as ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - What it drives and checks
     - RTL of 4f798b2
   * - ``core_reset_fabric`` (``reset_fabric``)
     - 10 tries: ``rst_core_n`` falls and stays low, a fabric reset of 2.5
       to 10 ns follows 4 to 8 fabric cycles later, and the first transfer
       after it, on the fourth fabric edge, is a STATUS read or a QUERY_OP
       write; STATUS must read exactly 0x2, the write must answer ERROR and
       QUERY_OP read back 0x7; then CORE_RESET must be high on the fourth
       edge after the fall and low on the fourth after the rise
     - 15 errors, every try: ``transfer 0: read 008 gives 00000000,
       expected 00000002`` and ``transfer 0 (004): hresp 0 after 0 ERROR
       cycles, expected ERROR``, ``read 004 gives 00000005, expected
       00000007``
   * - ``busy_held`` (``stalls``)
     - a chain of 64 queries from the new case ``tests/cases/busy_held``
       (``model/gen_cases.py``: 20 with one position each, 40 with every
       list empty, then 5 with one position), each ending with
       ``res_tready`` low while the next query's first beat is taken and
       held (60 tries) or is offered 0 to 12 cycles after the final beat
       (4 tries); the release is moved by a random number of core cycles,
       and STATUS is read back to back from before the final beat until 40
       fabric cycles after it; every read from 12 fabric cycles after a
       query's first beat to its final beat must show BUSY
     - 16 errors, the first at try 9: ``busy_held: query 9 to 10 (held): 3
       reads with BUSY low, the first with its address phase 23.60 ns from
       T``; alone with seeds 1 to 10, 14 to 20 errors each

``busy_held`` does not catch a ``busy`` without its ``beat_taken`` term
(mended RTL otherwise, run in a copy): that form drops the core's BUSY for
one ``clk_core`` cycle when the head's beat moves to the slices with no
second beat behind it, and every query of the case sends its beats
back to back. A third test catches it:

.. list-table::
   :header-rows: 1

   * - Test (run)
     - What it drives and checks
     - ``busy`` without ``beat_taken``
   * - ``busy_start`` (``stalls``, after ``busy_held``)
     - 160 tries on the 40 empty queries of the same case: the final beat
       held, the next query's first beat offered alone 1 to 48 cycles
       before that final beat's handshake (three tries in four) or 0 to 60
       cycles after it, the rest of its beats 2 to 10 cycles after the
       first has passed to the slices, all moved by 0 to 15 cycles against
       ``clk_fabric``; STATUS read back to back, with the same rule for
       BUSY
     - 10 errors in the bench's ``stalls`` run (``busy_held`` still 0);
       alone with seeds 1 to 40, every seed fails with 5 to 17 errors, all
       from tries whose first beat came 10 to 48 cycles before the final
       beat. The mended RTL passes seeds 1 to 30

On an idle unit the same one-cycle drop comes about two cycles after the
first beat's handshake, and the status round trip (about 4 fabric cycles)
shows it only before the interface's 12-cycle lag has passed, so no test
of the interface can see it there; 160 such tries raised no error.

On the RTL of 58d0e83 all twelve runs pass (``signoff run
signoff/mgu_top.toml --only bench``, 16 of 16 items); on the RTL of
4f798b2 only ``stalls`` and ``reset_fabric`` fail, each from its new part
alone. With ``busy_start`` as well, sign-off's ``rtl_simulation_s`` for the
twelve runs was 18.2 s at commit edea52b (5 jobs, beside other work),
against 12.9 s before the new tests; ``stalls`` grows from 22,851 to
76,254 cycles and ``reset_fabric`` from 67,752 to 71,223.

Weaknesses
----------

* ``busy_held`` catches the drop by chance: the status handshake samples
  the core's BUSY once a round trip, and on the old RTL about a quarter to
  a third of the held tries showed it. The 40 empty queries make a miss
  unlikely, but the test is not deterministic, and in those tries the next
  query's first beat is taken about 1,000 cycles before the final beat,
  not about 20 as with one position.
* The four restart-window tries of ``busy_held`` cannot fail on the old
  RTL: there BUSY rose about 20 ns after the first beat, inside the
  interface's 12-cycle lag.
* BUSY is checked only around each query's final beat, and its fall only
  after the last query.
* ``busy_start`` sees a one-cycle drop only when the status handshake
  samples it, about one before-the-end try in eleven, and its first beats
  are all empty last beats under operation 0x7. It places the rest of a
  query's beats from the interface's 17-cycle pass to the slices, so a
  design that passed the beat later would weaken the stimulus without a
  failure.
* ``core_reset_fabric`` always puts the first transfer on the fourth edge,
  never starts the fabric reset before the core reset or across its
  release, reads the 3-cycle rise bound only for delays of 6 or more, and
  checks CFG_CURRENT after the release only through the bench's
  ``wait_cfg_current``. Its exact STATUS value of 0x2 reads the interface
  as holding BUSY and FILL_ERROR at 0 in a core reset.
* The register ``core_in_reset`` is a single stage behind the reset
  synchronizer, whose output falls asynchronously when ``rst_core_n``
  asserts, so at that one event it can go metastable; it then has about a
  ``clk_fabric`` cycle, less the path into the response flops, to resolve
  before the register file's flops read it. A plain two-flop synchronizer
  of ``rst_core_n`` with no reset would add a cycle to both bounds'
  margins and to that resolution time; it was not chosen because trial
  ``fp11`` had been synthesized from this form.
