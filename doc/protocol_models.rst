Protocol models
===============

Page ownership, the producer's beat order and the tag return path are
checked with two Murphi models. The message model treats the slices, the top, the list stream and the fill stream as
processes that exchange messages with any delay. The pipeline model steps
the slice and top registers that read and write the page-ownership state,
one clock edge at a time. Both run at two slices, two halves and a few
segments, which is the smallest size at which two slices need one half at
the same time.

You run them with ``make model``, which calls ``make -C model/murphi``.
The checker is the Debian package ``rumur``. The make file installs
nothing and stops with a plain message when ``rumur`` is missing. The
generated C is compiled with ``-O2 -mcx16`` and runs on four threads.
Scratch files and logs go to ``build/murphi``. The default target runs
both models and every variant, and succeeds only when both models pass
and every variant stops on its expected error. A run that reaches its
five-minute limit counts as a failure. Make stops at the first failing
target, so use ``make -k -C model/murphi`` to see every result. You run
one target with ``make -C model/murphi TARGET`` and set the thread count
with ``THREADS``.

Message model
-------------

``model/murphi/page_messages.m`` holds, for each slice, two lists with
their list buffers, one merge node, the survivor register, the tags and
the reorder buffer, the slice's copy of each half's valid bit and
segment, its in-flight count for each half, and its status messages. The
top holds each half's valid bit, segment and release phase, its view of
every slice's status, and the fill stream. The list producer is one
stream register, so a beat that cannot be taken blocks every later beat.

A position is reduced to its segment, and each slice owns one row of every
segment. Row ``p`` is read from bank ``(p / 2) mod 2``, so requests of both
slices meet at one bank. The producer picks each list's positions as it
sends them, so every list content within the limits below is covered. The
messages are:

.. list-table::
   :header-rows: 1

   * - Direction
     - Message
     - Meaning
   * - top to slice
     - half set
     - half h is valid and holds segment S
   * - top to slice
     - half release
     - the valid bit of half h is cleared
   * - slice to top
     - low segment
     - lowest segment that the slice can still request (a level, so a
       newer value replaces a queued one)
   * - slice to top
     - done
     - every list has ended and every row has left on the lane
   * - slice to top
     - idle
     - the cleared bit of half h is taken and nothing for half h is in
       flight

A message that the receiver's state does not expect stops the check: a
set for a half that the slice holds valid, a release for a half that it
holds invalid, an idle acknowledgement for a half that is not being
released or a second one, a second done, a low segment after done, a beat
for an ended list and a return for a tag that is not waiting.

Pipeline model
--------------

``model/murphi/page_pipeline.m`` is synchronous. Every register takes its
next value from the values before the edge, and the page owner follows the
RTL of ``mgu_page_owner``. A half is released when it is valid, its settle
count has run out and every slice has passed its segment. It becomes free
for a fill when it is cleared and not being filled, the settle count has
run out and every slice reports it idle. The settle count restarts at 15
on every change of the valid bit. The free inputs at each edge are the
survivor or bound that each slice's merge tree offers, each slice's
allocator grant and each slice's lane credit. The model holds:

* the page owner's valid bit, segment, free and fill flags and settle
  count for each half, and its registered pass and idle flags;
* the slice's copy of each half's valid bit and segment, registered from
  ``cfg_half_valid`` and ``cfg_half_seg``;
* the head register (the survivor not yet past the residency check) and
  the root's bound, from which ``sts_low_seg`` is formed;
* the bank queue, ``req_``, the spine stages, the allocator slot, the bank
  stages, the return stage, the reorder buffer and the lane;
* the in-flight count for each half, which rises on the edge at which a
  request passes the residency check and falls when the row leaves on
  ``lane_``;
* the status register (``sts_low_seg``, ``sts_done``, ``sts_half_idle``)
  and its two stages to the page owner;
* the fill stream, which takes the next segment into its half once the
  half is free, writes it for two cycles and then sets it valid.

