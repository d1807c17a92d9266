==========================
Parakeet-POC specification
==========================

Parakeet-POC is the page ownership cache of one GPU memory partition. It sits
between the L2 slice and the DRAM controller and checks every request against
the ownership table in DRAM. Each request carries the requester's 12-bit owner
ID, and the check compares it with the 16-bit entry of the 64 KB granule that
the address falls in.

Reads are not held for the check. A read is sent to DRAM as soon as it is
accepted, and the check runs while DRAM works. Read data whose check has
already passed goes straight back to the L2 through the bypass register. Data
that arrives before its verdict waits in the staging buffer, and a read that
fails returns zeros with a fault flag. Writes are held until their check passes
and are dropped if it fails. Entries are cached 16 to a line, one line for each
1 MB group, in a 4-way, 64-set cache that the walker fills from the table.

The block is built flat as one level, ``parakeet``, in ASAP7 at 1.0 GHz. It is
planned at about 48,000 cells and 18 SRAM macros. At this size a hierarchy
would add budgets and abstracts without saving routing time.

The ports, registers and every outcome that you can observe at them are
specified in *Parakeet-POC interface*. This document describes how the design
produces them, and its sizes, floorplan, clocking and timing.

Address and table formats
=========================

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Use
   * - Sector address
     - addr[47:5]
     - One 32-byte sector. addr[4:0] are ignored.
   * - Group
     - addr[47:20]
     - One 1 MB group, one cache line and one table sector.
   * - Set index
     - addr[25:20]
     - Selects one of 64 sets.
   * - Granule in group
     - addr[19:16]
     - Selects one of the 16 entries of the line.

The ownership table holds one 32-byte sector for each group at
TABLE_BASE + group × 32, and one DRAM read fills one line. Entry k of a line
sits in bits [16k+15:16k].

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Entry field
     - Bits
     - Meaning
   * - Valid
     - [15]
     - The granule has an owner.
   * - Reserved
     - [14:12]
     - Ignored by the check.
   * - Owner
     - [11:0]
     - Owner ID allowed to access the granule.

A check passes when the entry is valid and its owner equals the request's owner
ID. The 28-bit tag word of a way holds the group number. Valid bits and the
pseudo-LRU state are held in flops, and a flush of the whole cache takes one
cycle.

A parked check keeps only what the returned line can't supply. The group comes
from the walk, and the slot number is the record's address in the park SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Park record field
     - Bits
     - Content
   * - Sector in group
     - [14:0]
     - addr[19:5] of the request.
   * - Owner
     - [26:15]
     - Owner ID of the request.
   * - Write
     - [27]
     - 1 for a write.
   * - Unused
     - [63:28]
     - Written as zero.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Module
     - Function
   * - Request intake
     - ``intake``
     - Accepts L2 requests and gives each one a tracked slot. Sends reads to
       the DRAM port one cycle after acceptance. Holds up to 32 writes, each
       in its own slot's staging row, and makes a read to the sector of a held
       write wait until that write has left.
   * - Lookup pipeline
     - ``lookup``
     - Four tag and four entry SRAMs, one way each. Registers the verdict of a
       hit, or a miss, in C4.
   * - Walker
     - ``walker``
     - Sixteen walk entries, searched and allocated in one cycle, and the miss
       queue. Reads the table sector through the DRAM port, installs the line
       when it returns and replays the checks parked on the walk, oldest
       first, from one of two line buffers. Holds the park records.
   * - Tracker
     - ``tracker``
     - State of each slot (L2 tag, verdict, data arrived, staged). Keeps the
       free slots and picks the slots that are ready for release.
   * - Staging buffer
     - ``staging``
     - Eight two-port macros holding 256 rows of 32 bytes, for read data that
       waits for its verdict and for held write data.
   * - Release unit
     - ``release``
     - One L2 return a cycle from the bypass register, the staging buffer or
       zeros, under L2 credits. Holds the 16-record fault queue and drives
       fault_irq.
   * - DRAM port
     - ``dram_port``
     - Table reads in their own queue, L2 reads and released writes in one
       in-order queue, and a skid stage at the request port. Decodes returns by
       tag.
   * - Registers
     - ``regs``, ``reg_bridge``
     - Register file and configuration drain in the core domain, and the
       request/acknowledge bridge in the register-port domain.
   * - Pass-through
     - ``xbar_pipe``
     - Two register stages on the 288-bit crossbar bus, with no reset and no
       clock gate.

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``sram_tag``, ``sram_entry``, ``sram_park``, ``sram_stage``, ``clock_gate``
and ``sync_2ff``.

Every request, read or write, holds one slot from acceptance until it
completes. The slot number therefore indexes the request's park record, next
pointer and staging row, and it is the DRAM tag of the request. A read
completes when its data or zeros have been sent to the L2 and its DRAM data
has arrived. A write completes when its data has been read out of staging and
sent to DRAM, or when it is dropped.

Pipeline
========

Lookup
------

