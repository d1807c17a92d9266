Run 19: detailed routing of run 18, the ECO with held wiring, and a whole sign-off run
======================================================================================

Run 19 continues run 18's database from global routing, so its RTL is commit 7fee166 and its
flow up to global routing that of run 18. Detailed routing and fill ran by ``make detail`` in
that checkout with twelve routing threads. The ECO and final stages ran from the Makefile
of commits 07d59e0 and 13ea1c1 with the stage stamps held (``make -o``), because every
stage's stamp includes ``flow/common.tcl``, which 990d459 changed by adding procedures
that no stage before the ECO calls, and without ``-o`` make would have started again from
the floorplan.

.. image:: images/19-final.png
   :width: 480
   :alt: Routed layout of run 19

Detailed routing
----------------

The router reached zero violations in nine passes and 2 h 21 min, against 22 passes and
4 h 12 min for run 15:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 65815.
   [INFO DRT-0267] cpu time = 05:46:57, elapsed time = 00:30:52, memory = 34959.39 (MB), peak = 37393.88 (MB)
   [INFO DRT-0199]   Number of violations = 14221.
   [INFO DRT-0199]   Number of violations = 12562.
   [INFO DRT-0199]   Number of violations = 609.
   [INFO DRT-0199]   Number of violations = 138.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 25:11:30, elapsed time = 02:21:01, memory = 34989.56 (MB), peak = 40387.62 (MB)
   Total wire length = 1738057 um.
   Total number of vias = 1985456.

.. list-table::
   :header-rows: 1

   * - Detailed routing
     - Run 15 (8 threads)
     - Run 19 (12 threads)
   * - Pin access
     - 6 min 33 s
     - 5 min 15 s
   * - First pass
     - 37.5 min, 62,369 violations
     - 30.9 min, 65,815 violations
   * - Passes to zero violations
     - 22
     - 9
   * - Whole step
     - 4 h 12 min, 47.7 GB peak
     - 2 h 28 min, 41.4 GB peak

The first pass gave the same 65,815 violations as run 18's at eight threads. The second pass
took 44.5 min, longer than its share, while a trial of the ECO route ran beside it and the
machine swapped up to 9 GB.

ECO
---

The ECO's extraction of the routed layout read:

.. code-block:: text

   eco: before repair
   worst slack max -66.2
   worst slack min -40.0
   tns max -1903.5
   [INFO RSZ-0051] Resized 197 instances: 59 up, 0 up match, 0 down, 138 VT
   [INFO RSZ-0046] Found 165 endpoints with hold violations.
       final |       0 |       2 |            0 |    +0.1% | -38.070 | -38.070 | u_walker.vd_replay_pass$_SDFFE_PP0P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: after repair, on the extracted parasitics of the nets left alone
   worst slack max 5.0
   worst slack min -38.1
   eco: 232 cells added, resized or moved, 483 nets to route again

The repair took 653 s and 6.9 GB. The single hold miss left, u_walker.vd_replay_pass, is
the one that stopped hold repair at every stage since run 18 (RSZ-0064): its setup slack
leaves no room for a buffer.

The changed nets were then routed with every other net held as fixed special wiring
(``flow/eco_route.py``), which replaces run 16's incremental route of the whole database:

.. code-block:: text

   eco route: 163447 nets held as fixed wiring (3654791 shapes), 764 open nets to route
   [INFO DRT-0267] cpu time = 00:56:01, elapsed time = 00:04:41, memory = 2302.87 (MB), peak = 2368.55 (MB)
   [INFO DRT-0199]   Number of violations = 6811.
   [INFO DRT-0267] cpu time = 06:02:26, elapsed time = 00:40:13, memory = 24496.98 (MB), peak = 27196.11 (MB)
   eco route: 764 nets routed
   eco merge: wiring of 764 nets copied, 0 vias added
   supplies: every supply pin is connected