The stage counts are those of the unit where they bear on page ownership:

.. list-table::
   :header-rows: 1

   * - Path
     - Unit
     - Model
   * - Survivor past the residency check to the SRAM read
     - 7 edges (bank queue, ``req_`` at cycle 0 of the gather round trip,
       SRAM at cycle 6)
     - 7 edges, plus any wait at the allocator
   * - SRAM read to the reorder-buffer write
     - 7 edges (cycles 6 to 13)
     - 1 edge
   * - Page owner's valid bit to the slice's copy
     - 1 edge
     - 1 edge
   * - Slice state to the page owner's pass and idle flags
     - 4 edges (status register, two stages, page owner register)
     - 4 edges
   * - ``sts_done`` after the last ``lane_valid``
     - 1 cycle
     - 1 cycle
   * - Settle count after a change of a valid bit
     - 15 cycles
     - 15 cycles

The only stalls are the ones the specification names: a survivor waits
for its segment to be resident and for a free tag, a request waits in the
allocator slot for a grant, a row waits for a lane credit, and a fill
waits for a free half. The head register takes the next survivor on the
edge at which the old one passes. There are no bypasses.

When every slice's ``sts_done`` has reached the page owner, the model
starts the next query from the reset state. A state from which no edge
changes the state is then a deadlock, and the checker reports it. A
withheld grant or lane credit is never taken for a deadlock, because the
other value of the input moves the state on.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A request is issued only while its segment is resident in the
       half, and a bank read never finds the half being filled or holding
       another segment.
   * - Data
     - The read returns the fill of the requested segment, and the
       position rebuilt at the lane from the half's segment number equals
       the row's position.
   * - Order
     - Rows leave every lane in ascending position order, a tag is reused
       only after its row has left, and ``sts_low_seg`` never falls within
       a query.
   * - Deadlock
     - Both models stop on any state from which no rule changes the
       state. Every query returns to the idle state in the message model
       and restarts from reset in the pipeline model, so a state from
       which the query cannot end leads to such a state.

Results
-------

These are the figures of one run of ``make -C model/murphi`` on four
threads, which took 8 minutes 9 seconds in all and exited with 0. Each
variant keeps one rule of an earlier plan, or shortens one wait of the
page owner, and is expected to fail with the error shown. A variant that
fails stops as soon as the error is found, and on more than one thread the
state count at that point differs from run to run.

.. list-table::
   :header-rows: 1

   * - Target
     - Size
     - Result
     - States
     - Time
   * - ``messages``
     - 3 segments, 2 tags, lists of up to 2 and 1 positions
     - no error
     - 11,750,968
     - 112 s
   * - ``pipeline``
     - 3 segments, 2 tags, 1 survivor a slice, unit stage counts
     - no error
     - 1,276,797
     - 43 s
   * - ``messages-old-beat-rule``
     - 4 segments
     - deadlock
     - 317,842
     - 2 s
   * - ``messages-old-release``
     - 3 segments
     - request issued for a segment that is not resident
     - 312,880
     - 3 s
   * - ``messages-old-release-acknowledged``
     - 3 segments
     - deadlock
     - 1,887,818
     - 15 s
   * - ``messages-no-acknowledge``
     - 3 segments
     - read of a half that is being filled
     - 1,695,161
     - 15 s
   * - ``messages-inflight-to-rob``
     - 3 segments
     - row position rebuilt from a refilled half
     - 2,658,012
     - 27 s
   * - ``pipeline-no-acknowledge``
     - as ``pipeline``
     - read of a half that is being filled
     - 145,916
     - 5 s
   * - ``pipeline-inflight-to-rob``
     - as ``pipeline``
     - row position rebuilt from a refilled half
     - 31,093
     - 1 s
   * - ``pipeline-late-idle``
     - settle count 1, idle flags 4 stages late
     - read of a half that is being filled
     - 55,963
     - 2 s
   * - ``pipeline-no-settle``
     - settle count 0
     - deadlock
     - 92,242
     - 3 s

