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

Draw on the frozen RTL with its later changes
---------------------------------------------

``make check-model fourstate bench bench-slice`` in a clean clone of commit
0596354 (the list distributor's held cost, the result bank's flag copies
and the assertions' reset flags) passed, with coverage now in the same
runs: the top at 99.8% of lines and 99.5% of branches. The top's mutants
were drawn again from the changed RTL (923 s), the slice's were not changed
by it (938 s). The survivors, as ``signoff`` printed them:

.. code-block:: text

   top   9 (all):     rtl/mgu_list_input.sv:80: u_slice_3.g_list[2].u_list.held_words[22] stuck at 1 in 'held_words <= beat_data[255:64];'
   top   19 (all):    rtl/mgu_page_owner.sv:77: u_page_owner.settle[7] stuck at 0 in 'settle[half] == 5'd0'
   top   93 (control): rtl/mgu_merge_node.sv:82: u_slice_6.u_tree.u_leaf_b.out_valid stuck at 1 in '!out_valid'
   top   96 (control): rtl/mgu_cfg_handshake.sv:67: 'request_seen != acknowledge' stuck at 1 as the condition of 'end else if (request_seen != acknowledge) begin'
   top   105 (control): rtl/mgu_page_owner.sv:87: bit 4 of the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_page_owner.settle
   slice 22, 24, 29, 99, 107, 109 as above

Top 9 is new: one bit of the held second word of slice 3's list 2 stuck at
1. The bench's list beats for that slice and list evidently never carry a
0 in bit 22 of the second word that reaches the result, which is a gap in
the list data the cases use; a case with full-width random positions in
every slice and list would reach it. Top 19 and 105 are the page owner's
settle count (its 17-cycle margin hides them), 93 and 96 as before. No test
for the new survivor was written in this session; it stays a listed miss.

Draw on the registered row flag of the result bank
--------------------------------------------------

``make bench`` on the RTL of commit 582f0b1 (the result bank's registered
row flag) passed in 12 min 40 s: bench 16 of 16, coverage 99.8% of lines (936
of 938) and 99.5% of branches (435 of 437), mutants 28 of 30 and 17 of 20.
The survivors are the same five as above (top 9, 19, 93, 96 and 105). The
new assertion on the flag's copies fired in the runs ``reset_both`` and
``review`` when one lane's copy was loaded from the current heads instead
of the next ones, a one-cycle-stale copy, so it is seen failing on a bad
input.
