======================
Parakeet-POC interface
======================

Parakeet-POC checks every L2 request against the ownership table before the
request can take effect. A read is sent to DRAM at once and its data is
returned to the L2 only if the check passes, otherwise zeros with a fault flag.
A write is sent to DRAM only if the check passes. This document gives what you
can observe at the ports and registers, which is enough to build a testbench
and a reference model from. How the design produces it is in *Parakeet-POC
specification*.

Every port is synchronous to clk except the register port, which is
synchronous to reg_clk, and the two resets, which are asynchronous. Every
output is driven from a flop, and no output depends combinationally on an
input.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - rst_n
     - in
     - 1
     - Core reset, active low, asynchronous at the pin.
   * - reg_clk
     - in
     - 1
     - Register-port clock, 200 MHz, asynchronous to clk.
   * - reg_rst_n
     - in
     - 1
     - Register-bridge reset, active low, asynchronous at the pin.
   * - scan_en
     - in
     - 1
     - Scan shift enable. Must be 0 in functional operation.
   * - scan_in
     - in
     - 16
     - Scan chain inputs. Not connected in the RTL.
   * - scan_out
     - out
     - 16
     - Scan chain outputs. 0 in the RTL, connected to the chains in the
       netlist.

L2 request
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - l2_req_valid
     - in
     - 1
     - A request is offered.
   * - l2_req_ready
     - out
     - 1
     - The block accepts a request in this cycle.
   * - l2_req_write
     - in
     - 1
     - 1 for a write of one 32-byte sector, 0 for a read.
   * - l2_req_addr
     - in
     - 48
     - Byte address. Bits [4:0] are ignored.
   * - l2_req_owner
     - in
     - 12
     - Owner ID of the requester.
   * - l2_req_tag
     - in
     - 8
     - L2 tag, returned with the read's data. Ignored for writes.
   * - l2_req_wdata
     - in
     - 256
     - Write data. Ignored for reads.

A request is accepted in a cycle in which l2_req_valid and l2_req_ready are
both high. l2_req_ready does not depend on l2_req_valid in the same cycle, and
the L2 may change or withdraw a request that has not been accepted. At most one
request is accepted a cycle. The L2 tag is not interpreted, but the L2 can only
match returns to reads if its tags are unique among its outstanding reads.

l2_req_ready can be low in any cycle, and the cycles in which it is low are
not specified beyond the throughput rules in section Throughput. It is low
while the core is in reset and while a configuration write is draining, and it
can be low while no slot is free, while a miss waits for a walk entry, while
the DRAM request queue is nearly full, while 32 writes are held, while a read
waits for a held write to the same sector, and for one cycle when a table
line is installed.

L2 return
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - l2_ret_valid
     - out
     - 1
     - One return beat in this cycle.
   * - l2_ret_tag
     - out
     - 8
     - l2_req_tag of the read.
   * - l2_ret_data
     - out
     - 256
     - Read data, or all zeros when l2_ret_fault is 1.
   * - l2_ret_fault
     - out
     - 1
     - The read failed its check.
   * - l2_ret_credit
     - in
     - 1
     - One credit for each cycle in which it is high.

Each read gets exactly one return, and writes get none. Returns leave in any
order and the L2 matches them by tag. l2_ret_tag, l2_ret_data and
l2_ret_fault are meaningful only when l2_ret_valid is high.

Returns are flow-controlled by credits. The block's credit count is 0 after
reset, rises by one in each cycle in which l2_ret_credit is high, and falls by
one with each return. The number of returns up to and including cycle t never
exceeds the number of credit cycles before cycle t. The L2 must keep its
credits outstanding (sent and not yet used by a return) at 256 or fewer, and it
must send its first credit only after it has seen l2_req_ready high after
rst_n is released.