The pipeline model also passes with a settle count of one cycle (204,287
states, 8 s), which is the basis of the note on the settle count below.
That run is not a make target.

Counterexamples
---------------

Positions are written as ``S*0x1000 + s*0x200 + k`` for segment ``S`` and
slice ``s``. Each model beat carries one position. To replay a case on the
bench, send each model beat as one interface beat whose positions lie in
the same segment, so that the beat order and the segment progress are the
same.

The message-model sequences were read from traces of an earlier version
of the model. The present runs stop on the same errors, but the checker
may print other, equally valid traces. For example, ``make -C model/murphi
THREADS=1 messages-old-beat-rule`` stops with both slices intersecting and
the first beat of every list in segment 2.

Beat rule on the new beat
~~~~~~~~~~~~~~~~~~~~~~~~~

With the one-segment rule applied to the positions of the new beat
(``OLD_BEAT_RULE``), the unit hangs before any fill is needed:

* slice 0 list 0 holds 0x0000 and 0x1000, list 1 holds 0x2000;
* slice 1 list 0 and list 1 each hold 0x2200.

After slice 0 list 0 sends its first beat (0x0000), every slice has
progress 0. Slice 0 list 1 and both lists of slice 1 must send a first
beat in segment 2, two above the other slice, so no beat is legal and the
query never ends. The review case (slice 0 dense to the end of segment 1,
slice 1 at 512 to 519 with its next position in segment 4) fails in the
same way. With the rule applied to the previous beat, first beats always
pass and the fixed model has no deadlock.

Release when nothing is outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a half released as soon as no request for it is outstanding, and no
acknowledgement (``RELEASE_RULE`` 1):

#. Slice 1 (union) takes list 0 = {0x1200} and list 1 = {0x0200}. Its
   survivor 0x0200 waits for segment 0.
#. Segments 0 and 1 are filled, and both slices take the set messages.
#. Segment 2 is offered. No request is outstanding for half 0, so the top
   clears half 0 and starts the fill at once.
#. Slice 1 has not yet taken the release, issues 0x0200 on its stale
   valid bit, and the request meets a half being filled.

With the acknowledgement added but the release still made when nothing is
outstanding (``RELEASE_RULE`` 3), the unit hangs instead:

#. Slice 0 (intersection) takes list 0 = {0x0000} and list 1 = {0x0000},
   and holds survivor 0x0000. Slice 1 (intersection) takes list 1 =
   {0x1200}, an empty list 0, and ends.
#. Segments 0 and 1 are filled. No request is outstanding for half 0, so
   it is released, both slices acknowledge, and segment 2 is filled.
#. Segment 0 never returns, so survivor 0x0000 is never issued.

This is the late-starting slice of the review: a slice that still needs a
segment, with nothing outstanding for it.

Release without acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the release made on the low segments but the fill taken at once
(``RELEASE_RULE`` 2):

#. Slice 0 (intersection) takes list 0 = {0x0000} and list 1 = {0x0000},
   and slice 1 takes list 0 = {0x1200}, list 1 = {0x0200} and ends list 1.
#. Segments 0 and 1 are filled. Slice 0 issues 0x0000 to bank 0, and its
   low segment rises to 1.
#. The top sees both slices past segment 0, clears half 0 and starts
   filling segment 2.
#. The read of 0x0000 reaches bank 0 during the fill.

Row counted only to the reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a row counted in flight only until its reorder-buffer write
(``INFLIGHT_UNTIL_LANE`` false):

#. Slice 1 (intersection) takes list 0 = {0x0200} and list 1 = {0x0200},
   issues 0x0200 and writes the row into its reorder buffer. The lane is
   stalled (``res_tready`` low).
#. Slice 0 (intersection) takes list 0 = {0x1000} only, so its low
   segment is 1.
#. Segment 2 is offered. Both slices are past segment 0 and idle for half
   0, so half 0 is released and filled with segment 2.
