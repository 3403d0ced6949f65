Interface of the merge-and-gather unit
======================================

The merge-and-gather unit (``mgu_top``) takes sorted lists of 32-bit row
positions, merges them by intersection or union in eight slices, gathers
one 64-bit payload row for each surviving position from its page banks,
and returns position and payload on a 768-bit result stream. This page
gives everything that you can see at the ports and registers of the top
and of the slice (``mgu_slice``). Internal structure is in the
specification.

All sizes below refer to the constants of the package ``mgu_pkg``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.125 GHz (888.9 ps). Every port except ``ahb_`` is
       timed to it.
   * - ``clk_fabric``
     - in
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk_core``.
       Times the ``ahb_`` ports.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``rst_fabric_n``
     - in
     - Fabric reset, active low, asynchronous assertion.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode. Hold both low in functional use.
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - Scan chains. Chain c (0 to 7) runs through chain c of every slice
       and then a share of the top's core registers, chain 8 holds top
       core registers only and chain 9 the top's fabric registers. Each
       ``scan_out`` is gated by ``scan_en`` and reads 0 while ``scan_en``
       is low.

Positions and segments
----------------------

A position ``p`` lies in segment ``p[31:12]`` (4096 rows). Slice ``s``
owns the rows with ``p[11:9] == s``. Row ``p`` is stored in the page bank
of slice ``p[2:0]``, at entry ``p[11:3]`` of half ``p[12]``, so even
segments use half 0 and odd segments half 1. At any time each half holds
at most one segment.

List input (``list_``, north edge)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``list_tdata``
     - 256
     - Up to eight positions, position i in bits ``32i+31:32i``
   * - ``list_tkeep``
     - 32
     - Byte enables, four per position, all four equal; kept positions
       form a prefix (positions 0 to n-1). The unit reads bit ``4i`` for
       position i
   * - ``list_tdest``
     - 5
     - Slice in ``[4:2]``, list in ``[1:0]``
   * - ``list_tlast``
     - 1
     - Last beat of this list for the current query
   * - ``list_tvalid``, ``list_tready``
     - 1, 1
     - AXI4-Stream handshake

A beat carries positions of one list of one slice. Every beat except a
list's last one holds exactly eight positions. The last beat (``list_tlast``
high) holds zero to eight. Positions within a list are strictly
ascending, and every position sent to slice ``s`` has ``p[11:9] == s``.
A query sends one list, possibly empty, to each of the 32 destinations,
and each list ends with exactly one beat that has ``list_tlast`` high. Beats of the next query for a list that has ended wait until the current
query has ended (see `Query sequence`_). The unit takes at most two such
beats into its input registers and holds them there, and ``list_tready``
then stays low until the current query's final result beat has been taken
on ``res_``. The next query's rows always follow that final beat.

Beat order
~~~~~~~~~~

The producer must send the beats in this order, or the unit can hang:

#. Every beat of a query is sent before the first beat of the next
   query.
#. Within a slice, the first beat of each of its four lists comes before
   any second beat of that slice.
#. After that, within a slice, beats are sent in ascending order of the
   last position of the same list's previous beat (ties in any order).
#. Between slices, let the progress of a slice be the lowest segment
   among the last positions of the previous beats of its unended lists (a
   first beat counts as segment 0, an ended list is left out). A beat may
   be sent only if the last position of its list's previous beat lies in
   a segment no more than one above the progress of every other slice
   that has not ended all its lists. The rule is applied to the previous
   beat, not to the positions in the new beat, so a sparse list whose
   next position lies several segments ahead can always be sent.

The unit passes a beat of a given list to its slice at most once every
four ``clk_core`` cycles, so the full rate of eight positions a cycle
needs beats spread over at least four lists. The input registers take up
to two more beats of a list at once, so a list sent alone shows three
beats in three cycles at the port and then one every four. Apart from
that and the list buffer (128 positions a list), ``list_tready`` is high.

Page fill (``fill_``, south edge)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``fill_tdata``
     - 256
     - Four payload rows, row j in bits ``64j+63:64j``
   * - ``fill_tuser``
     - 20
     - Segment number, constant over the segment's beats
   * - ``fill_tlast``
     - 1
     - Last beat of the segment (beat 1023)
   * - ``fill_tvalid``, ``fill_tready``
     - 1, 1
     - AXI4-Stream handshake

