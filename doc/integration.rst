=================
Integration notes
=================

Parakeet-POC is delivered as one flat hard block, ``parakeet``, placed once in
each of the 64 memory partitions between the L2 slice and the DRAM controller.
It also carries two register stages of the crossbar bus between the two
neighbouring partitions. These notes give what you need to connect, clock,
reset and time the block at chip level. The ports and their protocols are
specified in *Parakeet-POC interface*, and the budgets in *Parakeet-POC
specification*, section Timing budgets.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - func
     - shift
     - Entry
   * - clk
     - 1.0 GHz
     - 100 MHz
     - North edge, centre. Clocks the core, the port registers and the
       pass-through stages.
   * - reg_clk
     - 200 MHz
     - 100 MHz
     - East edge. Clocks the register bridge only.

The two clocks are asynchronous, and the block needs no phase or frequency
relation between them. reg_clk may stop at any time, and the core runs on
without it. Every crossing between them is inside the block and synchronized
there. The block's clock insertion delay is part of the arcs in
its Liberty model. You balance the chip's tree to the clk and reg_clk pins.

Each neighbour of a port must be on the same clock as that port: the L2, the
DRAM controller and both crossbar neighbours on clk, and the register master on
reg_clk.

Resets
======

rst_n resets the core domain and reg_rst_n the register bridge. Both are
active low and may be asserted and released asynchronously, because each
passes a two-flop synchronizer inside the block. The minimum low times are 4
clk cycles for rst_n and 4 reg_clk cycles for reg_rst_n.

The core faces two neighbours that can't be stalled or replayed, so rst_n must
be applied together with the resets of the L2 slice and the DRAM controller.
Use this order:

1. Assert rst_n together with the resets of the L2 and the DRAM controller.
2. Hold all three for at least 4 clk cycles, with clk running.
3. Release rst_n no earlier than the other two, so that neither neighbour can
   send a credit or a DRAM return from before the reset once the block has
   left it.
4. Let the L2 wait for l2_req_ready high before it sends its first credit or
   request.

reg_rst_n can be applied on its own at any time, and the core's traffic
continues through it. The crossbar stages have no reset and keep passing the
neighbours' traffic through either reset. The crossbar therefore needs no reset
sequence with this block. clk must keep running during a core reset for the
same reason.

Credit start
============

The block's L2 return credit count is 0 after reset. The L2 grants credits only
after it has seen l2_req_ready high, and it may then grant up to 256 at once.
Credits sent before that point are lost, and the L2 would then wait for
returns that can't be sent.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 62 10 16

   * - Edge
     - Ports
     - Pins
     - Layer
   * - North
     - L2 request and return, clk and rst_n at the centre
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
     - xbar_out, register port, reg_clk, reg_rst_n, fault_irq, scan_en,
       scan_in, scan_out
     - 397
     - M4

Each bus is placed in bit order. xbar_out on the east edge lines up with
xbar_in on the west edge, and partitions placed side by side connect by
abutment or short straight routes. The LEF abstract gives the exact pin
positions.

Power
=====

The block's supply pins are its M9 straps, VDD and VSS, from the M7 to M9
mesh. Connect the chip grid to them on M9 or above. The block uses M1 to M7 for
signals and M7 to M9 for its mesh, so chip routes may cross the block only on
the free M8 and M9 tracks between the straps that the LEF abstract leaves
open.

The block holds its static IR drop within 3% per rail, measured from its M9
pins with 1.0 mW for each SRAM macro at full load. The drop in the chip grid
adds to this. The chip's own budget for the partition must leave the
block's 3% free. The macro power figure comes from a typical view and is an
estimate.

Test
====

The block has full scan with 16 chains on scan_in[15:0] and scan_out[15:0]. In
shift mode scan_en is 1 and both clocks run at 100 MHz. Chain 15 holds the
reg_clk registers and chains 0 to 14 the core registers, and no chain crosses
between clocks. scan_en also drives the test enable of every clock gate. It
must be held at 0 in functional operation.

Hand-off views
==============

Both revisions are delivered: A0 on the base limits, and B0 on the tighter hold
and transition limits of *Parakeet-POC specification*, section ECO revision
B0. B0 keeps A0's outline, pins, macro places, power grid and clock tree, and
its netlist must be proved equivalent to A0's. You can then replace A0's views
with B0's without changing the chip floorplan.

You build a revision's views with ``make views REV=a0`` or ``make views
REV=b0`` once its final database exists, which ``make final`` builds for A0
and ``make b0`` for B0. They are written to ``build/flow/REV/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - parakeet.gds
     - Layout for chip assembly. The kit's SRAM macros have no layout, so
       their cells are empty and you merge the memories' own layout into them.
   * - parakeet.lef
     - Abstract with the outline, the signal pins, the VDD and VSS pins on M9,
       an obstruction over the whole block on M1 to M7, and the grid's straps
       as the only obstructions on M8 and M9.
   * - parakeet_ss.lib, parakeet_tt.lib, parakeet_ff.lib
     - Timing model of the block in the func mode at each corner.
   * - parakeet_ss.spef, parakeet_tt.spef, parakeet_ff.spef
     - Parasitics of the routed block. The kit has one set of extraction
       rules, so the three files are the same.
   * - parakeet.v
     - Netlist of the routed block with its scan chains, without fill and tap
       cells.
   * - parakeet_func.sdc, parakeet_shift.sdc
     - The block's constraints for each mode, as sign-off reads them.

Placement and pins
------------------

Place the block unmirrored, so that the L2 pins face north and xbar_out on the
east edge meets the xbar_in pins of the next partition. Every bus is in bit
order, and the pin layers and pitches are given in *Parakeet-POC
specification*, section Pins. Take the exact positions from the LEF. M1 to M7
are blocked over the whole block, so you reach each pin on its own layer from
outside the outline.

The supply pins are the M9 straps. The block's static IR drop is measured from
them, so your analysis of the chip grid ends at these pins, and the drop that
you allow up to them is the partition's budget less the block's own share
(section Power).

Timing
------

The Liberty models are written from the routed layout and its extracted
parasitics, with one corner loaded in each OpenROAD session, from the func
constraints with their driving cells left out. An arc therefore starts at the
pin with the transition that your netlist gives it. The clock insertion delay
from clk and reg_clk to the registers is inside every arc, so you give the
block no clock latency of your own. The port budgets in the specification,
section Timing budgets, count from the mean clock arrival at the block's
registers, and in the model they become arcs from the clock pin. You check the
neighbours against the model, not against the budget figures.

Every port is registered inside the block, and each arc in the model runs
between a pin and a register. The SRAM macros have only a typical view, so the
internal figures that rest on them are estimates and the model carries no SRAM
arc at a port. The block is flat, so no hierarchical timing or flat timing
across levels applies to it.

The shift mode has no model. You time scan shift with the netlist, the SPEF
and parakeet_shift.sdc. The port delays in both SDC files refer to a register
clock pin inside the block, so they are valid only with the netlist of the
same revision. B0's SDC files carry B0's hold uncertainty and data transition
limit.

Resets and scan
---------------

The models check neither the order nor the length of a reset. Apply the
sequence in section Resets, with the minimum low times given there, and let
the L2 wait for l2_req_ready before its first credit or request.

Give your test tools the netlist from the views, because the chains are
stitched in it and nowhere else. Each stage of a chain inverts the data that
it shifts, since the kit's scan flop has only an inverted output.