#. Slice 1 takes the new segment number, and the row leaves the lane with
   its position rebuilt as 0x2200.

Pipeline variants
~~~~~~~~~~~~~~~~~

These traces come from ``make -C model/murphi THREADS=1 TARGET``. A run on
more threads stops on the same error but may report another trace. Edges
are counted from the first edge after reset, at which the fill of segment
0 starts. Segment 0 is valid in half 0 after edge 3 and segment 1 in half
1 after edge 6 in every case below. A request that passes the residency
check at edge P reaches the allocator at edge P+4 and can be granted at
edge P+5 at the earliest. An allocator wait can be replayed on the bench
with requests of other slices to the same bank.

With the half freed on the edge after its valid bit is cleared, without
the settle count or the idle flags (``pipeline-no-acknowledge``):

#. Slice 1 takes 0x0200 at edge 13, passes the residency check at edge
   14, and its lists end on the same edge. Slice 0 takes 0x1000 at edge
   14 and passes it at edge 15.
#. Both slices have passed segment 0 at the page owner at edge 18, and
   half 0 is cleared at edge 19.
#. The request for 0x0200 is granted one cycle late, at edge 20. Half 0
   is free at edge 20, and the fill of segment 2 starts at edge 21.
#. The SRAM read of 0x0200 at edge 22 finds half 0 being filled.

With a row counted in flight only until its reorder-buffer write
(``pipeline-inflight-to-rob``):

#. The slices take and pass the same positions as in the case above, and
   half 0 is cleared at edge 19.
#. The request for 0x0200 is granted eight cycles late, at edge 27, and
   the row is written into the reorder buffer at edge 30, where this
   variant ends its in-flight count. The lane credit of slice 1 stays
   low.
#. The idle flags reach the page owner at edge 34, half 0 is free at edge
   35, and segment 2 is valid in half 0 after edge 38.
#. Slice 1 sends the row at edge 40 with its position rebuilt as 0x2200.

With the settle count cut to one cycle and the idle flags four stages
behind the low segment (``pipeline-late-idle``):

#. Slice 1 takes 0x0200 at edge 4, passes it at edge 5, and its lists end.
   Slice 0 takes 0x1000 at edge 5 and passes it at edge 8.
#. Both slices have passed segment 0 at the page owner at edge 9, and half
   0 is cleared at edge 10.
#. At edge 12 the page owner still sees the idle flags from before the
   slices' copies of half 0 became valid (edge 4), and frees half 0. The
   request for 0x0200 is granted two cycles late, at edge 12.
#. The fill of segment 2 starts at edge 13, and the SRAM read of 0x0200 at
   edge 14 finds half 0 being filled.

With no settle count (``pipeline-no-settle``):

#. The first positions of both slices are in segment 1 (0x1000 and
   0x1200), so both raise their bound to segment 1 at edge 1.
#. At edge 5 the page owner sets its pass flags for both halves. The flag
   of half 1 is computed against the reset segment number 0.
#. Segment 1 becomes valid in half 1 at edge 6, and the stale pass flag
   releases half 1 at edge 7.
#. The slices take 0x1000 and 0x1200 at edge 16. Segment 1 is never
   filled again, so the query never ends.

With equal status stages, as in the unit, the idle flags need no settle
time of their own. A release follows the pass of the last survivor by 5
edges at the earliest, and by then the idle flags already show the valid
bit. The settle count is needed for the pass flag, and the 15 cycles of
the unit cover both with a wide margin.

Decisions for the specification
-------------------------------

The models needed these decisions. Each is stated here as the models use
it, with the wording proposed for the interface.

#. Low segment. ``sts_low_seg`` is the lowest segment of any position that
   the slice can still request: a survivor not yet issued, or the bound
   of its merge tree. The bound of an input is its head, or the segment
   after its last consumed position when it is empty and has not ended.
   A union node takes the lower bound of its inputs. An intersecting node
   takes the higher one, which is the progress bound that keeps the root
   advancing, and an ended empty input ends an intersection. Proposed
   wording: "``sts_low_seg`` never falls within a query. A slice that can
   request no further row reports 0xFFFFF."
