Run 14: first complete detailed route, lost in fill
===================================================

The RTL is the freeze (4776422), and the flow up to global routing is that of commit 4f95794,
which raises each macro by whole rows so that its pins sit on the M4 tracks. Detailed routing ran
with the stage of commit 4770b7c, which only adds the limit of 24 passes.

Clock tree and global routing
-----------------------------

The macros moved onto the tracks changed the placement enough that the clock-tree stage ended
differently from run 13. Hold repair at FF now finished instead of stopping with RSZ-0064:

.. code-block:: text

   [INFO RSZ-0046] Found 5452 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -118.613 | -83045.828 | u_dram_port.return_data[43]$_DFF_P_/D
   final |     246 |    4838 |            0 |    +2.3% |  10.006 |   0.000 | u_dram_port.skid_entry[7]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4838 hold buffers.
   timing ss: setup WNS -0.1 ps, TNS -0.1 ps, hold WNS 0.0 ps
   timing ff: worst setup slack 30.8 ps, worst hold slack 0.3 ps

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS setup TNS (ns)
     - FF hold WNS (ps)
     - Hold buffers
   * - Run 13, after the clock tree and repair
     - −2.0
     - −0.004
     - −29.4
     - 186
   * - This run, after the clock tree and repair
     - −0.1
     - −0.0001
     - +0.3
     - 4,838

These figures rest on placement parasitics and the typical-only SRAM views, so they are estimates.
Global routing had no overflow and 1,939 mm of wire.

Detailed routing
----------------

Pin access gave no DRT-0418 warning, where runs 12 and 13 gave over a thousand for the entry
SRAMs, and no pass stopped with DRT-0255. Eight threads took 47.5 minutes for the first pass,
with a peak of 47.7 GB over the first two passes, which is all but the machine's 48 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 62509.
   [INFO DRT-0267] cpu time = 06:01:00, elapsed time = 00:47:32, memory = 42458.02 (MB), peak = 44111.54 (MB)

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 62,509
     - 47.4
   * - 1
     - 14,216
     - 50.6
   * - 2
     - 12,968
     - 39.8
   * - 3
     - 1,109
     - 23.4
   * - 4
     - 218
     - 8.2
   * - 5
     - 69
     - 4.3
   * - 6
     - 27
     - 9.2
   * - 7
     - 22
     - 6.7
   * - 8
     - 21
     - 4.4
   * - 9
     - 21
     - 4.4
   * - 10
     - 16
     - 4.7
   * - 11
     - 15
     - 4.6
   * - 12
     - 15
     - 3.9
   * - 13
     - 0
     - 27.5

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1653838 um.
   Total number of vias = 1849983.
   [INFO DRT-0267] cpu time = 26:20:34, elapsed time = 03:59:57, memory = 40775.71 (MB), peak = 47729.66 (MB)

The first pass left most of its violations on M2 (18,840 end-of-line keep-outs and 4,125
shorts), where the rails, the cells' pins and half of the global route's demand meet.

Fill then stopped the stage before the database was written, so the four hours of routing were
lost:

.. code-block:: text

   [INFO DRT-0180] Post processing.
   [ERROR DPL-0050] No fillers found for RVTN.
   Error: detail_route.tcl, 15 DPL-0050

The flow offered only the LVT fillers, and filler_placement fills each gap with cells of the
implant beside it. ``FILL_CELLS`` now holds FILLER and FILLERxp5 of every threshold voltage
(tried on the globally routed database: 427,459 fillers in 17 seconds, check_placement clean).
Routing now writes its own database, and fill is a stage of its own, so that a failure in fill
costs only fill (commit 103b5d7).

Sign-off trial on the globally routed database
----------------------------------------------

While routing ran, the sign-off command was tried on a copy of the globally routed database,
streamed to GDS by the final stage's own steps, to see which classes of fault appear before the
wires exist. Only the checks below were run. Opens, the wells (no fill yet) and every timing,
power and routing check have no meaning there and are not counted.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Finding
   * - placement, macros
     - pass
     - 152,678 placed cells, 20,209 um² of cells, 56.4% utilization with taps and macros
   * - grid
     - fail
     - ``clk_trunk_centre`` VDD and VSS pins cut off from their nets
   * - lvs
     - fail
     - two VDD to VSS shorts at the same buffer (opens and untapped wells expected there)
   * - drc
     - pass
     - 115 of 572 windows, no cell wiring yet; 15.5 minutes on four cores
   * - size, equiv, rtl, gatesim
     - pass
     - gate simulation 24 of 24 runs; 3 of 63,174 compare points rest on random cycles
   * - structure
     - fail, then pass
     - dram_req_addr[4:0] constant and l2_req_addr[4:0] unread, now listed with the sector
       alignment as reason (commit 23466a8)
   * - crossings
     - fail, then pass
     - no crossing was described; with the register-port handshake, its held data and both
       resets described, 7 of 7 items pass (commit 2a12da2)

Routing adds no cells, so the netlist checks hold for the routed netlist too. The project's scan
shift simulation passed on the same netlist (16 chains, 19,954 flops, 171 seconds with
Verilator), and so did the four-state reset simulation (82 seconds).

The trunk buffer fault is in the flow. The clock-tree stage places both trunk buffers as firm
cells in R0, so the legalizer leaves them alone, and the centre one landed in an MX row with its
VDD pin on the VSS rail. The stage now gives each trunk buffer the orientation of its row. The
north buffer's row is R0 and was right by chance. The first version of the fix set the
orientation after the location, and the same grid check on the rebuilt global route failed again
(pins at y = 106.911 and 107.181 um, one row down), because setOrient turns a cell about its
origin. Commit ee23af6 sets the orientation first, which a probe instance confirmed.

The final stage now stops when extraction gives nothing, because write_spef only reports that as
information. On the filled global route, which has no signal wires, it stopped as intended:

.. code-block:: text

   [WARNING RCX-0107] Nothing is extracted out of 154851 nets!
   Error: final.tcl, 20 extraction gave no parasitics for .../parakeet.spef

Rebuilt clock tree and global route
-----------------------------------

With commit ee23af6 the clock tree and global routing were built again from run 14's placement.
They end as before (SS setup −0.1 ps, FF hold +0.3 ps, global routing with no overflow and
1,939 mm of wire), and the sign-off grid check passes on that database with fill (7 of 7
items), where it failed twice before.

What was not run
----------------

No routed database exists, so this run has no GDS, no extracted timing and no whole sign-off run.
The next run starts detailed routing from the rebuilt global route, which took four hours here on
eight threads with 47.7 GB at the peak.
