Merge-and-gather unit specification
===================================

The merge-and-gather unit merges sorted lists of 32-bit row positions and
gathers one 64-bit payload row for each position that survives the merge.
It is built in the ASAP7 kit at 1.125 GHz as two levels. The slice
``mgu_slice`` is a hardened partition placed eight times (``u_slice_0`` to
``u_slice_7``). Each slice merges the lists of one row range and holds
one page bank of the table segment. The top ``mgu_top`` holds the
crossbars that carry each gather request to the bank that owns the row
and the payload back, the stream ports and the register file.

The ports, the protocols and the registers are given in *Interface of the
merge-and-gather unit*, and this page does not repeat them.

Function and addressing
-----------------------

A query sends four lists to each slice. In each slice, leaf A merges
lists 0 and 1, leaf B merges lists 2 and 3, and the root merges the
outputs of A and B. Each of the three nodes intersects or unions, as set
by ``QUERY_OP`` at the start of the query. Every position that leaves the
root becomes a gather request, and its payload row leaves on the result
lane of that slice in position order.

A table segment is 4096 rows, and position ``p`` lies in segment
``p[31:12]``. Slice ``s`` merges the positions with ``p[11:9] == s``, and the
producer splits each list by slice. The row itself is held by the bank of
slice ``p[2:0]``, at entry ``p[11:3]`` of half ``p[12]``. Even segments
therefore use half 0 and odd segments half 1. Each half is two
``fakeram_256x64`` macros selected by ``p[11]``. A request carries
``p[12:3]`` and a tag, and no other position bits cross the strip.

Because the low three bits pick the bank, eight consecutive positions of
one slice fall in eight different banks. This spreading is what lets a
dense workload reach every bank evenly.

Slice pipeline
--------------

Each slice port is registered inside the slice. On the top side, the
path from a slice pin holds only wire and buffers up to the nearest spine
register, and the partition budgets follow from placed wire lengths (see
`Timing budgets and modes`_).

List input
~~~~~~~~~~

A beat on ``lin_`` is taken when ``lin_slice`` equals ``slice_id``, and is
loaded into the beat register of its list. The four lists have one beat
register each. From there the beat is written into the list buffer as
packed 64-bit words of two positions, one word a cycle, and a full beat
takes four cycles. The list distributor therefore sends a list at most
one beat every four cycles, and eight positions a cycle need beats spread
over at least four lists.

The list buffer is a ``fakeregfile_64x64`` behind the wrapper
``mgu_ram_1r1w_64x64``, used as a circular FIFO of 64 words (128
positions). The end pointer, the odd-position flag of a half-full last
word and the ended flag of each list are registers. Only packed words are
written. A beat of zero positions with ``lin_last`` set just ends the list.
Each word that leaf A or B reads out is returned as one pulse on
``lcr_word``, and the distributor spends one credit for each word that a
beat will fill. An assertion on each list buffer fires if a write would
overrun a word that has not been read.

Merge tree
~~~~~~~~~~

Each node (``mgu_merge_node``) takes two ascending streams with an end
flag and emits at most one position a cycle. Union emits each position
found in either input, once if it is in both. Intersection emits the
positions found in both. An intersecting node still drains the other input to its end, to
free list credits and to reach done.

The compare-and-advance loop is one cycle and is the hardest path of the
slice, at about 0.5 ns at SS. The loop holds only the two head registers,
one 32-bit compare and the select of the next heads from registered next
entries, which are fetched ahead. No SRAM read, FIFO pointer decode or
downstream ready may enter the loop. The downstream ready is registered,
and a two-entry skid register between nodes absorbs a stall.

Every node also publishes a registered progress bound B, which means that
every later output of the node is above B. For a list input the bound is
its last consumed position. An input that is empty but has not ended is
treated as if its head were a virtual entry at the bound of its source.
That entry is compared but not emitted.

* In intersection, an entry of the other input at or below the bound is
  discarded. An intersecting leaf that discards for a long stretch
  therefore still lets the root advance its other input.
* In union, an entry of the other input is emitted only if it lies at or
  below the bound.
* An ended input counts as holding only positions above any 32-bit
  value.

The output bound of an intersecting node is the larger of its input
bounds, and that of a union node the smaller. A consumer uses its
producer's bound only while the skid register between them is empty,
because an entry waiting in the skid can lie at or below the bound. A
node's output ends when both inputs have ended and been drained.

Request queue
~~~~~~~~~~~~~

Each root output must first find its segment resident. Segment
``p[31:12]`` must equal the segment number of half ``p[12]`` on
``cfg_half_seg``, with that half's valid bit set. Otherwise the position
waits, and all later positions wait behind it.

A resident position takes the next of 64 tags, in order. Its low bits
(``p[12]`` and ``p[8:0]``) are written into a store indexed by the tag.
``p[11:9]`` is the slice index and ``p[31:12]`` comes back from the half's
segment number when the row leaves. The crossbars carry no position.
The request ``{p[12:3], tag}`` then enters one of eight virtual output
queues, one for each bank, of ``QUEUE_DEPTH`` entries. One request a cycle
leaves on ``req_``, chosen round-robin among the queues that hold a credit
for their bank. Each bank gives ``REQ_SLOTS`` credits, one back for each
pulse on ``req_credit``. A tag is free again when its row has left on
``lane_``.

The slice counts the requests in flight for each half. A request counts
from its tag allocation until its row has left on ``lane_``, because the
row's position is rebuilt from the half's segment number at that moment.
The status outputs are as follows.

* ``sts_low_seg`` is the segment of the oldest position that has not
  passed the residency check, or else the segment of the root's bound. It
  does not decrease within a query and is 0 after reset and after
  ``cfg_restart``.
* ``sts_half_idle[h]`` is set when the slice's registered copy of half h's
  valid bit is clear and its in-flight count for half h is zero.
* ``sts_done`` is set when all four lists have ended, the tree is drained,
  no tag is in use and every row has left on ``lane_``.

Page bank
~~~~~~~~~

Requests for this slice's bank arrive on ``bank_`` into the bank input
register. One read a cycle goes to the addressed half (``bank_addr[9]``),
macro (``bank_addr[8]``) and entry (``bank_addr[7:0]``). Page fill writes
the other half over ``fill_`` with the same addressing, one 64-bit word a
cycle. A read and a fill do not meet on one macro, because fill is taken
into a half only when no slice can request it. An assertion checks this.

The read data are written straight from the SRAM outputs into eight
response queues of ``QUEUE_DEPTH`` entries ``{tag, data}``, one for each
destination slice. When the destination's queue is empty and holds a
credit, the data pass straight through into the ``rsp_`` register in the
same cycle (write-through). That path takes about 430 ps at SS with
derates. One response a cycle leaves on ``rsp_``, round-robin among the
queues that hold a credit. Each destination gives ``RSP_SLOTS`` credits,
one back for each pulse on ``rsp_credit``.