#. Passing a segment. Proposed wording: "A slice has passed segment S
   when ``sts_done`` is high or ``sts_low_seg`` is greater than S."
#. One status path. Proposed wording: "``sts_low_seg``, ``sts_done`` and
   ``sts_half_idle`` are registered from one cycle's state and reach the
   top through the same number of register stages."
#. In-flight count. Proposed wording: "A row counts as in flight for its
   half from the edge at which its request leaves the survivor register
   (no later than the edge at which ``sts_low_seg`` can rise past it)
   until it has left on ``lane_``."
#. Acknowledgement. Proposed wording: "After it clears a half's valid bit
   the top ignores ``sts_half_idle`` of that half for the round trip (the
   stages to the slice, plus one, plus the stages back), and then waits
   until every slice reports it idle."
#. Release on demand. The message model releases a half only when a fill
   for it is offered. The pipeline model releases it as soon as every
   slice has passed it, as the page owner does, and both pass. The
   interface may leave the choice to the design.
#. Settle count. The page owner registers its pass flag from the staged
   status and the half's present segment number, so the flag still
   belongs to the previous segment for one cycle after a fill completes.
   Proposed wording: "After every change of a half's valid bit the page
   owner neither releases the half nor takes ``sts_half_idle`` of that
   half for a settle time (15 cycles), which covers the status round
   trip."
#. Query end during a fill. The interface does not say what happens to a
   fill in progress when the query ends. The message model holds the
   final result beat until no fill is in progress. Proposed wording: "The
   final result beat is sent only after any segment fill that has begun
   is complete."

What the models leave out
-------------------------

The message model at four segments did not finish in five minutes, so it
runs at three segments (one refill of half 0), with one message in each
channel, lists of at most two and one positions, and one position a beat.
Only the old-beat-rule variant runs at four segments, because it needs a
slice two segments ahead. A list ends with an empty last beat. The list
credit returns at once, and the merge tree is one node on two lists, so
the root and leaf of the real tree are represented only by the bound
rule above. Slices are symmetric, and the checker's symmetry reduction is
used.

The pipeline model was cut down until it and its variants finish well
inside the limit. What it leaves out:

* Each slice offers one survivor a query. At two survivors the check had
  explored over 5.68 million states in 189 s with about two million
  still queued, and was stopped. Lane order and tag reuse within a query
  are therefore checked only by the message model.
* The return path is one stage instead of seven. Nothing reads the page
  state between the SRAM read and the reorder-buffer write, and a longer
  return only delays the write, which a withheld lane credit covers.
* A fill takes two cycles, the fill stream always offers the next
  segment, and a fill writes the half from the edge after it starts (the
  fill distributor's stages are left out).
* The model starts after reset with both halves free and settled, so the
  settle count after reset is not run.
* There are two slices with one allocator each and a free grant, instead
  of the shared bank allocators and the crossbars. Each slice's inputs are
  named in the clock rule, so the checker's symmetry reduction is not used.
* The bound rises one segment at a time, and only while the head is empty
  or passing.
* The list input, the list handshake (2 cycles to ``lin_``) and the lane to
  ``res_`` (3 cycles) are not modelled, and the merge tree is a free
  source of ascending survivors and bounds.

Neither model carries state from one query into the next, and neither
covers ``cfg_restart``, resets, the response crossbar's credits or the
result assembly's buffering. The pipeline model gives every slice the
same distance to the top.

Stage counts since the broadcast tree
-------------------------------------

The pipeline model takes its stage counts from the RTL before the top's
broadcast tree was added. The top now carries ``cfg_half_valid`` and
``cfg_half_seg`` through two more register stages to the slices, the status
round trip is 7 cycles, and the page owner's settle count is 17 where the
model has 15. The model has not been rerun with the longer down path, so
that case is open.