The open nets are 281 more than the 483 whose cells changed. They are the nets of the 138
cells that repair only swapped to another threshold voltage, whose wiring repair removed
although their pins did not move. The route took 46 min at a 27.8 GB peak, where run 16's
had passed 40 GB before its first pass. Most of the time is the first pass over the whole
die (7.6 min) and 23 short passes after it. It ended with 8 violations on five sites, each
between a rerouted net and a held one, such as:

.. code-block:: text

   violation type: Short
   	srcs: net:_064945_ net:_067916_
   	bbox = (116.1670, 49.3200) - (116.1950, 49.3380) on Layer M2

A held net can't move, so such a violation can outlast every pass. A second round in the
same session that released the 5 held nets named in the violations (commit f0f362c) was
tried on this ECO's patched layout. Its second global route left pins of the released nets
outside their guides, and the detailed router stopped:

.. code-block:: text

   eco route: round 1 left 8 violations
   eco route: 5 held nets released to be routed again
   [WARNING DRT-0215] Pin _173525_/Y not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net _067916_

That round was taken back (commit 62bfd95). Releasing such nets from the start, in a fresh
session that reads the patched DEF again, is the next change, and it has not been run. The
final views and the sign-off run below carry the 8 violations.

Final views
-----------

On the flow's own extraction of the final layout:

.. code-block:: text

   timing ss: setup WNS -34.7 ps, TNS -711.8 ps, hold WNS 0.0 ps
   timing ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -38.1 ps
   Design area 30777 um^2 58% utilization.
   clock ss clk: 20027 sinks, insertion min 369.1 mean 555.3 max 669.4 ps, spread 300.3 ps
   clock ss clk: 1221 port registers, mean 585.2 ps, farthest 97.8 ps from it, 5 over 50 ps

Setup lost 39.7 ps between the ECO's view (+5.0 ps, with the changed nets estimated) and
the extracted result. The worst endpoints are the first crossbar stage behind the west
inputs (u_xbar_pipe.west_stage[128], −34.7 ps) and the tracker's slot registers, the same
places that the repair had brought to zero on the estimate.

Clock tree
----------

The spread of 300 ps comes from the clock gates. Read on run 18's tree database at SS, each
gated branch reaches its registers together (within 3 to 60 ps), but early against the
ungated registers:

.. list-table::
   :header-rows: 1

   * - Sinks (placement estimate, SS)
     - Count
     - Mean arrival (ps)
   * - Registers without a clock gate
     - 10,595
     - 583.9
   * - Behind the 16 tracker group gates
     - 240 each
     - 487.5 to 531.5
   * - Behind the walker line and fill stage gates
     - 256 each
     - 482.0 to 564.8
   * - Behind the lookup capture gates
     - 257 each
     - 521.3 to 549.5
   * - SRAM clock pins (10 of 18 read)
     - 10
     - median 516.7, minimum 369.7

The tree builder balances each gated branch on its own and does not make up the gated
branch's shorter path, so the gated registers are clocked up to 100 ps before the ungated
ones. Paths between the two kinds see that skew, which is the likely reason that hold repair
stops with RSZ-0064 on endpoints whose setup is tight too. This was not traced path by path.
The next tree should delay each gate's clock input by its branch's shortfall once the tree
is built.

Sign-off
--------

The whole sign-off run (``signoff run signoff/parakeet.toml -j 4 --record``) read this
layout. Its results:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15
     - Run 19
   * - lock, size, design, structure, grid, placement, equiv, crossings, coverage, bench,
       parasitics, corners, power, macros, rtl, gatesim
     - pass
     - pass
   * - slack
     - setup −116.4 ps (1,644 endpoints), hold −111.8 ps (up to 806)
     - setup −40.5 ps (100 endpoints, TNS −0.757 ns), hold −38.1 ps at FF and −7.2 ps at TT
       on one endpoint
   * - electrical
     - 2,441 slew misses at SS, worst 5.883 ns; 51 ports without a buffer
     - 1,293 slew misses at SS, worst 583 ps; every port buffered
   * - ir
     - VDD 8.58%
     - VDD 3.04%, VSS 3.02% (estimate)
   * - lvs
     - pass
     - 4 shorts, 23 wire ends missing from the GDS
   * - routing
     - pass
     - 21 of 24 rules fail, among them Corner_Spacing with 2,451 to 15,650 misses a layer
       on M2 to M5
   * - drc
     - pass
     - V1.M2.EN.2 38,048, M3.S.6 4,251, M2.S.6 789 and three more rules in the 115 windows
       read; the 23 wire ends
   * - clocks
     - port skew 61 ps, TT clock slew 204 ps on 178 pins
     - port skew 68 ps at SS (188 of 1,787 port registers), TT clock slew 205.6 ps on 5 pins
   * - exceptions, constrained, sdc, mutants, goals
     - pass
     - pass