Cycles are counted from the cycle in which l2_req_valid and l2_req_ready are
both high (C0).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Request path
   * - C0
     - The handshake completes and the port register captures the request.
   * - C1
     - A precomputed free slot is taken. A read enters the DRAM port queue.
       The set index drives the tag and entry SRAM addresses, and the set's
       four valid bits are sampled at the same edge and travel with the
       request.
   * - C2
     - SRAM read. The four tags are compared with the request's group as
       they leave the macros, and the four hit bits (qualified by the valid
       bits sampled in C1) and all 4 × 256 entry bits are captured in flops
       beside the macro pins at the end of the cycle.
   * - C3
     - A 16:1 granule select within each way.
   * - C4
     - Way select and owner compare. The verdict, or a miss, is registered.
   * - C5
     - The verdict reaches the tracker, and a failing one queues a fault
       record. A miss searches the walk table and merges or allocates in this
       cycle, so that a miss to the same group in the next cycle merges. Its
       park record is written.

A hit's verdict is therefore at the tracker five cycles after acceptance, which
is what the bypass relies on. With ENABLE at 0 the lookups still run, but every
request passes and no walk is allocated.

The intake holds the port register and one skid entry, and C1 issues the older
of the two. The head waits when no free slot is ready, when the DRAM request
queue or the staging write buffer has no room, when 32 writes are held, or when
it is a read to the sector of a held write. l2_req_ready is registered and
falls in the cycle after the head first waits, so the skid entry takes the
request accepted in that cycle. The engine's stop signal reaches the intake the
same way: when the engine stops the intake in cycle t, no request is accepted
in cycle t+1 and none issues in cycle t+2.

DRAM return and release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Return path
   * - D0
     - dram_rsp_valid is high. The DRAM return register captures tag and data.
   * - D1
     - The tag is decoded and a table return goes to the walker. A read
       return looks up its slot in the tracker, which decides between the
       bypass and the staging buffer. A read that bypasses frees its slot at
       the end of this cycle.
   * - D2
     - A staged return is written to the slot's staging row. A bypassed
       return is loaded from the bypass register into the L2 return register.
   * - D3
     - The bypassed return is on the L2 return port.

A read bypasses only when its verdict has passed, no staged release loads the
return register in the same cycle, and a credit remains for any staged release
that is waiting. Otherwise its data is staged.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Staged release
   * - H
     - The slot became ready in the cycle before, when its verdict met its
       staged data, or when its verdict failed. Each of 16 release heads, one
       for each value of slot[3:0], takes a ready slot of its own, round robin
       from the slot after the one that it took last.
   * - P0
     - A release head is granted, round robin, if a credit is held. Checked
       writes share this grant with releases, alternating when both wait.
   * - P1
     - The four staging macros of the slot's bank are read, and the slot is
       freed at the end of the cycle if its DRAM data has arrived.
   * - P2
     - The data, or zeros for a failed read, is loaded into the L2 return
       register. The return is on the port in the next cycle.

A freed slot goes back to the tracker's free pool. One cycle later it is taken
by a free head, one of 16, again one for each value of slot[3:0], and in the
cycle after that it is pushed into the four-entry free-slot queue that feeds
C1. A slot freed at the end of cycle X can therefore be given to a request
accepted in cycle X+2, whose C1 is in cycle X+3. The free heads are pushed even
and odd alternately, so consecutive requests get slots of alternate parity
while both kinds are free.

The verdict and the slot's data can arrive in the same cycle. The tracker
forwards the verdict to the data's D1 stage to avoid losing the data or
releasing it twice. A failed read can return its zeros as soon as its verdict
is known, but its slot is freed only when its DRAM data has also arrived, so
that a DRAM tag always names a live slot.

Walks
-----