A response queue cannot overflow, because the bank's allocator in the top
grants a request only while it holds a credit for that destination's
queue at this bank (see `Request and response crossbars`_). An assertion
checks it in the slice.

Reorder buffer
~~~~~~~~~~~~~~

Returning responses on ``ret_`` are always taken. They are written by tag
into a ``fakeregfile_64x64`` behind ``mgu_ram_1r1w_64x64``, with a valid
flop for each tag. Rows leave in tag order, one a cycle, on ``lane_``.
``lane_pos`` is rebuilt from the tag store, the slice index and the
segment number of the row's half. Each row spends one of ``LANE_CREDITS``
credits, and one returns with each pulse on ``lane_credit``. A reorder
buffer takes any return, because its tag was reserved when the request
was made. The response path therefore always drains.

Top
---

No combinational path runs from one top port to another, and every top
port is registered. ``list_tready``, ``fill_tready``, ``res_tvalid`` and
the AHB response are also gated by a local reset synchronizer output that
asserts asynchronously. A port therefore accepts or offers no transfer
while the logic behind it is in reset, even with its clock stopped.

List distributor
~~~~~~~~~~~~~~~~

The ``list_`` pins feed a skid register, and ``list_tready`` comes from a
register and does not depend on ``list_tvalid`` or ``list_tdest``. For each
of the 32 lists the distributor keeps a word-credit counter (``LIST_WORDS``
at reset), a four-cycle busy count and an ended flag. A beat of n
positions costs ceil(n/2) words. The stream is taken in order. A head beat
whose list is busy or short of credit holds all beats behind it.
The producer's beat order in the interface document keeps this from
deadlocking. An accepted beat is sent as one registered broadcast along
the north channel to all eight ``lin_`` ports, with ``lin_count`` taken
from ``list_tkeep``.

Every list compares its own credit count with the head beat's cost, and
the head's ``tdest`` then picks one of the 32 results, so the credit
check needs no wide select. The ended flags stay set for 17 cycles after
the ``cfg_restart`` pulse that ends a query, so that every slice has seen
the restart before the next query's first beat. The query sequencer sends
their clear a cycle early, and the distributor registers it again beside
the flags, because the sequencer sits at the middle of the spine and the
flags lie along the north channel.

Request and response crossbars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request crossbar carries each slice's ``req_`` through two spine
register stages to eight bank allocators. Allocator b is placed beside
slice b and holds ``REQ_SLOTS`` slots for each source. It grants one
request a cycle, round-robin among the sources. The grant is registered
and drives ``bank_`` of slice b. A freed slot returns a credit to the
source on ``req_credit[b]``. Because sources spend credits for slots, no
ready signal crosses the strip within one cycle.

A grant also needs a response-queue credit. Allocator b holds
``QUEUE_DEPTH`` credits for each destination, spends one with each grant
for that destination, and gets it back when bank b's slice sends the
response on ``rsp_`` with ``rsp_dest`` equal to that destination. A bank
that keeps receiving requests for one slow destination therefore stops
granting them before that destination's response queue is full.

The response crossbar has the same structure in the other direction.
Each slice's ``rsp_`` passes two spine stages to eight destination
allocators with ``RSP_SLOTS`` slots for each source bank. The registered
grant drives ``ret_`` of the destination slice, and freed slots return on
``rsp_credit``.

Both kinds of allocator are built the same way to keep their selects
within the period. The destination allocator selects 70 bits out of 16
slots and the bank allocator 16 bits. The second spine stage holds each
request's bank, or each response's destination, decoded into one flag
for each allocator, so a slot write needs no compare at the end of the
spine wire. The allocator also arbitrates one cycle early, on the state
that its slots will have in the next cycle, and registers the one-hot
grant. The select then starts at a register, and the grants come in the
same round-robin order as from an arbiter that works on the slots'
present state. The gather round trip is unchanged.

The bank allocator's early arbitration also needs the next cycle's
response-queue credits. Each credit counter therefore has two registered
flags, one credit or more and two or more. A credit is left in the next
cycle when a response for that destination is seen, when two or more
are held, or when one or more are held and no grant is spending one. An
assertion holds the flags equal to the counter.

The slots are sized from the credit loop. From a slot's grant to the
credit reaching the source and a new request filling the slot takes 8 or
9 cycles. The evenly banked workload sends one request every 8 cycles
from each source to each bank. The capacity of a pair must be at least
1.25 times that demand so that a lost arbitration can be made up.

.. list-table::
   :header-rows: 1

   * - Slots a source
     - Capacity at a 9-cycle loop
     - Against the demand of 1/8 a cycle
   * - 1
     - 1/9 = 0.111 a cycle
     - 0.89 times, so the unit runs at 8 x 8/9 = 7.1 rows a cycle
   * - 2 (``REQ_SLOTS``, ``RSP_SLOTS``)
     - 2/9 = 0.222 a cycle
     - 1.78 times

Page-fill distributor
~~~~~~~~~~~~~~~~~~~~~

The ``fill_`` pins in the western third of the south edge feed a skid
register. The distributor takes the segment number S from ``fill_tuser``
on the first beat, counts 1,024 beats itself and sets FILL_ERROR when
``fill_tlast`` does not fall on beat 1023. Beat k holds rows 4k to 4k+3,
which lie in banks 0 to 3 when k is even and in banks 4 to 7 when k is
odd. Slices b and b+4 (b from 0 to 3) are therefore wired to the same 64-bit field of one
shared 256-bit bus, with ``fill_valid`` qualified by the parity of k and
``fill_addr = {S[0], k[9:1]}`` common to all. The bus has two register
stages along the spine.

Page ownership
~~~~~~~~~~~~~~

The top keeps a segment number and a valid bit for each half and
broadcasts them, registered, on ``cfg_half_valid`` and ``cfg_half_seg``. A
half that holds segment S passes through these steps before it takes
another segment.

#. Each slice reports ``sts_low_seg`` and ``sts_done`` through the spine.
#. The page owner releases the half when every slice is done or reports
   a low segment above S. It clears the valid bit.
#. Each slice sees the cleared bit, drains every request and row it
   holds for the half, and then sets ``sts_half_idle`` for it.
#. When every slice reports the half idle, ``fill_tready`` may rise for a
   segment of that half's parity.
#. After the last word of the new segment is written into the banks, the
   half becomes valid with the new segment number.

At the end of a query both halves are cleared. A slice's three status
outputs reach the page owner through the same stages. The owner
therefore cannot act on an idle report that is older than the
low-segment report behind the release. The owner registers the 16
compares of each slice's low segment against each half's segment, and
the AND over the slices follows in the next cycle, in which the owner
acts on it. *Protocol models* gives what the
Murphi models of this protocol check, what they leave out and the
decisions they forced.

Result assembly and the final beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's ``lane_`` passes one spine stage into a lane buffer of
``LANE_CREDITS`` entries of 96 bits. Each entry popped returns one pulse on
``lane_credit``. The buffers feed the result register bank and a skid
register at the ``res_`` port. A beat leaves whenever any lane holds a row,
with ``res_tkeep`` marking the lanes. Eight rows a cycle leave while
``res_tready`` is high.