DRAM request
------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - dram_req_valid
     - out
     - 1
     - A request is offered.
   * - dram_req_ready
     - in
     - 1
     - The DRAM controller accepts the request in this cycle.
   * - dram_req_write
     - out
     - 1
     - 1 for a write, 0 for a read.
   * - dram_req_addr
     - out
     - 48
     - Sector address, bits [4:0] are 0.
   * - dram_req_tag
     - out
     - 9
     - {1'b1, 4'b0000, walk[3:0]} for a table read, {1'b0, slot[7:0]} for an
       L2 read or write.
   * - dram_req_wdata
     - out
     - 256
     - Write data. Don't care for reads.

A request is accepted in a cycle in which dram_req_valid and dram_req_ready
are both high. Once dram_req_valid is high, the request stays unchanged and
valid until it is accepted. dram_req_ready may depend on dram_req_valid. The
DRAM controller must perform the requests to one sector in the order in which
it accepts them, because the block relies on that order for a read followed by
a write to the same sector.

There are three kinds of DRAM request:

.. list-table::
   :header-rows: 1
   :widths: 20 15 35 30

   * - Kind
     - Write
     - Address
     - Tag
   * - L2 read
     - 0
     - {l2_req_addr[47:5], 5'b0}
     - {0, slot}
   * - L2 write
     - 1
     - {l2_req_addr[47:5], 5'b0}
     - {0, slot}
   * - Table read
     - 0
     - TABLE_BASE + group × 32, modulo 2\ :sup:`48`
     - {1, 0000, walk}

The slot and walk numbers are chosen by the block, and their order is free. A
tag is never given to a new request while a read with that tag is outstanding,
that is, accepted and not yet returned.

DRAM return
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - dram_rsp_valid
     - in
     - 1
     - One return beat in this cycle.
   * - dram_rsp_tag
     - in
     - 9
     - dram_req_tag of the read.
   * - dram_rsp_data
     - in
     - 256
     - The 32-byte sector.

The DRAM return can't be stalled. The DRAM controller returns each read
exactly once, in any order, at most one a cycle and at any time after the read
was accepted. Writes get no return. A return whose tag has no outstanding read
is a protocol error and is not part of the verified behaviour.

Pass-through bus
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - xbar_in
     - in
     - 288
     - Crossbar bus from the west neighbour.
   * - xbar_out
     - out
     - 288
     - Crossbar bus to the east neighbour.

xbar_out in cycle t equals xbar_in in cycle t−2, in every cycle, including
while either reset is asserted. Its first two cycles after power-up are
unknown.

Interrupt
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - fault_irq
     - out
     - 1
     - High in cycle t+1 when IRQ_ENABLE is 1 and the fault queue holds at
       least one record in cycle t.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - reg_req
     - in
     - 1
     - Request level.
   * - reg_write
     - in
     - 1
     - 1 for a write. Stable while reg_req is high.
   * - reg_addr
     - in
     - 6
     - Word address. Stable while reg_req is high.
   * - reg_wdata
     - in
     - 32
     - Write data. Stable while reg_req is high.
   * - reg_ack
     - out
     - 1
     - Acknowledge level.
   * - reg_rdata
     - out
     - 32
     - Read data, valid while reg_ack is high after a read.

An access is a four-phase handshake on reg_clk:

1. You raise reg_req with reg_write, reg_addr and reg_wdata stable.
2. The block performs the access in the core domain and raises reg_ack, with
   reg_rdata valid for a read.
3. You drop reg_req.
4. The block drops reg_ack.

You may start the next access only after you have seen reg_ack low. A
configuration write needs a drain only while the block holds L2 writes that
have not been accepted at the DRAM request port or dropped. At the rated
clocks, an access that needs no drain and meets no core reset is acknowledged
within 8 reg_clk cycles of reg_req rising. reg_rdata is don't care after a write.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - CTRL
     - RW
     - [0] ENABLE, reset 0. [1] IRQ_ENABLE, reset 0. Other bits read 0.
       Every write flushes the cache.
   * - 0x01
     - TABLE_BASE_LO
     - RW
     - [31:5] TABLE_BASE[31:5], reset 0. [4:0] read 0. Every write flushes
       the cache.
   * - 0x02
     - TABLE_BASE_HI
     - RW
     - [15:0] TABLE_BASE[47:32], reset 0. [31:16] read 0. Every write flushes
       the cache.
   * - 0x03
     - INVALIDATE
     - WO
     - [27:0] group number. A write removes every line in the group's set
       (group[5:0]) from the cache, so other groups of that set are read
       from the table again. Reads 0.
   * - 0x04
     - FAULT_STATUS
     - RW
     - [4:0] number of records queued, 0 to 16. [8] OVERFLOW, sticky, set
       when a fault found the queue full and was not recorded. Writing 1 to
       [8] clears it, and the other bits ignore writes.
   * - 0x05
     - FAULT_ADDR_LO
     - RO
     - Oldest record: [31:5] address[31:5], [0] 1 for a write. Other bits
       read 0. Reads 0 when the queue is empty.
   * - 0x06
     - FAULT_ADDR_HI
     - RO
     - Oldest record: [15:0] address[47:32]. Other bits read 0. Reads 0 when
       the queue is empty.
   * - 0x07
     - FAULT_INFO
     - RO
     - Oldest record: [11:0] owner ID of the request. [31:16] the entry it
       was checked against, or 0 when that entry's valid bit was 0. Other
       bits read 0. Reads 0 when the queue is empty.
   * - 0x08
     - FAULT_POP
     - WO
     - Any write removes the oldest record. Ignored when the queue is empty.
       Reads 0.
   * - other
     -
     -
     - Read 0, writes ignored, acknowledged as usual.

Writes to read-only registers are ignored and reads of write-only registers
return 0. While the queue holds a record, the oldest record changes only by
FAULT_POP or a core reset, so you can read its three registers one after
another.

Configuration writes
--------------------

A write to CTRL, TABLE_BASE_LO, TABLE_BASE_HI or INVALIDATE is a configuration
write. It is applied in this order, before reg_ack rises:

1. l2_req_ready goes low.
2. Every write accepted before this point is accepted at the DRAM request
   port or dropped.
3. The change is made in one cycle. CTRL and TABLE_BASE writes flush every
   line, even when the value is unchanged. An INVALIDATE removes the lines of
   the group's set. Walks in flight for every group (CTRL, TABLE_BASE) or for
   the one group (INVALIDATE) are marked stale.
4. The acknowledge is sent, and l2_req_ready may rise again before reg_ack
   is seen high.

The outcome for requests near the change is:

- A request accepted after reg_ack rises is checked under the new
  configuration, and against table contents read after the change.
- A write accepted before reg_req rises is checked under the old
  configuration.
- Any other request accepted before reg_ack rises is checked under either the
  old or the new configuration. Which one is free.
- A walk marked stale still sends and returns its table read, and it may read
  the table once more to check the requests parked on it. Table reads can
  therefore follow the acknowledge, even one that cleared ENABLE. At most one
  table read for a group is outstanding at any time.
- A table read uses the TABLE_BASE of the cycle in which it is issued. A
  request checked against its sector passes when ENABLE is 0 at the verdict or
  was 0 in that cycle, so every verdict rests on one configuration that
  existed while the request was in flight.

The block does not observe writes to the table in DRAM. After you change a
table sector, write INVALIDATE with its group, and every request accepted after
the acknowledge is checked against the new contents. Because the base is
written in two halves, change TABLE_BASE while ENABLE is 0, or walks between
the two writes will read from a base with only one half updated.

Checks
======

A request's group is addr[47:20] and its entry is entry addr[19:16] of the
group's table sector. The check passes when ENABLE is 0, or when the entry's
valid bit [15] is 1 and its owner field [11:0] equals l2_req_owner. Bits
[14:12] of the entry are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Request
     - Check passes
     - Check fails
   * - Read
     - Sent to DRAM. One return with its tag, the DRAM data and
       l2_ret_fault 0.
     - Sent to DRAM. One return with its tag, all-zero data and
       l2_ret_fault 1. One fault record with the write flag 0.
   * - Write
     - Sent to DRAM once with its data. No return.
     - Never sent. No return. One fault record with the write flag 1.

Every read is sent to DRAM exactly once, whatever its verdict, because it is
sent before the check completes. A request checked under ENABLE 0 issues no
table read. Every verdict made while ENABLE is 0 passes and records no fault,
including the verdicts of requests accepted before ENABLE was cleared. A read's
slot, and so its DRAM tag, stays in use until both its return has left and its
DRAM data has arrived.

Table reads follow from the cache's replacement, which you can observe at the
DRAM request port. A group's line goes to set addr[25:20]. A fill takes the
lowest-numbered empty way of the set, and otherwise the way that a tree
pseudo-LRU over the four ways names. One bit picks a pair of ways, with ways 0
and 1 forming one pair and ways 2 and 3 the other, and one bit in each pair
picks the way. Every hit and every fill marks its way as most recently used.
The two most recently used lines of a set are therefore never evicted, and a
group whose line is cached issues no table read.

Fault queue
-----------

The queue holds 16 records, oldest first. A record holds the request's
address[47:5], write flag, owner ID and checked entry. Records are added in
verdict order, up to two a cycle. The verdict order is not the acceptance
order, and a testbench matches records to failing requests by content. A fault
that finds the queue full is not recorded and sets OVERFLOW.

Ordering and collisions
=======================

The table lists every case in which two events meet on one address or one
resource, with the outcome at the ports, or a statement that the order is
free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Read after read, one sector
     - Both are sent to DRAM in acceptance order. Their returns leave in any
       order.
   * - Write after write, one sector
     - The writes that pass are sent in acceptance order.
   * - Read after write, one sector
     - The read is sent to DRAM only after the write has been accepted at
       the DRAM request port or dropped, so it sees the write's data if the
       write passed.
   * - Write after read, one sector
     - The read is sent before the write. The DRAM controller orders them.
   * - Writes to one group
     - Sent in acceptance order, even when one of them misses and the others
       would hit.
   * - Writes to different groups, reads to different sectors
     - Order free.
   * - Requests to one group during its walk
     - Every one is checked against the returned line, including those
       accepted while the line is being installed. None is lost. The writes
       among them are checked and sent in acceptance order. A read accepted
       after the install can hit and be checked before older reads that
       wait for the replay, so the order of read verdicts is free.
   * - Lookup meeting an install or an eviction in the same set
     - The verdict rests on one whole table sector for the request's group,
       never on another group's line or on a mix of two lines.
   * - More than 16 groups missing at once
     - No request is lost. Misses wait for a walk entry, with l2_req_ready
       low while they wait. At most 16 table reads are outstanding.
   * - Table reads for one group
     - At most one outstanding at a time. A group can be read again while
       its line is still cached only when a walk's line was evicted before
       its replay could start.
   * - Table read and L2 requests at the DRAM request port
     - A table read can go ahead of queued L2 reads and writes. L2 reads
       and writes leave in the order in which they were queued: reads in
       acceptance order, writes after their verdicts.
   * - Verdict and the read's DRAM data in the same cycle
     - The read is returned exactly once.
   * - Two returns ready in one cycle
     - One leaves, the other waits. Staged returns leave round robin over
       the slots, so a ready return leaves within 256 staged releases.
   * - No credit held
     - l2_ret_valid stays low. DRAM returns are still taken every cycle and
       held until a credit arrives.
   * - Credit and return in the same cycle
     - The count rises and falls by one.
   * - Two faults in one cycle
     - Both are recorded while room remains. Their order is free.
   * - FAULT_POP and a new fault in the same cycle, queue not full
     - Both take effect.
   * - FAULT_POP and a new fault in the same cycle, queue full
     - The pop takes effect. The fault finds the queue full, is not
       recorded, and sets OVERFLOW.
   * - OVERFLOW cleared while a fault overflows
     - OVERFLOW stays set.
   * - Configuration write during traffic
     - As in section Configuration writes.
   * - DRAM return and write data for one staging bank
     - Both are kept. The DRAM return is never stalled.

Resets
======

The L2 and the DRAM controller must be reset with the core. rst_n is asserted
together with their resets and released no earlier than they are, so that no
return or credit for a transfer made before the reset arrives after it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - rst_n alone
     - Within 4 clk cycles of rst_n falling, the core is in its reset state:
       the cache is empty, walks and slots are gone, the fault queue
       is empty, OVERFLOW is 0, CTRL and TABLE_BASE are 0 and the credit count
       is 0. Until the core leaves reset, l2_req_ready, l2_ret_valid,
       dram_req_valid and fault_irq are low, DRAM returns and credits are
       ignored, and register accesses not yet acknowledged wait with reg_ack
       low. An access in progress when rst_n falls is performed when the core
       leaves reset, even if the core had performed it before. If the core had
       performed it just before the reset, its acknowledge can still raise
       reg_ack within 3 reg_clk cycles of rst_n falling. A configuration write
       whose reg_ack rises within those 3 reg_clk cycles is in effect again
       before l2_req_ready rises. A read in progress when rst_n falls returns
       the value from before the reset or from after it. An access whose
       reg_ack was high when rst_n fell may or may not be performed again, and
       one whose reg_ack you had seen low is not. No access is performed
       more than once after the reset. Once high, reg_ack stays high until
       reg_req falls. xbar_out keeps running.
   * - reg_rst_n alone
     - Within 4 reg_clk cycles of reg_rst_n falling, reg_ack and reg_rdata
       are 0. No access is performed while the bridge is in reset. An access
       in progress when the reset arrives may or may not have been
       performed. After the reset, the bridge starts no access until it sees
       the core's acknowledge low, and a request that is still high is then
       performed. The core and its traffic are not affected.
   * - Both
     - Both of the above. Which reset ends first is free. While reg_rst_n is
       low, and for 2 clk cycles after it rises, the core ignores the bridge's
       request, so a bridge whose flops are not yet reset starts no access.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Reset
     - Minimum low time
     - Derivation
   * - rst_n
     - 4 clk cycles
     - 1 cycle in which the asynchronous edge may be missed, 2 cycles
       through the synchronizer, and 1 edge on which every core flop,
       including those behind clock gates, takes its reset value, and the
       core withdraws its register acknowledge.
   * - reg_rst_n
     - 4 reg_clk cycles
     - The same count in reg_clk. The bridge's handshake with the core needs
       no longer reset, because after reset the bridge waits for the core's
       acknowledge to fall.

After rst_n rises, l2_req_ready rises within 8 clk cycles. A request may be
offered, and the first credit sent, in the first cycle in which l2_req_ready is
seen high. A register request may be raised in the first reg_clk cycle after
reg_rst_n rises.

Throughput
==========

The block tracks 256 requests at once. Each accepted request holds one of 256
slots, a read until its return has left and its DRAM data has arrived, and a
write until it has been sent to DRAM or dropped. With all 256 slots held, the
intake accepts at most two more requests, which wait until a slot frees.

In an all-hit stream in which the L2 offers a read every cycle and returns
each credit at once, l2_req_ready stays high and one return leaves every cycle.
A credit sent in cycle t can first be used by a return in cycle t+4, so the L2
must keep at least four credits circulating for this rate. The rate also needs
the DRAM data latency at the ports to be at most 250 cycles for the slots, and
at most 249 cycles for the L2's 256 tags, when the L2 reuses a returned tag in
the next cycle.

A read stream into an uncached group loses no intake cycle, apart from the one
cycle taken by the install, while its table read's latency at the DRAM ports is
at most 238 cycles (243 cycles from the walk's allocation) for the slots, and
at most 237 cycles for the L2's 256 tags, when the L2 reuses a returned tag in
the next cycle. Both limits are derived in *Parakeet-POC specification*,
section Sizing.