A segment is sent as 1,024 beats. Beat k holds rows ``4k`` to ``4k+3`` of
the segment. The unit takes the segment number from the first beat and
counts beats itself. A ``fill_tlast`` that does not fall on beat 1023, or
a missing one, sets the sticky ``FILL_ERROR`` status bit, and the
segment still ends after beat 1023.

The unit reads the segment number ``S`` from ``fill_tuser`` of the offered
first beat and holds ``fill_tready`` low until half ``S[0]`` is free, so the
first beat is taken only then. A half is free when every slice has passed
the segment that the half held, the half's valid bit has been cleared,
and every slice has acknowledged the cleared bit with nothing in flight
for that half. After the last beat is written the half becomes valid with
segment ``S``. Once it is free a segment takes 1,024 cycles at full rate.
For a segment that is waiting, ``fill_tready`` rises at most 17
``clk_core`` cycles after the handshake of a query's final result beat,
and on the 23rd ``clk_core`` edge after ``rst_core_n`` rises.

Fill the segments that the query's rows need, in ascending order. A
segment whose first beat is taken before the query's final result beat
belongs to the current query, and the final beat waits until it is
written in full. A fill beat taken after the final result beat belongs to
the next query, so offer no segment that the current query does not need:
both halves are cleared at the end of a query.

Result (``res_``, south edge)
------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``res_tdata``
     - 768
     - Eight 96-bit lanes. Lane s is bits ``96s+95:96s``, the position
       in its low 32 bits and the payload row in bits ``96s+95:96s+32``
   * - ``res_tkeep``
     - 96
     - Twelve bits for each lane, all set or all clear
   * - ``res_tlast``
     - 1
     - Final beat of a query
   * - ``res_tvalid``, ``res_tready``
     - 1, 1
     - AXI4-Stream handshake

Lane s carries the rows of slice s only, in ascending position order.
The order between lanes is free. A beat leaves whenever any lane holds a
row, with ``res_tkeep`` marking the lanes that hold one. Each query ends
with exactly one beat that has ``res_tlast`` high and ``res_tkeep`` all
clear, sent after every slice has finished and every lane is empty, so a
query with no result rows gives that one beat only. The lanes of the
final beat hold no data. ``res_tready`` may be held low for any time
without loss, and with it high the unit gives up to eight rows a cycle.

Register file (``ahb_``, west end)
-----------------------------------

AHB-Lite slave on ``clk_fabric`` with zero wait states. Only 32-bit
(``ahb_hsize == 2``) transfers are supported. Addresses are byte
addresses, with ``ahb_haddr[1:0]`` ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D47_5501
     - Unit identifier
   * - 0x004
     - ``QUERY_OP``
     - RW, core register
     - 0x7
     - ``[0]`` leaf A on lists 0 and 1, ``[1]`` leaf B on lists 2 and 3,
       ``[2]`` root; 0 intersects, 1 unions
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0
     - ``[0]`` CFG_CURRENT, ``[1]`` CORE_RESET, ``[2]`` BUSY,
       ``[3]`` FILL_ERROR
   * - 0x00C
     - ``QUERY_COUNT``
     - RO
     - 0x0
     - ``[15:0]`` queries ended since the core reset

Bits outside the listed fields read 0, and writes to them are ignored.
``QUERY_OP`` is sent to the core domain through a toggle handshake with
held data. The core uses its copy when the next query starts (see
`Query sequence`_). CFG_CURRENT is 0 from a write to ``QUERY_OP``, of any
value, until the core's copy holds the written value, and is 1 while that
copy equals ``QUERY_OP``, at most 12 ``clk_fabric`` cycles after the write.
CORE_RESET is high while the fabric domain sees the core in reset. It
rises at most 3 ``clk_fabric`` cycles after ``rst_core_n`` falls and falls
at most 3 cycles after it rises. A write to ``QUERY_OP`` inside either
bound answers either ERROR, with the register unchanged, or OKAY, with
the value kept and sent again after the reset. CFG_CURRENT is 1 again at
most 12 ``clk_fabric`` cycles after ``rst_core_n`` rises. BUSY is
high from the handshake of the first list beat of a query to the handshake
of its final result beat. FILL_ERROR is cleared by a core reset.
BUSY, FILL_ERROR and ``QUERY_COUNT`` reach the register file at most 12
``clk_fabric`` cycles after they change in the core.

Responses: reads and writes of the registers above answer OKAY. A write
to ``QUERY_OP`` while CORE_RESET is high answers ERROR and leaves the
register unchanged. A transfer with ``ahb_hsize`` other than 2 answers
ERROR and changes nothing, at every address, reads included. Writes to
read-only registers are ignored. An unmapped address reads 0 and ignores
writes, with OKAY. ERROR takes the usual two cycles (``ahb_hreadyout``
low, then high, with ``ahb_hresp`` high in both).