The lane credit loop (the ``lane_`` register, the spine stage, the buffer,
and the credit's way back) is about six cycles. Eight credits cover it,
so full rate holds with ``res_tready`` high. When ``res_tready`` is low,
each slice stops once its credits are spent, and no row is lost.

The top holds each slice's ``sts_done`` for at least as many stages as
the lane path, to avoid done overtaking the slice's last row. The flags
of each pair of slices are combined in the first of these stages and the
four pair terms in the second, so the query sequencer sees one registered
done term and no AND spans the strip within one cycle. A query
ends when every slice is done, every lane buffer and the result registers
are empty and every list has ended. The top then queues one final beat
with ``res_tlast`` set and ``res_tkeep`` clear, clears both halves, pulses
``cfg_restart`` to the slices, clears the ended flags of the lists and
counts the query in ``QUERY_COUNT``.

Register file and handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on ``clk_fabric`` at the west end of the spine.
``QUERY_OP`` reaches the core through a toggle handshake with held data,
and the status fields return the same way. Both ends of each handshake
are reset while either reset is asserted, because each domain takes a
synchronized copy of the other domain's reset. After a core reset the
register file sends ``QUERY_OP`` again, and CFG_CURRENT rises once the
core's copy equals it. A write to ``QUERY_OP`` while the fabric sees the
core in reset ends with an ERROR response.

Resets
~~~~~~

``rst_core_n`` and ``rst_fabric_n`` are asynchronous at the top and enter
reset synchronizers placed with the register file. A synchronizer asserts
at once and releases after two cycles of its own clock, and
``test_mode`` bypasses it. The slices' ``rst_core_n`` is synchronous and is
fed through registered stages from the core synchronizer. Every other
register uses a synchronous reset.

The core synchronizer feeds one trunk register and then kept copies of
it. There is one copy for each slice, one for each allocator of the two
crossbars, which also resets the second spine stage of the same index,
and three for the top's own logic (the spine units, the list
distributor, and the query sequencer with the page owner). Every copy
has the same depth, so the whole core leaves reset on one edge, and each
copy can be placed beside the logic that it resets. The slices' copies
are held in front of their reset pins, and the allocators' copies are
left for the placer to put beside their allocators.

What a reset of one domain alone does, and the minimum length of each
reset, are as given in *Interface of the merge-and-gather unit*, section
Resets.

Gather round trip
-----------------

The gather round trip runs from a request in a slice's ``req_`` register
to its payload being written into the same slice's reorder buffer. Its
budget is 14 core cycles without contention. Every pair of slice and bank
passes the same stages, and the count does not depend on distance. The
worst pair is slice 0 and bank 7, whose centres are 7 x 200 = 1,400 um
apart.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Level
   * - 0
     - Request in the slice's ``req_`` register
     - slice
   * - 1, 2
     - Spine registers
     - top
   * - 3
     - Allocator slot beside the bank's slice
     - top
   * - 4
     - Grant, request in the top register that drives ``bank_``
     - top
   * - 5
     - Bank input register
     - slice
   * - 6
     - SRAM captures the address, data out
     - slice
   * - 7
     - Data written through into the ``rsp_`` register
     - slice
   * - 8, 9
     - Spine registers
     - top
   * - 10
     - Allocator slot beside the destination slice
     - top
   * - 11
     - Grant, response in the top register that drives ``ret_``
     - top
   * - 12
     - Return input register
     - slice
   * - 13
     - Reorder-buffer write
     - slice

The round trip is 13 cycles for each pair, one under the budget. Without
write-through the response would load ``rsp_`` one cycle after the queue
write, and the trip would take 15 cycles.

Spine stages are spaced from the wire delay measured at placement, not
from a fixed length. Buffered M6 at SS costs about 55 ps for each 100 um.
A stage of 1,000 um then holds 550 ps of wire. Of the 888.9 ps period,
26.7 ps go to uncertainty and about 60 ps to the clock-to-output and
setup of the flops, and the 5% derate takes about 40 ps of the rest. That
leaves about 210 ps for the logic at both ends and the clock skew, so
1,000 um is the longest stage. The worst pair covers 1,400 um in three
hops (about 470 um each), plus the short runs between the slice pins and
the spine.

The bench cannot see ``req_``, so the ``latency`` run measures each pair in
an idle unit from the list beat's handshake to the row's result beat. Its
bound is the gather budget of 14 cycles plus the fixed stages of the list
path and of the result path. The list path takes 3 cycles from the
handshake to the slice's ``lin_`` register, through the broadcast tree, and
13 more to the ``req_`` register in an idle slice. The gather round trip
takes 13 to the reorder-buffer write, and the result path 3 from ``lane_``
to ``res_tvalid``. The bound for position i (0 to 7) of a beat is 33 + i
cycles end to end, which the unit meets in the ``latency`` run.

Throughput
----------

Within resident segments, the evenly banked workload runs at 8 input
positions and 8 gathered rows a cycle. Each slice merges one position a
cycle, each bank reads one row a cycle, and each lane sends one row a
cycle. Page fill brings 256 bits, or 4 rows, a cycle, and a segment takes
1,024 cycles to fill. Over many segments fill bounds the rate. A query
that gathers g rows from each segment runs at no more than g/1,024 rows a
cycle once it has used the two segments filled before it, which is 4 rows
a cycle for a dense query. When banks are hit at random, the requests of
several slices meet at one bank, which serves one a cycle, and the others
wait in the virtual output queues. The rate then follows from these
conflicts, and a deeper queue does not raise it.

.. list-table::
   :header-rows: 1

   * - Case
     - Rate (per 1,000 cycles)
     - Run
   * - Evenly banked, segments resident (goal)
     - 8,000 positions in and 8,000 rows out
     - ``workload`` (``input_positions_per_kcycle``,
       ``gathered_rows_per_kcycle``)
   * - Random banks, lists streamed: about 1,815 rows a query, 22% of the
       rows of segments 0 and 1 (steps of 1 to 8 rows, so each row's bank
       is independent and uniform), both segments resident
     - 6,974 rows at ``QUEUE_DEPTH`` = 4, 6,865 at 16
     - ``bench_throughput_01``
   * - Random banks, lists buffered: the same rows, every position taken
       into the list buffers before the fill, rate taken once both
       segments are resident
     - 6,791 rows at ``QUEUE_DEPTH`` = 4, 6,702 at 16
     - ``bench_throughput_01``
   * - Dense query over many segments
     - at most 4,000 rows (fill bound)
     - none

Clocks
------