.. code-block:: text

   fail setup/func/SS: -0.04047 ns (at least 0), xbar_in[128] to u_xbar_pipe.west_stage[128]$_DFF_P_/D; 100 of 42127 endpoints miss, by 0.7574 ns in all
   fail hold/func/FF: -0.038144 ns (at least 0), u_walker.g_line_buffer[1].line_value[138]$_DFF_P_/QN to u_walker.vd_replay_pass$_SDFFE_PP0P_/D; 1 of 42124 endpoints miss
   fail slew/func/SS: 1293 pins over; worst scan_en_buffer_1_21/A 0.5829 ns (at most 0.15)
   fail drop/VDD: 3.042 % (at most 3), 21.3 mV at u_lookup.u_tag[2].u_macro (169.207, 132.72)
   fail shorts: 4 shorts: _064945_ to _067916_, _047775_ to net16369, _065667_ to _066742_, _112222_ to net14323
   fail gds/wires: 23 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 5.283 um, ...
   fail rules/Corner_Spacing/M3: 15650 in .../routing/violations.txt: _000008_ and _006424_ at 42.795 8.847 um, ...

The routing and drc misses come from the ECO. Its session extracted the routed layout before it wrote
the patched DEF, and extraction drops the router's patches from the database in memory: the
routed database holds 293,763 RECT patches and the patched DEF 1,870. Run 15 had no ECO, and
its final stage writes the views before it extracts. Extraction now runs in a session of its
own (commit c824f06), which has not yet been run through the ECO.

The 23 wire ends missing from the GDS are paths that end on a point with extension 0 after a
collinear point, such as ``VIA23 ( 57000 * ) ( 56997 * 0 )`` on net _002434_. The GDS
stream makes one path of them with no extension at its end, so the 6 nm of the segment
before it that the database extends past 56.997 um is not in the GDS. At the two sites
read, (56.994, 5.283) and (9.114, 5.517) um, the cell pin's own M2 covers that sliver. The
check passes on run 20's layout, which keeps the router's patches, so these misses follow
from the dropped patches too, by a mechanism that was not traced further.

The drc misses are the same dropped patches: V1 enclosure by M2 and corner spacing are what
the router's patches mend. The mutant check passed as before, with survivors 10, 19 and 100.
The run took 90 min on four jobs (13.8 GB peak) and renewed ``runs/signoff.csv`` (cell area 21,054.6 um²,
power 136.3 mW, wire 1.739 m). Its last line:

.. code-block:: text

   SIGNOFF FAIL parakeet-a0 (not signed off): 21 passed; failed: routing, ir, drc, lvs, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

.. code-block:: text

   PASS slvt/share               18.3% of 162279 cells are SLVT (limit 35%, tap, fill and decap cells not counted)
   PASS hold/area                4.22% (8870 buffers, 889.1 of 21054.6 um2; limit under 10%, tap, fill and decap cells not counted)
   PASS floorplan/aspect         1.199 width over height (target 1.20 +-0.01)
   INFO final/utilization        57.69% (standard cells 21054.6 um2, macros 9545.0 um2, core 252.180 x 210.330 um)

Not run
-------

The own scan and reset checks and the clock-path slew check on this layout, the ECO with extraction in its own
session, the B0 ECO, and the hand-off views.