A miss that finds no live walk for its group allocates a walk entry in C5 and
parks. The walk's table read leaves the walker in a request register, waits in
the two-entry table-read queue of the DRAM port, and goes ahead of every L2
request at the DRAM request port. When the table sector returns, the walker
copies the line into a free line buffer in D1 and tells the intake to give up
the install cycle, because the install takes the SRAMs' single port two cycles
later. Replay starts in the cycle after D1 and reads one park record a cycle,
oldest first, checking each against the line buffer. A replayed verdict reaches
the tracker through the second verdict port, so that a lookup verdict and a
replayed verdict can both arrive in one cycle. The walk stays live for six
cycles after D1, and for as long as checks for its group wait in the miss
queue, so that lookups that read the set before the install still find it in
C5 and park.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Walk of the first miss (L is the table read's latency at the DRAM ports)
   * - 0
     - First read accepted (C0).
   * - 1
     - Slot taken, read queued for DRAM (C1).
   * - 5
     - Miss, walk allocated, record parked (C5).
   * - 6
     - Walk picked for issue.
   * - 7
     - TABLE_BASE added in the walker's request register.
   * - 8
     - Table read enters the table-read queue.
   * - 9
     - Table read loaded into the DRAM request register.
   * - 10
     - Table read accepted at the DRAM request port.
   * - 10+L
     - Table sector on the DRAM return port (D0).
   * - 11+L
     - Decoded to the walker, line copied to a line buffer, intake told to
       give up a cycle (D1). No request is accepted in cycle 12+L.
   * - 12+L
     - Park record of the list head read.
   * - 13+L
     - Replayed check against the line buffer. Line installed in the SRAMs,
       with no request in C1.
   * - 14+L
     - Replayed verdict at the tracker. The read's data is already staged, so
       the slot becomes ready.
   * - 15+L
     - Release head takes the slot (H).
   * - 16+L
     - Release granted (P0).
   * - 17+L
     - Staging macros read and the slot freed (P1).
   * - 18+L
     - L2 return register loaded (P2). Freed slot taken by a free head.
   * - 19+L
     - Return on the L2 port. Freed slot pushed into the free-slot queue and
       given to the request accepted in this cycle.

Hazards and their mechanisms
----------------------------

The outcomes at the ports are given in *Parakeet-POC interface*, section
Ordering and collisions. They are produced by the following mechanisms.

- A request samples the set's valid bits at the edge that addresses the SRAMs,
  so a fill or flush in flight can't turn an old tag into a hit. A request
  that read the tags before a fill and misses after it parks on the walk,
  which stays live until its list has replayed.
- No walk is allocated for a group that has a live walk that is not stale, and
  no set ever holds one group twice.
- Parked checks form one list per walk in arrival order. The record goes to
  the park SRAM and its next pointer to a flop array indexed by slot. A park is
  then one SRAM write, and replay runs oldest first. A park that arrives while
  the walk replays joins the tail.
- The park macro is selected by slot[0] and the tracker hands out even and odd
  slots alternately. Consecutive parks, and consecutive replays, then use
  alternate macros. A park write that meets a replay read in its macro waits
  in the park write buffer. Replay reads the buffer when the record it needs is
  still there.
- A miss that finds no free walk entry enters the miss queue, and the intake
  stops only while the queue is occupied. Misses behind it, to any group, also
  queue and reach the walk table in lookup order.
- A write whose group has a live walk parks on it even when it hits. Writes to
  one group therefore get their verdicts in acceptance order, and checked
  writes leave in verdict order.
- L2 reads and released writes share one in-order DRAM queue, so a released
  write can't overtake an older read to the same sector. Table reads have
  their own queue and go first.
- A read to a sector with a held write waits at the head of the intake until
  that write has been accepted at the DRAM request port or dropped.
- A CTRL, TABLE_BASE or INVALIDATE write first stops the intake and waits until
  every earlier write has been accepted at the DRAM request port or dropped.
  It then flushes or invalidates in one cycle and marks the affected walks
  stale in the same cycle, before the acknowledge. Because the drain has
  emptied every earlier write, no write can be parked on a walk when it turns
  stale.
- An invalidation clears the valid bits of all four ways of the group's set,
  because only the tag SRAMs know which way holds the group, and marks stale
  the walks of that one group. A walk allocated in the cycle of a flush, or of
  an invalidation of its own group, is stale from the start.
- A stale walk takes no merge or park, installs nothing, and keeps its DRAM tag
  until its return has arrived and its list has replayed. A new walk for the
  same group issues its table read only after the stale one has ended.
- An eviction while lookups are in flight is safe, because a lookup reads the
  whole line in one cycle and sees either the old line or none.
- Every returned line is installed at once and copied to a free line buffer.
  A walk whose line finds both buffers busy waits, and when one frees, its line
  is read back from the entry SRAMs in one cycle that the intake gives up. If
  the line has been evicted meanwhile, the walk reissues its table read. A
  stale walk has installed nothing, so when its return finds both buffers busy
  it waits for one to free, keeps it, and reads the table once more, with the
  TABLE_BASE of that cycle. Its second return loads the kept buffer, so a
  stale walk never reads the table a third time.
- A flush or invalidation in the cycle of an install wins, because the install
  then belongs to a walk that has just turned stale.
- ENABLE is applied where a verdict is made, in C5 and in replay. Every verdict
  made after ENABLE is cleared therefore passes, including the replayed
  verdicts of requests accepted before. Each table read also keeps the ENABLE
  of its issue cycle, and a replay against its line passes when that ENABLE
  was 0. A verdict then never joins the table of one configuration with the
  ENABLE of a later one. Whether a C5 check goes to the walker
  is decided from ENABLE one cycle earlier, in C4, so a read in C5 in the
  first cycle after an ENABLE change follows the old value for that choice.
  Such a read was accepted before the acknowledge, where either outcome is
  allowed.
- The staging write port serves DRAM returns first. Write data waits in a
  two-entry buffer in front of it and is written in a cycle in which the DRAM
  return writes the other bank or nothing.
- The intake issues a read only while the DRAM request queue has two free
  entries, counting the checked writes that the tracker has already granted.
  A walk read therefore never waits behind a full queue for long, and no
  request is lost while dram_req_ready is low.

Sizing
======

Tracked requests
----------------

TRACKED_READS (N) in ``parakeet_pkg`` sets the slots, the tracker, the park
records and next pointers, and the staging rows. With 256 rows in the staging
buffer and the park SRAMs, the 18 macros hold any N from 192 to 256, and an N
above 256 would take 12 staging and 3 park macros. N is 256.

N also sets the longest walk that costs no read bandwidth. When the L2 offers a
read every cycle into an uncached group, every read misses and parks on one
walk, and the stream takes one slot a cycle until the slot of the first
replayed read comes back. From the walk table in section Pipeline, the reads
accepted in cycles 0 to 18+L need distinct slots, except in cycle 12+L, which
the install takes from the intake. That is 18 + L slots, so a stream keeps full
rate while 18 + L ≤ N. Once the first replayed read leaves, replay and release
free one slot a cycle and the occupancy stays level.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Walk window with N = 256
     - Cycles
     - Slots
   * - Reads accepted before the allocation (cycles 0 to 4)
     - 5
     - 5
   * - Allocation to table return (cycles 5 to 9+L)
     - L + 5
     - L + 5
   * - Table return to reuse of the first freed slot (cycles 10+L to 18+L)
     - 9
     - 9
   * - Install cycle given up by the intake
     - 
     - −1
   * - Total
     - L + 19
     - L + 18 ≤ 256

The slots therefore hide a table read latency of 238 cycles at the DRAM ports,
or 243 cycles from the allocation in C5 to the table return. This is 13 cycles
short of the 256 cycles in the requirements. The shortfall has two causes:

- the five reads accepted before the first miss is known, which take slots
  before the walk exists;
- the nine cycles from the table return until the first replayed read's slot
  can be reused (decode, park read, replayed check, verdict, release head,
  grant, staging read, and the free head and free-slot queue that return the
  slot to C1), less the install cycle.

The L2 tag sets a second limit of the same size. l2_req_tag has 8 bits, so the
L2 can have at most 256 reads outstanding, and a tag is held two cycles longer
than a slot: the first replayed read reaches the L2 port in cycle 19+L, and an
L2 that reuses its tag at once offers it in cycle 20+L. The reads accepted in
cycles 0 to 19+L, less the install cycle, then need distinct tags, which
allows L ≤ 237 cycles (242 from allocation). The tag limit binds first, so
the window of the block is 237 cycles at the DRAM ports, or 242 cycles from the
allocation, 14 cycles short of 256. A wider window would need a wider L2 tag,
which the interface fixes at 8 bits, as well as more slots.

Independently of its length, every walk also costs the one intake cycle of its
install, and a walk whose line finds both line buffers busy costs one more for
the read-back. The window assumes that each read's DRAM data returns before its
replayed verdict, that the L2 returns its credits at once, and that the DRAM
request port is ready. The workload run streams 320 reads into an uncached
group with walks of 230 to 260 cycles and reports the longest that loses no
cycle beyond the install (FIGURE longest_hidden_walk). It reports 236 cycles,
counted by the testbench from the table read's acceptance to the cycle in which
it drives the return, and every walk beyond that loses its cycles for want of
an L2 tag, not of a slot. The one cycle between this figure and the derived
237 comes from the testbench's own latency count and tag reuse, which have not
been traced cycle by cycle.

A read that hits holds its slot from C1 until the end of D1, and the slot can
be given to the request accepted two cycles later. With a DRAM data latency Ld
at the ports, the read is on the DRAM request port in cycle 3, and the reads
accepted in cycles 0 to 5 + Ld need distinct slots. Hits therefore keep full
rate while Ld is at most 250 cycles. The bypassed return is on the L2 port in
cycle 6 + Ld, so an L2 that reuses a returned tag in the next cycle limits Ld
to 249 cycles.

Other sizes
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Resource
     - Size
     - Reason
   * - Walk entries
     - 16
     - Requirements. The DRAM tag carries the walk number in 4 bits.
   * - Miss queue
     - 7
     - The miss that first finds no walk entry, the four lookups in C1 to C4
       behind it, the request in C0 and one more accepted before the stop
       reaches l2_req_ready.
   * - Held writes
     - 32
     - A write miss and the hitting writes behind it are held without
       blocking reads.
   * - Line buffers
     - 2
     - Two walks returning back to back can replay at once.
   * - Park write buffer
     - 2 for each park macro
     - Holds park writes that meet a replay read in their macro.
   * - Staging write buffer
     - 2
     - Covers the cycles in which a DRAM return writes the write's bank.
   * - DRAM request queue
     - 4
     - L2 reads and checked writes. The intake issues a read only while two
       entries are free, counting writes already granted.
   * - Table-read queue
     - 2
     - Table reads wait here and go ahead of the DRAM request queue.
   * - Free-slot queue
     - 4
     - Precomputed free slots for C1, fed by 16 free heads.
   * - Fault queue
     - 16
     - Requirements.
   * - L2 credit counter
     - 9 bits
     - Counts 0 to 256.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 46

   * - Instances
     - Macro
     - Count
     - Organisation
   * - ``u_lookup.u_tag[0..3]``
     - fakeram7_64x28
     - 4
     - One way each, the group number.
   * - ``u_lookup.u_entry[0..3]``
     - fakeram7_64x256
     - 4
     - One way each, the 16 entries of the line.
   * - ``u_walker.u_park[0..1]``
     - fakeram7_128x64
     - 2
     - 256 park records. Record r is in macro r[0] at row r[7:1].
   * - ``u_staging.u_bank[0..7]``
     - fakeregfile_128x64
     - 8
     - Slot s is in bank s[7] at row s[6:0]. Macro 4b+k holds bits
       [64k+63:64k] of the slots in bank b.

The macros cover 9,544 um². The tag, entry and park SRAMs are single-port. A
read addressed in one cycle gives its data in the next, and data read while the
same row is written is never used. The staging register files have a separate
read and write port, and a row is never read and written in the same cycle. The
project's behavioural model of each macro sits in ``macros/``, because none
ships a model with the ports of its LEF. Every macro has only a typical Liberty
view. Paths through them carry a 10% derate, and every figure that rests on
these views is an estimate.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Clock
     - Port
     - func
     - shift
     - Registers
   * - clk
     - clk
     - 1.0 ns
     - 10 ns
     - All but the register bridge
   * - reg_clk
     - reg_clk
     - 5.0 ns
     - 10 ns
     - Register bridge

The two clocks are asynchronous. A register access crosses by a four-phase
handshake. The request level goes through ``sync_2ff`` into the core domain
while address and data stay stable, and the acknowledge level comes back the
same way. The crossings are bounded by set_max_delay with set_false_path -hold
on the data, never by clock groups.

The core's side of the handshake is reset with the bridge and not with the core.
A core reset withdraws the core's acknowledge, and an access that the core has
taken but whose request it has not yet seen fall goes back to ``RESUME``. The
core performs it again as soon as it leaves reset. The bridge may already have
raised reg_ack on the acknowledge that was crossing when the reset came, so a
configuration write that is repeated this way keeps the intake closed from the
reset until it has been applied again. The core captures its read value once
per access and holds it through the reset, so the bridge never captures bits of
two values. Once the core has seen the request fall, a later core reset does
not repeat the access.

rst_n resets the core domain and reg_rst_n the register bridge. Both are active
low and asynchronous at the pins, and each passes a two-flop synchronizer in
its own domain. Every other flop is reset synchronously, because ASAP7 has no
scan flop with an asynchronous reset. A clock gate in front of flops that have
a reset value is enabled while the core is in reset, because those flops would
otherwise miss their synchronous reset. The reset of each domain alone, and its
minimum length, are given in *Parakeet-POC interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - scan_en
     - Use
   * - func
     - 0
     - Normal operation, clk at 1.0 GHz and reg_clk at 200 MHz.
   * - shift
     - 1
     - Scan shift, both clocks at 100 MHz.

There are 16 scan chains on scan_in[15:0] and scan_out[15:0], stitched by the
flow. Chain 15 holds the reg_clk registers and chains 0 to 14 share the core
registers evenly. No chain ends on the first stage of a synchronizer. The ASAP7
scan flop has only an inverted output, so every stage of a chain inverts the
data it shifts. Clock gates are ASAP7 ICG cells whose SE pin is driven by
scan_en, which lets every gated flop shift. Gates serve the tracker slot
groups, walk entries, next pointers, fault records, line buffers and SRAM
capture registers. The pass-through stages have no gate.

scan_en reaches about 20,000 scan and gate pins through a buffer tree that scan
stitching builds after global placement. Each level cuts its loads in two along
the longer side until a group holds at most 24 loads and its estimated wire
delay is within 12 ps, and drives the group from a buffer at its centre, sized
for the group's load (BUFx2 to BUFx16f). The repairs that follow lift the
scan_en case value, because repair_design passes over a net with a constant
driver. A BUFx4 for every 24 pins in snake order left 1,293 pins over the
150 ps limit in run 19, up to 583 ps on the upper levels, whose nets spanned
the die. Built by bisection, the tree has none of its pins among the 168 that
sign-off's slew report of run 24 names at SS.

Floorplan
=========

Core size
---------

The core is a 1.2:1 rectangle, wider east-west, sized for 50% utilization with
the cell area and the macros counted together. The first estimate is 8,000 um²
of cells and 9,544 um² of macros:

.. math::

   A = \frac{8000 + 9544}{0.5} = 35088\ \mu m^2, \quad
   W = \sqrt{1.2 A} \approx 205\ \mu m, \quad
   H = W / 1.2 \approx 171\ \mu m

The flow sizes the core the same way from the synthesized cell area, counting
each flop as its scan twin. The first synthesis of the RTL gives 117,006 cells
and 16,331 um² of cell area, against the planned 48,000 cells. Most of the
difference is buffering and the flops with enables, which ASAP7 builds from a
flop and a mux. The core is then

.. math::

   A = \frac{16331 + 9545}{0.5} = 51752\ \mu m^2, \quad
   W \approx 249.2\ \mu m, \quad
   H \approx 207.7\ \mu m

The region sizes below give both the first estimate and the synthesized
core.

Regions
-------

The floor is a cross. A vertical channel about 30 um wide runs through the
centre from the DRAM pins on the south edge to the L2 pins on the north edge.
It carries the return path: the DRAM return registers, the bypass register,
the release mux and the L2 return registers, with the tracker beside them. A
horizontal channel about 20 um tall runs at mid-height from the west edge to
the east edge and carries the pass-through bus. The macros fill the four
quadrants, and bands of rows about 12 um deep along the north and south edges
hold the port registers, the intake and the DRAM port. The bands are counted
beyond the macros' 6 um keep-out, so that the power straps on M6 cross every
band with both supplies. The register bridge sits at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - North quadrants
     - The four entry SRAMs (33.25 × 46.8 um), two on each side of the centre,
       with a tag SRAM (14.63 × 6.0 um) beside each. The two entry SRAMs on
       one side face pins to pins, one of them mirrored, because their pins
       are all on one edge. The two 256-bit capture columns and granule
       selects sit in the gap between them, so only the selected entries and
       tag matches travel to the centre.
   * - South quadrants
     - The eight staging macros (8.36 × 33.6 um) in four pairs, bank 0 and
       bank 1 of one 64-bit slice facing each other, two pairs each side of
       the centre. The gap of each pair holds the write data fan-out and bank
       select. The two park SRAMs (16.72 × 21.6 um) sit next to the walker,
       just south of the horizontal channel.

At the first estimate each half offers about 63 um of height between its edge
band and the horizontal channel. An entry SRAM with its tag SRAM takes 52.8 um
of it, and a staging macro with a park SRAM 55.2 um. At the synthesized core
the halves are about 82 um tall, and the capture gap between the two entry
SRAMs of one side is about 43 um wide.

Pins
----

Pins are placed by script, each bus in bit order facing its registers. Every
port that switches has a BUFx4 buffer at its pin, and a register that only
the port feeds, or that alone drives the port, is placed beside that buffer.
Each tied pin has a tie cell of its own beside it, since one tie cell for all
the staging macros' write masks gave a 5.9 ns transition in run 15. North
and south pins are on M5 and spread over each half of the edge at the widest
multiple of 0.048 um that fits (0.336 um at the synthesized core). The L2 and
DRAM return buses sit in the middle of their edges, beside the return channel,
and clk and rst_n at the north centre. The crossbar bus is on M4 at 0.096 um,
centred on the horizontal channel, and the other east-edge ports are on M4 at
0.192 um just south of the bus.

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - Edge
     - Ports
     - Pins
     - Layer
   * - North
     - L2 request and return, clk, rst_n
     - 596
     - M5
   * - South
     - DRAM request and return
     - 582
     - M5
   * - West
     - xbar_in
     - 288
     - M4
   * - East
     - xbar_out, register port, reg_clk, reg_rst_n, fault_irq, scan ports
     - 397
     - M4

Pass-through bus
----------------

The bus enters on the west edge and leaves on the east edge through exactly two
register stages on clk. The first stage is placed within 15 um of the west
pins and the second within 15 um of the east pins, with repeaters between them
along the horizontal channel. The stages have no reset and no clock gate, so
they keep passing the neighbours' traffic through a core reset. The bus
crosses the return path where the two channels meet.

Clock tree
----------

clk enters at the north centre. A buffer beside the pin drives the trunk down
the vertical channel to a second buffer at the centre of the core, and the tree
builder balances gated and free sinks below that buffer. It clusters at most 16
sinks within 20 um and steers around the macros, and clock nets are routed on
M4 to M7. In run 15 a 40 um cluster of one tracker group straddled a park SRAM,
and its wire ran around the macro on M2 and M3, with 204 ps of clock
transition at the typical corner against 60 ps. About 70% of the core
flops are gated and every port register is free. Each port register's arrival
is therefore checked against the mean arrival after the tree is built, at both
corners.

The tree builder puts the 57 clock gates on a tree of their own and balances
them as plain sinks, which clocked the registers behind them up to 106 ps early
at SS in run 18. The tree stage therefore corrects the built tree before any
repair. Registers that the builder hangs on an upper net move to the nearest
leaf behind the same gate. Each gate takes the smallest LVT size (ICGx1 to
ICGx5) that keeps 60 ps at its loads at SS, so that it scales across corners as
the LVT tree does. Each early gate gets a chain of BUFx4 and BUFx3 delay buffers
on its clock input, sized by its branch's shortfall at SS and FF together, and
port registers more than 15 ps from their mean move to a leaf within 25 um that
suits them better. The gated branches then lie within 17.3 ps of the ungated
mean at SS, and the port registers within 46.2 ps of theirs (run 22). On the
routed layout sign-off reads port skew of 44.2 ps at SS, 37.5 at TT and 34.1 at
FF (run 24).

The SRAM clock pins are tapped about 40 ps ahead of the registers that drive
their inputs. The macros' 50 ps input hold is then met with few buffers, and
the read cycle C2 gains the same time. The flow detaches the SRAM clock pins
before the tree is built and then gives each macro a clock buffer beside its
clock pins. The buffer is fed from the ungated clock net, on the path up from
the input registers' leaf net, whose arrival best gives the lead. The levels of
the tree lie 30 to 100 ps apart, so the lead is coarse, and a macro whose input
registers sit behind a clock gate must be tapped above the gate. The taps are
chosen again once the gates are balanced, among the three nearest nets above the
registers, delay chains included, by the measured pin arrival, and the chains
are then trimmed once more. The entry macros, whose input registers all sit
behind one gate, still lead by 88 to 119 ps (run 22), and the trials chose one
delay-chain net for all four of them: its BUFx4 drives their clock buffers
across 47 to 208 um, at 326.7 ps of slew at SS (run 24). The ECO's clock pass
splits that net into a root buffer at its driver, a repeater and a buffer beside
each pair of macros, with a delay cell that keeps the arrival of the clock gate
left on the net, and the clock buffers then see at most 26 ps (run 26). The
two trunk nets that carry the tree's double-spacing rule are left as routed,
and the tag and two staging macros' clock buffers on them see up to 167.6 ps
(run 26). Routed again from M6 up they read worse, up to 211 ps with the rule
(run 26) and 192.2 ps without it (run 27), so these macros need taps of their
own from the tree stage. The leads that
each run gives are in its run record. reg_clk enters on the east edge and drives
a small tree for the register bridge.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layers
     - Use
   * - M1, M2
     - Standard-cell rails on every row, 0.54 um apart, joined by V1 cuts every 0.54 um
       along the row. A cut at every site gave 3.4 million cuts, which the detailed router
       holds as fixed shapes.
   * - M5
     - Straps 0.12 um wide at 5.4 um, and at 2.7 um over the macros, where
       they join the macros' M4 supply pins. The core straps stop 2 um above
       and below a macro and 6 um beside it, clear of its pin column.
   * - M6
     - Straps 0.288 um wide at 5.4 um, and at 1.8 um over the tag macros.
   * - M7
     - Straps 0.544 um wide at 10.8 um.
   * - M8
     - Straps 1.6 um wide at 10.8 um.
   * - M9
     - Straps 1.6 um wide at 21.6 um, which are the block's VDD and VSS pins.

Static IR drop is held within 3% per rail, taking 1.0 mW for each SRAM macro at
full load on top of its Liberty power. This figure rests on the typical macro
views and is an estimate. The sign-off drop analysis gives each tag macro 3.8 mW
in all, so a 6 um tall tag macro draws 5.5 mA from each rail. With only the core
straps, one M6 strap of each net crossed it and took the whole current, and the
macro's pins read 21.3 mV below the supply. The tag macros therefore get M6
straps of their own at 1.8 um, which spread the current over the M7 straps, and
M8 runs at the M7 pitch. Rebuilt so on run 19's final layout, the worst drop
falls from 3.04% to 2.31% on VDD and from 3.02% to 2.05% on VSS, and sign-off
reads the same on run 24's routed layout. The core
straps used to stop at the 6 um placement halo above and below the macros as
well, which left the 1.4 um row strip between the tag and entry macros without
V5 cuts to its VSS strap.
Note that each edge band needs a VDD and a VSS strap on M6 over its M5 straps,
because the rails on M1 and M2 alone carry little current. In run 15 the north
band above the entry SRAMs held only 4 um of rows, its one VDD strap on M6 ended
9 nm into the band's M5 straps, so no via joined them, and VDD dropped 8.58%
there against 2.41% for VSS.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Interface
     - Outside
     - Inside
     - Notes
   * - L2 request in, l2_ret_credit in
     - 450 ps
     - 520 ps
     - To the port register.
   * - L2 return out, l2_req_ready out
     - 500 ps
     - 470 ps
     - From the port register, clock to pin.
   * - DRAM return in, dram_req_ready in
     - 350 ps
     - 620 ps
     - To the port or skid register.
   * - DRAM request out
     - 350 ps
     - 620 ps
     - From the port register.
   * - Pass-through in and out
     - 550 ps
     - 420 ps
     - To the first stage, and from the second stage.
   * - fault_irq out
     - 500 ps
     - 470 ps
     - From a flop.
   * - Register port in and out
     - 2 ns
     - 2.97 ns
     - On reg_clk.

The inside figure is the period less the outside delay and the 30 ps setup
uncertainty. No path runs from an input port to an output port without a
register, because the budgets leave no room for one. Ready outputs are driven
from flops, and dram_req_ready is absorbed by the skid stage. The reset pins
have a zero input delay on their own clock and a 1,000 ps maximum delay to
their synchronizers, with no hold check, because they are asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - Corners
     - Setup at SS (0.63 V, 100 °C), hold at SS and FF
   * - Derate on cells and nets
     - 5%
   * - Derate on SRAM paths
     - 10%, because the macros have only a typical view
   * - Clock uncertainty
     - 30 ps setup, 5 ps hold
   * - Maximum transition
     - 150 ps
   * - Cell mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - Hold buffers
     - Under 10% of cell area
   * - Signal routing
     - M1 to M7

The internal paths that set the cycle were estimated before synthesis. The SRAM
read cycle C2, from the early SRAM clock through the macro to the capture
flops, is about 320 ps with the derate (an estimate, on the typical macro
view). The walk search with its allocation in C5, and the tracker lookup in D1,
are about 560 ps. The 175 um bus crossing between the two pass-through stages
is about 370 ps. Scan shift at 10 ns has wide margin.

The A0 flow repairs hold to a 10 ps margin, not 5 ps, and limits data nets to
100 ps transition from the start. About 5,600 SRAM and scan endpoints would
otherwise finish A0 within one buffer delay of their hold limit, and the B0
limits would then need more new instances than its 3% cap allows. Hold repair
may use the HB delay cells.

Timing closure
--------------

Setup and hold are repaired at four points, each on better parasitics than the
one before:

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Stage
     - Parasitics
     - Repair
   * - Placement
     - Placement estimate
     - Slew, capacitance and fanout, then setup with a 20 ps margin
   * - Clock tree
     - Placement estimate, built tree
     - Data nets to 100 ps, setup with 20 ps, hold with 10 ps at both corners
   * - Global routing
     - Global routes
     - The same repairs again, with the new cells routed incrementally
   * - ECO on the routed database
     - Extracted
     - Setup by sizing and threshold swaps alone, hold and slew with buffers,
       then incremental detailed routing

The ECO and the final views extract parasitics with the kit's rules and the
kit's via resistances, as sign-off does. The kit has one set of extraction
rules, so the slow and fast corners read the same SPEF. On run 15's routed
database the ECO's own extraction read the same worst setup and hold slack as
sign-off (−116.4 ps and −111.8 ps, run 16), while the placement estimate at
the clock tree had read −0.1 ps. Repair therefore also runs on the global
routes and on the extracted layout. Note that the ECO's incremental detailed route has
not yet fitted in memory: in a fresh session the detailed router reads every net's guides
against its routed wires and grew past 40 GB before its first pass (run 16).

ECO revision B0
===============

A0 ships on the base limits. B0 is an ECO on the routed A0 database, whose RTL
and scripts stay as they are, and signs off against tighter limits for aging
margin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Limit
     - A0
     - B0
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Maximum transition, data nets
     - 150 ps
     - 100 ps
   * - Maximum transition, clock nets
     - 150 ps
     - 150 ps

Macros, pins, the power grid and the clock tree are frozen. The ECO may resize
cells and add buffers and adds no flop. Added and moved instances together must
stay within 3% of A0's instance count, and the count is reported against the
cap. B0 keeps setup WNS and TNS at zero, the SLVT share and the hold-buffer
limit, and it is proved equivalent to A0's final netlist. Any RTL or test
change that B0 needs is a patch applied by make to a copy.

Protocol models
===============

The ordering and replay rules are model-checked in two Murphi models, which
``make model`` runs with Rumur. They check ownership, data, order and
deadlock.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Size
     - Leaves out
   * - Messages
     - 2 slots, 2 walk entries, one set of one way, 2 groups of one sector, 1
       line buffer, an in-order DRAM queue of 2, 1 L2 credit, at most 2
       writes, at most 2 register writes (CTRL, TABLE_BASE, INVALIDATE) and 1
       change of a table entry by software.
     - Owner IDs, which are reduced to an entry that grants or refuses. The
       miss queue, which is replaced by the throttle of free walk entries
       against lookups in flight.
   * - Pipeline
     - C1 to C5 cycle by cycle with 3 slots, 2 walk entries, 2 ways, 2
       groups, 1 line buffer, a park write buffer of 1 and one flush, with all
       the tables of the lookup and the walker.
     - Software changes of the table, and the stalls and bypasses that the
       plan does not state.

Both models pass with four threads: the message model explores about 5.1
million states in 45 s and the pipeline model about 6.0 million in 195 s, both
under the five-minute limit. The faults that they found in candidate versions
of the design are listed in *Design review*, section Protocol models.

The models settle these points, which the RTL follows:

- Ownership is an epoch rule. Each acknowledged CTRL, TABLE_BASE or INVALIDATE
  write starts a new epoch for the groups it covers. The table data used for a
  request's verdict must have been read from DRAM in the epoch of the
  request's acceptance or later. A request accepted before the acknowledge can
  use the old or the new data.
- Table data returned to a walk whose TABLE_BASE was replaced before the read
  belongs to the epoch in which the walk issued it.
- A read returns the data of the latest passing write to its sector accepted
  before it. When the read is accepted no write to its sector is held, so that
  value is known.
- The DRAM controller performs the requests to one sector in arrival order.

The message model treats a write as held, for the read-after-write wait, until
it enters the in-order DRAM queue. The RTL holds it until the DRAM request port
accepts it, which is stricter and gives the same order at the port. A stale
walk whose return finds no free line buffer reads the table again. The model
reads the same address and the RTL reads with the TABLE_BASE of the reissue
cycle, and both satisfy the epoch rule, because every request parked on a
stale walk was accepted before the acknowledge.

Mutants left alive
==================

The sign-off mutant check catches 28 of 30 mutants overall and 19 of 20 in the
control logic. The three that live change nothing that you can see at the ports
under legal stimulus:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port behaviour changes
   * - one walk's stale bit reset to 1 (walker.sv)
     - A free walk's stale bit is read only together with its live bit or for
       a table return to that walk, and allocation overwrites it.
   * - the core reset stuck asserted in the tracker's slot-group clock enables
       (drawn on parakeet.sv)
     - The groups' clocks are then enabled in every cycle. A slot with no
       event keeps its state, so the extra clock edges change no slot.
   * - out_valid stuck at 1 in the write-sent term (dram_port.sv)
     - When out_valid is 0 the output entry holds a read header, so the write
       flag that the term reads is 0 either way.

Status
======

The RTL is frozen at commit 4776422. Its last change gates the register
bridge's synchronized request with the bridge's reset, after the four-state
reset simulation found an unknown request when rst_n was released first. A
later change to the RTL needs a reason from a report, a review finding or a
failing test. Commit 2990d1d changes the register bridge, the register
file, the walker and the tracker, and commit 5d32e6c the register bridge and
the register file again, each for a testbench case that failed. The RTL of
5d32e6c synthesizes to 128,972 cells, which start at 50.87% utilization in the
frozen outline (run 33). The frozen RTL synthesizes to 123,154 cells and 16,946 um² of
cell area with scan flops, which gives a core of 252.1 x 210.1 um in a die of
256.5 x 214.65 um (run 11). The derivation in section Core size uses the first
synthesis. The testbench figures are unchanged by the freeze. The outline stays that of
the freeze, so later register copies raise the starting utilization slightly (50.30% with
the copies below) instead of growing the die.

The sign-off timing report of the first routed layout (run 15) failed setup
at the slow corner by −116.4 ps over 1,644 endpoints, and most failing paths
began at a flop that reached hundreds of sinks through chains of fan-out
buffers. These flops have therefore been replicated after the freeze. Every
copy has the same next state and reset as the original and carries the keep
attribute, because synthesis would otherwise merge the copies back into one
flop. The tracker's bypass_valid and pick_copy have a copy in each of the 16
slot groups, with a copy of the release unit's credit_at_least for each
group, and every group decides its own bypass room (85 endpoints, worst
−116 ps). The walker's queue_busy has a copy for the walk match and one in
each of the 16 next-pointer groups (949 endpoints, worst −74 ps). cfg_enable
has one copy for the lookup and one for the walker's miss queue (375
endpoints, worst −97 ps). The C5 slot has a copy for the tracker's verdict
decode (vd_lookup_slot), apart from the walker's loads (120 endpoints, worst
−96 ps). Synthesis then gives 125,964 cells and 20,078 flops, against 123,154
cells and 19,954 flops for the frozen RTL.