``clk_core`` (888.9 ps) enters at the middle of the south edge and drives
a balanced trunk along the spine to the eight slice clock pins and to the
register clusters of the top. Each slice builds a tree of its own from its
clock pin at the middle of its south edge. The top balances its port
registers against the slice's insertion delay, taken from the slice's
timing view. SRAM clock pins hang on the register tree rather than on a
separate macro tree, to avoid skew between a macro and the registers
around it. In the slice, each SRAM's clock pins get a buffer of their own
on the VDD strap nearest the SRAM's pin edge, fed from the register tree's
net whose arrival, with that buffer, comes nearest the registers' median
(picked twice, the second time with the buffer's measured delay); the
buffers of facing SRAMs stand on different rails. Skew and insertion delay
are measured by the project's own script.

As built (run ``mgu_top_route_05``), the top's tree is a trunk of the
project's own with the tree builder's trees under its taps. A root buffer
stands at the port and a riser takes the clock to the trunk's height; four
levels of branches run along the strip, each branch of one length at its
level (404, 202, 101 and 50.5 um) and repeated every 101 um at most, and
end in sixteen taps at x = (2j + 1) W / 32, so every tap sees the same
number of buffers and the same wire. The third level's buffers stand below
the slices' centres. Each register and clock gate of the top joins the tap
of its sixteenth of the strip, and the tree builder builds under each tap.
Three further steps shape the tree. Clock gates over more than 32
registers are cloned by place before the tree, one copy for each group of
at most 32 (244 gates, 780 copies), so that no gate's own tree spans the
strip. The slices' clock pins come off before the tree and are then
driven, each by a buffer of its own beside the pin, from the tree net
whose arrival is nearest the registers' median less the slice's insertion
delay to its port registers (284.7 ps), picked twice: the second pick
corrects the driver's delay by the first pick's measured error. The
tree's cells are kept from timing repair.

The tree builder balances each tap's tree on its own, and the taps' trees
differ in depth with their sink counts (20 to 5,600 registers), so after
the tree each tap whose registers' mean arrival lies before the latest
tap's gets a chain of BUFx4 between the tap and its tree (about 23 to 29
ps a buffer), aimed short once and then topped up on the measured step.
Each clock gate is sized by the registers that it drives (ICGx2 up to 4,
ICGx3 up to 10, ICGx4 up to 20, ICGx5 above), since an ICGx1 over 16
registers gave a clock slew of 174 ps and a delay of 86 ps at SS that its
enable lost as well. In run ``mgu_top_cts_07`` the taps' mean register
arrivals then lie within 21 ps of each other (868 to 889 ps).

Two more steps follow from the routed top's sign-off run
(``mgu_top_route_08``), where clock pins behind the gates reached 121.5 ps
of slew at TT and the port registers lay up to 105.0 ps from their mean
arrival. Before the taps are balanced, each clock gate and leaf buffer
whose slowest sink is over 45 ps at SS on placement parasitics gets the
next larger cell, in up to four rounds; the trunk is left alone, since
sizing it after the balance undid the balance. After the slices' pins are
hung, the port registers that lie more than 36 ps before the latest ones
(taken at the 99.5th percentile) move behind a BUFx4 on their own leaf
net, in rounds that measure again. In run ``mgu_top_route_09`` this took
103 buffers and brought the port registers from 51.0 to 25.8 ps of their
mean at SS on placement parasitics.

The strip's length sets most of the insertion delay: the trunk costs
about 0.6 ps a micron on M5, and the top's registers are clocked at 866 ps
(median, SS, placement parasitics), against 1,035 ps with the tree
builder alone (run ``mgu_top_route_04``). The clock gates are clocked 80 to
130 ps ahead of the registers that they gate, and the enables of the list
distributor's gates, and the paths from the input ``res_tready`` to the
result lanes, miss setup, as do the paths from the reset input to the
outputs that it gates (see the records of runs ``mgu_top_route_05`` and
``_06``).