Query sequence
--------------

A query starts with the first list beat taken after the unit is idle (after
a core reset or after the previous query's final result beat). A query
whose first beat is taken before the previous query's final result beat
starts at that final beat's handshake, and takes the core's copy of
``QUERY_OP`` there. The core then fixes the merge operations from its
copy of ``QUERY_OP``. A typical query is:

#. Fill segments 0 and 1 (two halves), then further segments as halves
   become free.
#. Send the 32 lists in the beat order above.
#. Take result beats until the one with ``res_tlast``.

Both halves are cleared (invalid) when a query ends, so the next query
begins by filling again.

Merge operations
----------------

In each slice, leaf A merges lists 0 and 1, leaf B lists 2 and 3, and
the root merges the outputs of A and B. Intersection keeps the positions
present in both inputs; union keeps each position present in either,
once. The rows of slice s are the root's output, in ascending order, and
each becomes one row on lane s, with the payload stored at its position.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more slices request one bank in one cycle
     - The bank's allocator grants one a cycle, round-robin over the
       sources; the others wait in their slots. Rows of one slice always
       leave in position order, so the result does not depend on the
       arbitration.
   * - Two or more banks respond to one slice in one cycle
     - The destination's allocator grants one a cycle, round-robin; the
       reorder buffer restores position order.
   * - A read and a fill on one half
     - Never happens: fill is taken into a half only when it is free, and
       no slice requests a half that is not valid for its segment.
   * - A fill for a half whose segment is still needed
     - ``fill_tready`` stays low until the half is free.
   * - A position whose segment is not resident
     - The slice holds it (and all later ones) until the segment is
       filled.
   * - Equal positions in the two inputs of a node
     - Union gives the position once; intersection gives it once.
   * - An AHB write to ``QUERY_OP`` during a core reset
     - ERROR response, register unchanged.
   * - An AHB access during a fabric reset
     - Not taken: ``ahb_hreadyout`` reads high and ``ahb_hresp`` low,
       and nothing changes.
   * - A list beat or fill beat offered during a core reset
     - Not taken: ``list_tready`` and ``fill_tready`` read low.
   * - The next query's beat for a list that has ended
     - At most two are taken into the input registers and held; then
       ``list_tready`` is low until the final result beat is offered.

Resets
------

``rst_core_n`` alone resets the slices, crossbars, distributors and
result assembly. Lists, rows and fills in progress are lost, both halves
become invalid, and ``QUERY_COUNT`` and FILL_ERROR clear. ``list_tready``,
``fill_tready`` and ``res_tvalid`` go low as soon as the reset asserts,
even with the clock stopped, and stay low until the reset has ended and
the synchronizer has released the logic behind them. The register file
keeps its values, CORE_RESET reads high and CFG_CURRENT low. The core's
copy of the configuration returns to the reset value of ``QUERY_OP``
(0x7), and after the reset the register file sends ``QUERY_OP`` again;
CFG_CURRENT then rises. A query that starts before CFG_CURRENT has risen
uses whichever copy the core holds at its first beat.

``rst_fabric_n`` alone resets the register file (``QUERY_OP`` to its
reset value) and both ends of the configuration and status handshakes.
The core's copy of the configuration returns to the reset value, but a
running query keeps the operations that it started with. Core traffic
continues. During the reset ``ahb_hreadyout`` reads high and
``ahb_hresp`` low, and no transfer is taken. BUSY, FILL_ERROR and
``QUERY_COUNT`` show the core's values again at most 12 ``clk_fabric``
cycles after ``rst_fabric_n`` rises. The core runs without ``clk_fabric``,
on the copy of ``QUERY_OP`` that it holds.

Each domain leaves reset through its synchronizer. ``list_tready`` can
rise from the fifth ``clk_core`` edge after ``rst_core_n`` rises and
``fill_tready`` on the 23rd (section Page fill), and the register file takes transfers whose address
phase falls on the fourth ``clk_fabric`` edge after ``rst_fabric_n`` rises
or later. Hold the AHB master off the unit until then, since an earlier
transfer may not be taken, and reads OKAY. After the end of a query the next query's
beats pass to the slices 17 ``clk_core`` cycles later, while the restart
reaches every slice.

Both resets assert asynchronously. Each reset's minimum length is one
period of its own clock (888.9 ps for ``rst_core_n``, 2.5 ns for
``rst_fabric_n``). Every synchronizer takes the assertion at once,
whatever its phase, and holds its output low for two more cycles of its
own clock after the reset input rises, so every register with a
synchronous reset sees at least two active edges in reset.

Slice ports (``mgu_slice``)
---------------------------

The slice is a hardened partition with a synchronous ``rst_core_n`` and
every port registered inside it. Its ports are listed here for the top's
integration.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``slice_id[2:0]``
     - in
     - Index of this copy (tied at the top)
   * - ``lin_valid``, ``lin_slice[2:0]``, ``lin_list[1:0]``,
       ``lin_count[3:0]``, ``lin_last``, ``lin_data[255:0]``
     - in
     - Broadcast list beat; taken when ``lin_slice`` equals ``slice_id``.
       ``lin_count`` is the number of positions (0 to 8)
   * - ``lcr_word[3:0]``
     - out
     - One pulse for each list-buffer word freed, by list
   * - ``req_valid``, ``req_bank[2:0]``, ``req_addr[9:0]``, ``req_tag[5:0]``
     - out
     - Gather request for bank ``req_bank``, entry ``req_addr`` =
       ``p[12:3]``
   * - ``req_credit[7:0]``
     - in
     - One pulse for each slot freed at bank b's allocator
   * - ``bank_valid``, ``bank_src[2:0]``, ``bank_addr[9:0]``, ``bank_tag[5:0]``
     - in
     - Granted request for this slice's bank
   * - ``rsp_valid``, ``rsp_dest[2:0]``, ``rsp_tag[5:0]``, ``rsp_data[63:0]``
     - out
     - Response from this slice's bank; each one leaving frees one entry
       of response queue ``rsp_dest``
   * - ``rsp_credit[7:0]``
     - in
     - One pulse for each slot freed at destination d's allocator
   * - ``ret_valid``, ``ret_tag[5:0]``, ``ret_data[63:0]``
     - in
     - Returning response, always taken
   * - ``fill_valid``, ``fill_addr[9:0]``, ``fill_data[63:0]``
     - in
     - Page-fill word for entry ``fill_addr`` (half in bit 9)
   * - ``lane_valid``, ``lane_pos[31:0]``, ``lane_data[63:0]``
     - out
     - Result row; each spends one lane credit
   * - ``lane_credit``
     - in
     - One pulse for each lane entry freed in the result assembly
   * - ``cfg_op[2:0]``
     - in
     - Merge operations, as ``QUERY_OP``, stable during a query
   * - ``cfg_half_valid[1:0]``, ``cfg_half_seg[39:0]``
     - in
     - Valid bit and segment number of each half (half h in bits
       ``20h+19:20h``)
   * - ``cfg_restart``
     - in
     - One-cycle pulse at the end of a query; clears the list and done
       state
   * - ``sts_low_seg[19:0]``
     - out
     - Lowest segment that the slice can still request: that of the
       oldest position not yet past the residency check, else that of the
       root's progress bound; never falls within a query; 0 after a reset
       or restart and 0xFFFFF once every list has ended and drained
   * - ``sts_done``
     - out
     - All four lists ended, and every row of the query has left on
       ``lane_``
   * - ``sts_half_idle[1:0]``
     - out
     - The slice's copy of half h's valid bit is clear, and no request
       or row for half h is in flight (a row counts until it has left on
       ``lane_``)
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains

A slice has passed segment ``S`` when ``sts_done`` is high or
``sts_low_seg`` is above ``S``. ``sts_low_seg``, ``sts_done`` and
``sts_half_idle`` are registered in the same cycle and reach the top's page
owner through equal register stages, and after every change of a half's valid bit the
page owner neither releases that half nor takes its ``sts_half_idle`` for
17 cycles, which cover the status round trip of 7 cycles with margin. The slice
uses ``cfg_`` inputs one cycle after they change at its ports, and
``sts_done`` rises one cycle after the slice's last ``lane_valid``. After
``cfg_restart`` no ``lin_`` beat reaches the slice for 16 cycles.

Credits start full after reset: ``LIST_WORDS`` words for each list at the
distributor, ``REQ_SLOTS`` for each bank and ``RSP_SLOTS`` for each
destination in every slice, ``QUEUE_DEPTH`` response-queue entries for
each pair at every bank allocator, and ``LANE_CREDITS`` in every slice.
A bank allocator grants a request only while it holds a response-queue
credit for that source at that bank, so a response queue never
overflows.
