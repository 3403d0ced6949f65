Bench mutants at queue depth 4
==============================

Both levels' mutant draws were run with ``signoff run signoff/mgu_top.toml
--only mutants`` and ``signoff run signoff/mgu_slice.toml --only mutants``
on the bench and RTL of commit 6a2275a plus the late-fill case below, with
``QUEUE_DEPTH`` 4. Both passed their bars.

.. list-table::
   :header-rows: 1

   * - Level
     - All (bar 85%)
     - Control (bar 70%)
     - Time
   * - ``mgu_top``
     - 28 of 30
     - 17 of 20
     - 1,074 s at two threads
   * - ``mgu_slice`` (tested in the top's bench)
     - 29 of 30
     - 17 of 20
     - 733 s at three threads

The first draw of the top, on the bench before it was strengthened, caught
26 of 30 and 17 of 20.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What was tried
   * - top 7
     - ``held_words[22]`` of one list input stuck at 1
     - positions in high segments, and a 1,000-position list sent back to
       back; the bit is rewritten before it is read unless the buffer write
       stalls, which legal traffic does not cause
   * - top 27, slice 99 and 109
     - the merge tree's idle flag ignores the leaves
     - a query whose last segment is filled only after every list has
       ended (``mix``, odd queries), so the last positions wait in the tree
       with every tag free; the final beat still waited, because the
       request queue's own state holds ``sts_done`` low
   * - top 93, slice 107
     - a leaf's emit condition loses its ``out_valid`` term
     - long discarding leaves and stalls; no rate or order change was seen
   * - top 96
     - the configuration copy is loaded in every cycle
     - only the cycle in which a new ``QUERY_OP`` reaches the core moves,
       which the interface leaves free
   * - top 103
     - the page owner's settle count starts at 14 in place of 15 after reset
     - the first fill after a reset is taken at the same edge either way
   * - slice 22
     - the reorder buffer's ``lane_valid`` loses its reset
     - the next-state logic clears it one cycle into the reset, and the
       ports are gated during the reset, so no port differs

The survivors are listed here rather than removed. None was removed by
changing the design.

Draw on the broadcast tree
--------------------------

The CI run on commit b3aaf44 (the broadcast tree of commit ea5c0aa, with the
design descriptions listing it) drew the top's mutants again from the
changed RTL: 27 of 30 and 17 of 20 (887 s), with the slice unchanged at 29 of
30 and 17 of 20. The new survivor is top 20, a bit of the page owner's
settle compare stuck at 0 (``settle[half] == 0``), which only moves the cycle
in which a half is released within its settle time; the settle count of 17
covers the 7-cycle status round trip with room, so no port differs. The
other survivors are the ones above (top 7, 28 for 27, 93, 96 and 103).

Draw on the registered page-bank flags
--------------------------------------

A run of ``signoff run signoff/mgu_slice.toml -j 3 --only
lock,design,bench,mutants`` in a clean clone of commit 4488a61 drew the
slice's mutants from the RTL with the page bank's registered busy, arrival
and credit flags: 27 of 30 and 17 of 20 (1,547 s on a loaded machine). The
survivors are 22, 99, 107 and 109 from above, and two new ones in the
credit flag, 24 (``has_credit`` computed as always set) and 29 (bit 0 of the
next credit count stuck at 1). Both only matter once a destination's two
slot credits are spent, and the top's grant rule never lets a third response
queue up behind them, so no run reaches that state. They stay as listed
misses; no test for them was written yet. The top drew 28 of 30 and 17 of
20 in the same clone.

The first try of the same run stopped with an error of ``signoff`` itself
(``FileNotFoundError`` on a proof log of the mutants check) while the
machine was also running detailed routing at ten threads; the repeat passed.