The insertion delay sets a tax on every path whose two clocks part early.
Sign-off applies 5% early and late derates to the clock paths, and credits
only the part that launch and capture share. For a port, whose delay
counts from a reference register's clock, nothing is shared, so a port
path carries about a tenth of the insertion delay. Between two taps, the
unshared part is everything below the trunk level where they part: about
750 ps for the list tree's hop from the middle of the strip to its west
end. The budgets below hold these figures, and a tree that exceeds them
takes the difference from the paths.

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Budget
     - Measured
   * - Mean register clock arrival (the port budgets' reference)
     - 850 ps
     - 826.4 ps (``fp7``, run ``mgu_top_route_09``)
   * - Trunk, clock port to a tap's output
     - 600 ps (late)
     - 524 ps early, 592 ps late (taps 8 and 9, same run)
   * - Pessimism on a port path (0.1 of the reference's arrival)
     - 85 ps
     - about 83 ps (same run)
   * - Pessimism on the longest spine hop (taps 8 to 1)
     - 80 ps
     - about 75 ps (same run)

``clk_fabric`` (2.5 ns, asynchronous to ``clk_core``) enters at the west
end and clocks only the register file and the fabric ends of the
handshakes. In mode ``shift`` both clock ports run scan shift at 100 MHz
(10 ns).

Scan and clock gating
---------------------

Both levels have full scan. ASAP7 has no scannable flop with an
asynchronous reset, so each register except the reset synchronizers has
a synchronous reset. The synchronizers stay out of the chains, and
``test_mode`` bypasses them. Flops are swapped to SDFH by script after
floorplan and stitched by location after global placement. Each chain
stays in one clock domain, and no chain ends on the first stage of a
synchronizer.

The top keeps ten scan ports. Chain c (0 to 7) runs from ``scan_in[c]``
through chain c of ``u_slice_0`` to ``u_slice_7`` and then through a
segment of the top's own core registers to ``scan_out[c]``. The top's core
registers are shared out so that chains 0 to 8 reach about the same
length. The strip is cut along x into nine regions of the required counts,
so each chain's top registers lie together. Chain 8 takes the western
region, because both of its ports are at the west end. Chains 0 to 7 take
the regions east of it in chain order, since they return from
``u_slice_7`` to the west end in any case. Within a region the chain runs
east through the spine and back west through the north channel, so it
crosses the slice row once.

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Flops (run ``mgu_top_scan_01``, commit 2c87b3a)
   * - 0 to 7 of the slice
     - one eighth of the slice's flops each
     - 776 to 778
   * - 0 to 7 of the top
     - chain c of ``u_slice_0`` to ``u_slice_7``, then 2,484 top core
       registers
     - 8,692 to 8,708
   * - 8 of the top
     - the top's core registers west of x = 702 um
     - 8,704
   * - 9 of the top
     - the top's fabric registers
     - 54

The longest core chain is 0.03% above the mean of the core chains, and
the scan shift test fails the top if it is more than 15% above. A load takes
8,708 shift cycles, or 87.1 us at 100 MHz. Clock gates are ICG cells
inserted in synthesis, with their test enable on ``scan_en`` so that shift
clocks all registers.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is landscape, and its nine SRAMs stand along its south long side
in one row, unrotated, with their pins towards channels of logic.

* The page bank holds the four ``fakeram_256x64`` (16.72 by 42 um) at the
  west end, in two pairs. In each pair the first macro is mirrored (MY), so
  that its pins face east, and the second stands R0 with its pins facing
  west, and the bank's input registers, response queues and arbiter fill the
  channel between them, next to the ``bank_``, ``rsp_`` and ``fill_`` pins.
* The four list buffers and the reorder buffer (``fakeregfile_64x64``, 8.36
  by 28 um) lie at the east end in the same pattern. The reorder buffer comes
  last, mirrored, and faces the ``ret_`` and ``lane_`` pins.
* The free width is shared out as 26% to each page-bank channel, 10% to each
  list-buffer channel, 12% to the reorder channel and the rest to the gap
  between the two groups.

The architecture plan turns the macros a quarter (R90 and R270) so that
their pins face south and north. In the kit's abstracts the read-data bit 0
of both macros is a 24 nm square on M4 that lies 24 nm from the first M4
ground bar, and turned a quarter it has no access point (DRT-0073), with or
without the power grid and at any offset on the track grid. Unrotated or
mirrored, every pin has access (run ``mgu_slice_pinaccess_01``). The macros
therefore stand unrotated, and they are portrait rather than landscape.

The width is set by the core area, since the row of macros takes only
4 x 16.72 + 5 x 8.36 = 108.7 um of the 190 um core.

The height follows from 52% utilization of cells, taps and macros over
the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area (um2)
   * - Page bank
     - 4 x 42 x 16.72
     - 2,809
   * - List buffers and reorder buffer
     - 5 x 28 x 8.36
     - 1,170
   * - Macros
     -
     - 3,979
   * - Standard cells and taps, as placed
     - run ``mgu_slice_place_03``, ``QUEUE_DEPTH`` = 4
     - A = 3,944 without taps
   * - Core
     - (3,979 + A) / 0.52
     -
   * - Height at 190 um
     - (3,979 + A) / (0.52 x 190) = (3,979 + A) / 98.8
     -

The cell area A comes from the slice's first synthesis, plus the growth
for scan, repair and the clock tree measured at global placement. As a
planning figure, the slice's 8,900 flops (see `Sizing`_) take 8,900 x
0.3645 = 3,244 um2 as SDFHx1. About 17,000 further cells at 0.09 um2 and
about 3,300 taps (one every 25 um in each of 333 rows) add about 1,620
um2, for A of about 4,860 um2. The height is then (3,979 + 4,860) / 98.8 =
89 um, and the outline about 190 by 90 um. A height of 85 um would hold
no more than 4,419 um2 of cells.

The macros take the south 42 um at the west end and 28 um at the east end.
The merge tree, the request queue and the lane logic fill the rest, above
the macros and in the gap between the groups.

Every spine pin (``req_``, ``bank_``, ``rsp_``, ``ret_``, ``fill_``,
``lane_``, ``cfg_``, ``sts_`` and ``slice_id``) is on the south edge near the
logic that uses it. The ``lin_`` and ``lcr_`` pins are on the north edge, and
the clock pin at the middle of the south edge.

Top strip
~~~~~~~~~

The unit is a strip with the eight slices in one row in index order from
west to east. Channels between slices are at most 10 um, which makes the strip
8 x 190 + 7 x 10 = 1,590 um long and the slice pitch is 200 um. The
strip's height is set by the chip's slot at about 270 um, so the strip is
1,590 / 270 = 5.9, or about 6:1.

The height is shared out as follows. The slices take about 90 um. The
south spine holds the crossbars, the fill distributor and the result
assembly. About 1,600 long wires cross the middle of the spine, and M4
(48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 = 36.4 tracks a
micron. 140 um of spine thus gives about 5,100 tracks, three times the
need. The north channel, about 40 um, holds the list distributor and the
267-bit ``lin_`` broadcast. The spine is taller than its cells need, and
its extra height goes to routing tracks for the crossbars. The register
file and the fabric clock are at the west end of the spine.

.. list-table::
   :header-rows: 1

   * - Pins
     - Place
   * - ``list_``
     - middle of the north edge
   * - ``fill_``
     - western third of the south edge
   * - ``res_``
     - middle third of the south edge (eastern third in the ECO revision)
   * - ``clk_core``
     - middle of the south edge
   * - ``ahb_``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``, test ports
     - west end

The result register bank is placed so that each bit lies midway between
its base pin and its ECO pin, and each port buffer is moved to its pin
after global placement. The middle
third of the south edge is centred at 795 um and the eastern third at
1,325 um, and the bank sits at about 1,060 um. Each output then drives
about a sixth of the strip (about 265 um) in both revisions, and the pin
move needs new wires and few new cells. The list-input registers sit
directly behind the pins with only a buffer before them, so the base
revision already meets the ECO revision's 50% input budget.

The broadcast copies are placed by script before global placement and
held there while the placer builds the rest around them. Each copy register
of the ``lin_`` tree, with the inverter behind it, lies in the north channel
within 90 um of the centre of its pair of slices, each copy of the
configuration tree and each slice's fill copy in the 30 um of spine under
its slices, and the roots of both trees within 60 um of the middle of the
strip. Each result register is held a sixth of the strip east of its base
pin, which is the midpoint between its base and ECO pins. Each lane
stage's valid register is held beside its lane of the bank, since the row
flags' OR across the bank reads it in the same cycle. Each response
allocator's return registers are held a third of the way from the middle
of the strip to their slice, near the allocator's select, and keep a cycle
of their own for the rest of the way. The query state,
the page owner and the done flags share a region at the middle of the spine,
since they gather status from every slice. Left to the placer, the copies
drifted towards the middle, with about 260 ps of wire on each side of a
copy (run ``mgu_top_place_03``). Small regions were tried for the copies
and failed, because the placer counts every fixed cell of the die against a
region's free area (GPL-0302).

The scan chains end along the strip and their pins are at the west end,
so each ``scan_out`` is gated by ``scan_en`` at the chain end. In
functional mode the pin is then constant, and it needs no output budget.

The spine stages follow from the same distances. The farthest lane
(slice 0, centre at 95 um) is about 965 um from the result bank, which one
lane stage splits into two hops of under 500 um. The fill pins, centred at
about 265 um, are about 1,230 um from slice 7, which the two fill-bus
stages split into hops of about 615 um. The ``list_`` pins are about 700 um
from the end slices, within one broadcast stage.

Layers, power and IR drop
-------------------------

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. The slice's grid is M1 rails with M5 and M6 straps, and its supply
pins are the M6 straps. The top's grid is an M8 and M9 mesh over the
whole strip, joined to each slice's M6 straps by via stacks through M7 and
to the top's M5 and M6 straps in the channels.

The static drop may be 3% of the supply. A slice's M6 pins sit at the
voltage that the top's mesh delivers there, so the two drops add, and the
limit is shared out as 1% inside the slice and 2% in the top. The top gets
the larger share because its mesh carries the current of all eight
slices along 1,590 um. SRAM power for IR is 2.5 mW for each
``fakeram_256x64`` and 1.2 mW for each ``fakeregfile_64x64``, applied to
every instance. The drop is judged at the typical corner (0.7 V).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop at 0.7 V
     - SRAM power
     - SRAM current
     - Grid resistance for the SRAMs alone
   * - Slice
     - 1%
     - 7 mV
     - 4 x 2.5 + 5 x 1.2 = 16 mW
     - 22.9 mA
     - at most 0.31 ohm
   * - Top
     - 2%
     - 14 mV
     - 8 x 16 = 128 mW
     - 183 mA
     - at most 77 mohm

The standard-cell power, which lowers both resistance limits, is not yet
known: it needs the power analysis of a routed netlist with the activity
of the ``workload`` run, and neither level is routed.

How the top's drop is judged. Sign-off's drop analysis (OpenROAD's) takes
a hardened block's whole current in at one node at the block's centre,
joined to its supply pins at the centre column only. The slice's pins are
M6 straps across its whole width, so at the top each slice's current
enters the grid through the M7 straps at its centre, a line load that the
slice does not draw: in run ``mgu_top_route_08`` that model gives 7.66% on
VDD and 7.31% on VSS. The project's own check (``make check-top-ir``)
keeps the network and cuts each slice's pins into one strip for each pair
of M7 straps that crosses it, each strip carrying the share of the slice's
power that the slice's own power analysis puts under it. On the same top
it gives 1.18% on VDD and 1.17% on VSS (run ``mgu_top_ir_01``), within
the top's 2%; with the slice's 0.50% the two add to less than 3%. The
limit stays sign-off's check, and stays open, until sign-off can spread a
block's current.

Timing budgets and modes
------------------------

Setup is judged at SS (0.63 V, 100 C) and hold at FF and at SS, both with
5% on-chip variation, early and late, on cells and nets. LVT is the main
flavour and gives the flops and clock buffers. SLVT cells may make up at
most 28% of the cells.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - ``clk_core``
     - 888.9 ps
     - 26.7 ps (3%)
     - 8 ps
   * - ``func``
     - ``clk_fabric``
     - 2.5 ns
     - 75 ps (3%)
     - 8 ps
   * - ``shift``
     - both clock ports
     - 10 ns
     - 300 ps (3%)
     - 8 ps

In ``func``, ``scan_en`` and ``test_mode`` are held low. In ``shift`` they are
held high. The two functional clocks are asynchronous. Their crossings
are the toggle handshakes with held data and the reset synchronizers, and
they carry a maximum-delay bound rather than a false path.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget outside the unit
     - At ``clk_core``
   * - ``list_`` in
     - 40% of the period (50% in the ECO revision)
     - 355.6 ps (444.5 ps)
   * - ``fill_`` in and out
     - 45%
     - 400.0 ps
   * - ``res_`` out
     - 40%
     - 355.6 ps
   * - ``ahb_`` in and out
     - 1.25 ns on ``clk_fabric``
     -

The ports are driven by ``BUFx4_ASAP7_75t_L`` and load 10 fF.

The slice's port budgets come from the top's wiring. The nearest spine
register can be up to about 500 um from a slice pin, which is about 275 ps
of buffered wire. With about 50 ps of clock-to-output at the far register,
about 325 ps of the period (37%) lies outside the slice on its spine ports.
The values used are in the slice's constraints, each with its reason.
``slice_id`` is tied, and the ``cfg_`` inputs change only between queries.

Sizing
------

The requirements estimate 26,000 cells for the slice and 16,000 for the
top. The slice's response queues set its size most, so ``QUEUE_DEPTH`` (8
planned, 4 to 16 allowed) is set after the first synthesis to bring the
placed slice nearest 26,000 cells. The counts below are of flops, from the
package constants ``QUEUE_DEPTH`` = 8, ``REQ_SLOTS`` = ``RSP_SLOTS`` = 2 and
``LANE_CREDITS`` = 8.

Slice flops
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Arithmetic
     - Flops
   * - Response queues
     - 8 destinations x 8 entries x {tag 6, data 64}
     - 4,480
   * - Virtual output queues
     - 8 banks x 8 entries x {addr 10, tag 6}
     - 1,024
   * - Tag store and tag valid bits
     - 64 x 10 + 64
     - 704
   * - Beat registers
     - 4 lists x (256 + count 4 + last 1)
     - 1,044
   * - Port registers
     - ``req_``, ``bank_``, ``rsp_``, ``ret_``, ``fill_``, ``lane_``, ``cfg_``,
       ``sts_``, ``lcr_`` and credit inputs
     - 447
   * - Merge tree and list read side
     - 3 nodes x about 230, 4 lists x about 80
     - about 1,000
   * - Pointers, credit and in-flight counters
     -
     - about 230
   * - Total
     -
     - about 8,900

The queues change by 8 x (70 + 16) = 688 flops for each step of
``QUEUE_DEPTH``. The slice holds about 6,200 flops at a depth of 4 and
about 14,400 at 16. The first synthesis gave 32,276 cells at a depth of 8
and 22,802 at 4, and the slice placed at 32,995 and 24,344 cells (runs
``mgu_slice_place_02`` and ``mgu_slice_place_03``, taps aside). A depth of 4
is nearest the 26,000 cells planned, so ``mgu_pkg`` sets ``QUEUE_DEPTH`` to 4.
The slice then has 6,192 flops and a die of 192.078 by 86.4 um.

Top flops
~~~~~~~~~

In the first form of the plan, a register beside every slice port, one
slot a source, skids, spine stages and credit counters came to about
14,400 flops. The registers beside the slice ports are gone, because the
spine stages serve as those registers and the ``lin_`` and ``fill_`` buses
are shared. The second slot a source and the lane buffers were added.

.. list-table::
   :header-rows: 1

   * - Unit
     - Arithmetic
     - Flops
   * - List distributor
     - skid 2 x 294, 32 lists x (credit 7, busy 2, ended 1), broadcast 267,
       clear 1
     - 1,176
   * - Request crossbar
     - spine 8 x (20 + 24), slots 8 x 8 x 2 x {addr 10, tag 6, valid 1},
       response-queue credits 64 x (4 + 2), grants 8 x (20 + 8), credit
       returns 128, pointers 24
     - 3,288
   * - Response crossbar
     - spine 8 x (74 + 78), slots 8 x 8 x 2 x {tag 6, data 64, valid 1},
       grants 8 x (71 + 8), credit returns 128, pointers 24
     - 11,088
   * - Page-fill distributor
     - skid 2 x 277, segment and beat count 32, bus 2 x 268
     - 1,122
   * - Page ownership
     - halves 2 x 21, broadcast 42, slice status 8 x 23 x 2 stages,
       compares 2 x 8, done terms 4 + 1
     - 473
   * - Result assembly
     - lane stages 8 x 97, lane buffers 8 x 8 x 96, pointers 80, credit
       returns 8, result registers and skid 2 x 778
     - 8,564
   * - Register file, handshakes, resets and query control
     -
     - about 250
   * - Total
     -
     - about 25,900

The logic beside these flops is mostly select logic. The response
allocators choose 71 bits out of 16 slots (8 x 71 x about 8 cells, about
4,500 cells), the request allocators 17 bits (about 1,100), and the lane
buffers are read through 8-to-1 selects (8 x 96 x about 4, about 3,100).
Counters, arbitration and control add about 2,000. The planned top is
therefore about 36,000 cells after synthesis, above the plan's range of
25,000 to 35,000. The response slots and lane buffers hold 60% of its
flops, and the first synthesis should be checked there first.
Placement adds repeaters on the spine wires and the clock tree. The
placed count, and with it the 15% ECO allowance, follows from the top's
first placement. The trial synthesis of ``mgu_top`` (run
``mgu_top_synth_02``) gave 80,374 cells, 75,912 of them logic cells, with
25,476 flops, of which the response crossbar holds 33,143 cells and the
result assembly 25,353. That is 2.4 times the planned 32,000, beyond the
1.5 times that synthesis may hold, and stays open until the slot and lane
storage is reduced.

RTL freeze
----------

The RTL of both levels is frozen at commit 2912959. At that commit the
benches of the top, which hold all eight slices, reach 99.8% of the RTL's
lines (878 of 880) and 99.5% of its branches (404 of 406) in
``signoff run --only coverage``, and coverage runs in CI with the bench and
the mutants from then on. The lines not reached are the page owner's
end-of-query clear of a half that is still filling (``mgu_page_owner``) and
the test-mode arm of the reset synchronizer's bypass (``mgu_reset_sync``).

Any later RTL change names its reason: a timing or sign-off report, a
review finding or a failing test. Each such change is listed here with that
reason and the commit that makes it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - c6fd118
     - ``mgu_list_dist``: the beat's cost in words and its one-hot
       destination are worked out at the pins and held beside the head
       beat. No cycle changes.
     - run ``mgu_top_place_05``: the head beat to the credit, busy and ended
       registers missed by 148.5 ps, 290 ps of it in the count and decode
   * - c6fd118
     - ``mgu_result``: each lane's row and keep bits load under per-lane
       copies of ``res_tvalid`` and the skid flag, held equal by an
       assertion. No cycle changes.
     - run ``mgu_top_place_05``: ``skid_valid`` to the 1,536 row bits missed
       by 211.1 ps, and the lane counts to the keep bits by 458.0 ps
   * - 1fcdfe2
     - Every module with assertions keeps a ``reset_seen`` flag that only
       its assertions read, and its assertions start at the first reset.
       No synthesized logic changes.
     - the slice's gate-level runs in its first whole sign-off run: from
       random register values, the top's assertions fired at time 0,
       before the synchronized resets reached their modules
   * - 582f0b1
     - ``mgu_result`` and ``mgu_top_fifo``: whether any lane holds a row is
       registered, one copy for the beat logic and one beside each lane,
       from the lane buffers' next occupancy (a new ``next_valid`` output of
       the FIFO), and each lane's push and pop read its own copy. An
       assertion holds every copy equal to the OR of the heads. No cycle
       changes.
     - run ``mgu_top_cts_07`` (trial ``fp2``): the lane buffers' occupancy,
       ORed across the 540 um bank into every lane's push and clock-gate
       enable, missed setup by 220.2 ps after the tree
   * - 26cae91
     - ``mgu_result``: each lane keeps a copy of the final-beat flag for
       its pop, push and keep bit, held equal to the flag by the same
       assertion. No cycle changes.
     - run ``mgu_top_cts_08`` (trial ``fp3``): the one flag reached the
       registered row flag through every lane's pop and back across the
       bank, and missed setup by 161.4 ps after the tree
   * - 904093f
     - ``mgu_top_reset``, ``mgu_req_xbar`` and ``mgu_rsp_xbar``: each
       allocator of the two crossbars, with the second spine stage of its
       index, is reset by a kept copy of its own, loaded from the trunk at
       the column copies' depth and left for the placer. An assertion holds
       every such copy equal to the column copy of its index. No cycle
       changes.
     - trial ``fp6``: the column copy in front of slice 7 reached allocator
       7, which lies 770 um away in the middle of the strip, through 8
       buffers and missed by 95.7 ps, and the response crossbar's slot
       flags and hit stages missed by 52.3 ps and 45.0 ps
   * - 90e390a
     - ``mgu_result`` and ``mgu_top_fifo``: each lane's occupancy after
       the cycle is worked out from registers (a row staged, a second entry
       held, or the head held by the skid or the final beat) instead of
       through the lane's pop. The FIFO's ``next_valid`` output gives way to
       ``second_valid``, and an assertion holds the new form equal to the
       old. No cycle changes.
     - trial ``fp6``: the row flag reached itself through the pop and
       across the bank and missed by 85.1 ps
   * - 09895d2
     - ``mgu_list_dist``: each list takes the head on its own ready bit,
       since the head's one-hot select makes that equal to the OR over the
       32 lists. An assertion holds the select one-hot. No cycle changes.
     - trial ``fp6``: the head's cost reached the credit counters through
       that OR and missed by 61.1 ps (150 endpoints), and the busy counts
       by 34.1 ps
   * - 53073a5
     - ``mgu_top_query``: the drain after a query's end waits at its last
       count, with the list distributor's ended flags still set, until the
       final result beat has been taken. A query now ends inside the unit
       only after the previous final beat has left.
     - bench runs ``final_hold`` and ``final_empty`` (record
       ``bench_cases_02``): with ``res_tready`` low the unit took all 32
       beats of the next query, against the interface's two, and a next
       query with no rows merged its final beat into the waiting one
       (QUERY_COUNT 2, one final beat)
   * - c38d707
     - ``mgu_result``: the lanes count as idle only once the result
       register bank and its skid register are empty, so a query ends, is
       counted and sends its final beat after its last rows are taken.
     - bench test ``query_count`` (run ``stalls``, record
       ``mgu_top_rtl_01``): QUERY_COUNT counted a query whose rows still
       waited behind ``res_tready``
   * - c38d707
     - ``mgu_ahb_regs``: CFG_CURRENT is low while a QUERY_OP write is
       pending.
     - bench test ``cfg_current`` (run ``ahb``): a STATUS read in the slot
       after the write read CFG_CURRENT 1 with the old operations
   * - c38d707
     - ``mgu_top_query`` and ``mgu_list_dist``: the operations follow the
       core's copy while the unit is idle and are fixed at the registered
       handshake of the query's first beat at the pins, or at the previous
       query's final beat for a beat held until then.
     - bench tests ``query_start`` (run ``ahb``) and ``query_start_reset``
       (run ``reset_fabric``): a query took a QUERY_OP write, or a fabric
       reset's 0x7, from up to 17 cycles after its first beat
   * - c38d707, 58d0e83
     - ``mgu_top``: the register file reads the core reset from one
       register on ``clk_fabric``, with no reset of its own, behind the
       reset synchronizer ``u_core_seen`` on ``rst_core_n`` alone, and each
       link reset is sampled once in its own domain before it resets the
       link.
     - sign-off's crossing check with its reset entries narrowed to the
       reset synchronizers (record ``mgu_top_rtl_01``): the core reset's
       asynchronously cleared synchronizer fed the register file's
       response, read data and QUERY_OP write in one cycle. Bench test
       ``core_reset_fabric`` (run ``reset_fabric``, record
       ``mgu_top_rtl_02``): after a fabric reset with the core held in
       reset, the first transfer read CORE_RESET 0 and a QUERY_OP write
       answered OKAY
   * - 58d0e83
     - ``mgu_top_query``: BUSY is also high while a query's first beat
       waits in the list distributor's head register and while its move to
       the slices is taken into the sequencer's state.
     - bench tests ``busy_held`` and ``busy_start`` (run ``stalls``,
       record ``mgu_top_rtl_02``): BUSY read 0 between a query's final beat
       and a next query whose first beat had been taken and held

ECO revision
------------

The chip floorplan revision that shifts the materialization block east
awaits approval, so the unit is delivered in two revisions. The ECO
revision keeps the RTL, the outline and the clock tree of the base, and it
is made by a script on each level's routed base database, not by a new
run of the flow. It differs from the base in two ways: the result pins
lie in the eastern third of the south edge, and the list inputs get a
tighter budget.

.. list-table::
   :header-rows: 1

   * - Pins
     - Base revision
     - ECO revision
   * - ``res_tdata``, ``res_tkeep``, ``res_tlast``, ``res_tvalid``,
       ``res_tready``
     - middle third of the south edge (538.9 to 1,077.7 um)
     - eastern third of the south edge (1,077.7 to 1,616.6 um)
   * - every other pin
     - as in *Top strip*
     - unchanged

The result pins keep their order and pitch. Each moves east by the same
distance, a third of the die's width rounded to whole M5 pitches
(538.896 um, 11,227 pitches of 48 nm), so every pin stays on its track.
Because the result register bank lies midway between the two pin rows,
the wire from a register to its pin is about a sixth of the strip in
both revisions. The ECO moves each port buffer to its new pin and
reflects each output's repeaters about the register that launches the
bit, which gives the new wire the length and buffering of the old one.

.. list-table::
   :header-rows: 1

   * - Port
     - Base revision
     - ECO revision
     - At ``clk_core`` in the ECO revision
   * - ``list_`` inputs
     - 40% of the period
     - 50% of the period
     - 444.5 ps
   * - ``list_tready``
     - 40% of the period
     - 50% of the period
     - 444.5 ps
   * - ``res_`` and every other port
     - as in *Timing budgets and modes*
     - unchanged
     -

``list_tready`` is an output to the same north neighbour as the list
data. It gets the same 50% as the data, because it crosses the same wire
back to the scan engines and ends in their handshake logic, so the longer
path outside the unit that tightens the data's budget is taken to tighten
the ready's as well. The late change states no budget for it, and the
looser choice of keeping 40% would rest on nothing that is known of the
neighbour. ``list_tready`` comes from a register behind the pins, with its
reset gate and a buffer before the pin, and it had 289.3 ps of setup slack
at 40% in sign-off's timing of trial ``fp7`` (run ``mgu_top_route_09``), so
the extra 88.9 ps cost no repair. In ``shift`` the list interface takes 50%
of the 10 ns period too, and every other budget of that mode is unchanged.

The same timing shows what the ECO must repair. The list inputs do not all
end in a register with only a buffer before it: ``list_tdest`` is decoded
into the head select of the list distributor in the same cycle, and that
path missed by 8.9 ps at 40%, so it is expected to miss by about 98 ps at
50% before repair. ``res_tready`` had 2.0 ps of slack into the skid
register with its pin at the centre of the bank, and the ECO pin, a third
of the strip east, lies about 537 um from that centre.

.. list-table::
   :header-rows: 1

   * - Path at SS, trial ``fp7``, base constraints
     - Setup slack
     - Hold slack
   * - ``list_tdest[4]`` to ``u_list_dist/head_select[14]``
     - -8.9 ps
     -
   * - ``list_tkeep[18]`` to ``u_list_dist/skid_beat[10]``
     -
     - -100.9 ps
   * - ``u_list_dist/list_tready`` to ``list_tready``
     - +289.3 ps
     - +164.9 ps
   * - ``res_tready`` to ``u_result/skid_valid``
     - +2.0 ps
     -
   * - ``u_result/res_tdata[233]`` to ``res_tdata[233]``
     - -10.1 ps
     -

The slice's port budgets are unchanged. Every path that the ECO
changes runs between a top port and a top register (the list inputs into
the skid register at the pins, ``list_tready`` from its register, the
result bank to its pins and ``res_tready`` into the bank), and none
crosses a slice pin. The slice's ECO compares the port delays of its two
revisions, finds them equal and keeps a copy of the base database.

What the ECO must not change, and what it may, is held by each level's
sign-off configuration of the ECO revision (``signoff/mgu_top_eco.toml``,
``signoff/mgu_slice_eco.toml``):

.. list-table::
   :header-rows: 1

   * - Level
     - Kept as in the routed base
     - Standard cells added, resized or moved
   * - ``mgu_top``
     - logic (the netlist up to sizes and buffers), clock tree, outline
     - at most 15% of the base's standard cells
   * - ``mgu_slice``
     - logic, clock tree, outline, pins
     - at most 3% of the base's standard cells

The final netlist of each level is proved equal to the frozen RTL by
sign-off's ``equiv`` and ``rtl`` checks. No clock cell is added, moved
or resized, and the ECO scripts hold every register too: repair may
only size and buffer the combinational cells on the paths that the ECO
changes, and a script stops if a register or a clock cell differs from
the base. The share counts each cell once against that level's own base
(115,373 standard cells in the routed top of trial ``fp7``, 28,425 in
the routed slice), without fill, taps or the slices.

To build the ECO revision, you run the base flow to its routed database
and then:

.. code-block:: text

   make eco-slice          # slice: compares budgets, keeps or repairs
   make eco-top            # top: pins, repair, global route, detailed route, GDS
   make signoff-eco        # sign-off of both ECO configurations

``make eco-top`` runs ``eco/top_eco.tcl`` on ``6_final.odb`` of the base
and writes the results folder ``base_eco`` beside ``base``, so the base
results are left as they were. ``ECO_TOP_BASE`` names another routed
base, such as a trial folder. The detailed route runs in a session of its
own (``make eco-top-route``) and needs about 42 GB at the top. The ECO's
constraints are the base constraints followed by ``eco/mgu_top_eco_func.sdc``
and ``eco/mgu_top_eco_shift.sdc``. ``make check-eco-pins`` then checks
that every result pin moved by the same whole number of M5 pitches into
the eastern third, and that the bank lies midway between the pin rows.
