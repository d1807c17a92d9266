=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and saw only the requirements and the plan.
They worked concrete cases through it and recomputed its budgets, and reported
only faults that they could show with a failing case. The plan was then fixed.
A second review of the fixed plan covered the ordering of requests around the
DRAM port, configuration writes and the walker. Every fix is covered by a
testbench run, a protocol model, or a flow run that would fail without it.
Testbench runs are named by their plusarg (``+test=NAME``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A TABLE_BASE write clears the valid bits but leaves group G's tag and
       old entries in the SRAMs. A fill sets the way's valid bit at the end of
       cycle F. A request addressed in F−1 reads the old tag and entries in F,
       sees the new valid bit in C3 and passes under the old owner.
     - High
     - The set's valid bits are sampled at the edge that addresses the SRAMs
       and travel with the request.
     - Pipeline model. ``+test=config``, with a flush, a fill, and a request
       to the flushed group in every cycle around the fill.
   * - 2
     - A read stream into an uncached group parks about L reads on one walk.
       Replaying newest first releases the first read about 1.5 L after the
       miss, so about 310 slots are needed at L = 200.
     - High
     - Park lists in arrival order, with the next pointers in a flop array
       indexed by slot.
     - ``+test=workload``, streaming into an uncached group and counting the
       intake's lost cycles.
   * - 3
     - A write to an uncached group heads an 8-entry in-order hold queue.
       Seven later writes fill it, and the reads behind the eighth wait about
       190 cycles.
     - High
     - Up to 32 writes are held, each in its own staging row. Writes to one
       group keep their order by parking on the group's live walk, and
       checked writes leave in verdict order.
     - ``+test=writes``, with one write miss among hitting writes and reads,
       and sector order checked by the scoreboard.
   * - 4
     - With a read accepted every cycle, a walk read either never wins the
       DRAM request port or leaves a backlog that grows with each walk and
       each cycle of dram_req_ready low, until the skid stage overflows and a
       read is lost.
     - Medium
     - A queue in the DRAM port with table reads first, and the intake stops
       when the free entries fall to the requests in C0 and C1 plus one.
     - ``+test=dram_stall``, holding dram_req_ready low at random during a
       full-rate stream with walks.
   * - 5
     - Two walks return one cycle apart while the first replays 100 parks.
       The second return can't be stalled, so it either overwrites the first
       line and later checks use the wrong owners, or it is lost and its parks
       never resolve.
     - High
     - Every line is installed at once. Two line buffers serve replay, and a
       walk that finds both busy reads its line back from the entry SRAMs, or
       reissues its table read if the line was evicted.
     - Pipeline model with two walks finishing together. ``+test=misses``,
       with three walks returning in consecutive cycles.
   * - 6
     - A walk for G is in flight when TABLE_BASE changes and the write is
       acknowledged. A later miss to G merges into the old walk and passes
       under the revoked owner.
     - High
     - CTRL, TABLE_BASE and INVALIDATE writes mark the affected walks stale in
       the same cycle. A stale walk takes no merge, installs nothing and
       keeps its tag until its return, and a new walk for the group waits for
       it.
     - Message model. ``+test=config``, writing TABLE_BASE and invalidating
       groups while walks are in flight.
   * - 7
     - The L2 leaves reset with the block and sends its credits at once, while
       the core's reset synchronizer still holds the counter at zero for two
       or three cycles. Those credits are lost for good.
     - High
     - The L2 sends its first credit only after it has seen l2_req_ready
       high.
     - ``+test=resets``, sending a credit in the first cycle after
       l2_req_ready rises.
   * - 8
     - The core is reset alone with its L2 and DRAM controller. The
       pass-through stages reset to zero and the neighbours' flits in flight
       are lost, with no way to resend them.
     - High
     - The two pass-through stages have no reset and no clock gate.
     - ``+test=resets``, with pass-through traffic running through every
       reset.
   * - 9
     - A read stream into an uncached group takes one slot a cycle. The first
       parked read is released about 11 cycles after the fill, so 256 slots
       cover about 240 cycles from allocation and 192 slots about 175.
     - High
     - N stays at 256. The specification derives the window as 242 cycles
       from allocation, set by the L2's 256 tags one cycle before the slots,
       and lists the 14-cycle shortfall with its causes.
     - ``+test=workload``, with walks of 230 to 260 cycles, reporting the
       longest with no lost cycle.
   * - 10
     - About 5,600 SRAM and scan endpoints end A0 within one buffer delay of
       their hold limit. B0's 10 ps hold uncertainty and 100 ps transition
       would add over 2,000 buffers plus repeaters, against a cap near 1,900.
     - High
     - The A0 flow repairs hold to a 10 ps margin and data nets to 100 ps
       from the start.
     - The B0 ECO run's count of added and moved instances against the 3%
       cap.
   * - 11
     - About 70% of the core flops are gated and every port register is
       free. An unbalanced gated branch puts the mean clock arrival about
       59 ps after the port registers, outside the 5% window.
     - Medium
     - The tree builder balances gated and free sinks below the trunk, and
       each port register's arrival is checked against the mean after the
       tree is built, at both corners.
     - Clock tree stage report and the sign-off clocks check.
   * - 12
     - 1,986 SRAM inputs need 50 ps of hold at FF, about five buffers each,
       which with scan puts hold buffers at 10 to 11% of cell area.
     - Medium
     - SRAM clock pins are tapped about 40 ps ahead of the registers that
       drive their inputs, and hold repair may use the HB delay cells.
     - Hold-buffer area script on the routed A0.

The reviewers also recomputed these budgets and found them sound: the
205 × 171 um core with the macro stacks in the north and south halves, pins per
edge against the layer pitches, routing demand through the centre against the
M5 to M7 tracks, the registered port budgets, the SRAM read cycle at about
320 ps with the derate, the walk search and tracker lookup at about 560 ps, the
175 um bus crossing at about 370 ps, scan shift at 10 ns, and IR drop on a mesh
fed from M9.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A read R to sector S waits in the DRAM port behind a walk read. A
       later write W to S passes its check and enters a separate write queue
       that has priority over reads. W reaches DRAM first and R returns W's
       data.
     - High
     - L2 reads and released writes leave through one in-order queue. Table
       reads have their own queue ahead of it.
     - ``+test=dram_stall``, with a read and a later write to one sector
       while dram_req_ready is low.
   * - 2
     - Software revokes an owner by writing the table sector, and the write is
       held in the block waiting for its check. Software then writes
       INVALIDATE, which is acknowledged at once. A later miss walks, reads the
       old sector from DRAM and caches the revoked entry.
     - High
     - A CTRL, TABLE_BASE or INVALIDATE write first stops the intake and waits
       until every earlier write has been accepted at the DRAM request port
       or dropped. Only then does it take effect and get acknowledged.
     - Message model. ``+test=review``, with a table write held for its own
       group's miss when INVALIDATE is written.
   * - 3
     - Write W1 to sector S is parked on a walk when a CTRL write sets ENABLE
       to 0 and marks the walk stale. Write W2 to S, accepted after the
       acknowledge, passes at once and is sent, and W1 is sent later when its
       walk replays. S ends with W1's data.
     - High
     - The drain of case 2. No write can be parked on a walk when the walk
       becomes stale.
     - Message model. ``+test=review``, with two writes to one sector around
       an invalidation.
   * - 4
     - With 12 walks outstanding, 4 free walk entries don't outnumber the
       lookups in flight, so the intake accepts only four requests in five
       cycles even though every new request hits.
     - Medium
     - A miss that finds no free walk entry enters a small miss queue, sized
       for the lookups in flight, and the intake stops only while that queue
       is occupied.
     - ``+test=review``, measuring lost intake cycles under a hit stream with
       12 to 16 walks outstanding.
   * - 5
     - With record r in park macro r[7], a stream parks 128 records in a row
       in one macro. Parks and replay reads then meet on that macro's single
       port, and replay falls to one record every two cycles, which stretches
       the walk window.
     - Medium
     - The park macro is selected by slot[0], the tracker hands out even and
       odd slots alternately, and a short park write buffer absorbs the
       remaining collisions.
     - Pipeline model. ``+test=review``, releasing one walk's parked reads
       while a second stream parks, and ``+test=workload``.

Protocol models
===============

The protocol models found these faults in candidate versions of the design.
Each counterexample is kept as a case that the model or the testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the valid bits read live in C3, as in the first plan, a check
       uses a line that was not valid when its SRAM read was addressed.
     - High
     - Valid bits sampled with the SRAM address (first review, finding 1).
     - Pipeline model. ``+test=config``.
   * - 2
     - A walk that ends one cycle after its install lets a lookup that read
       the set before the install miss in C5, allocate a second walk for the
       group and install the group into the set a second time.
     - High
     - The walk stays live for six cycles after its return reaches the
       walker, and while checks for its group wait in the miss queue.
     - Pipeline model. ``+test=workload``, whose streams put a lookup in
       every cycle around each install.
