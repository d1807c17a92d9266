Run 24: run 22 routed in detail, ECO with restored wiring, whole sign-off
=========================================================================

Run 24 takes run 22's global route on to the GDS in the same build folder (``make REV=a22
detail``, then ``make REV=a22 eco`` and ``make REV=a22 final`` at commit a02fed1), and runs the
whole sign-off on the result under the name parakeet-a0 (``signoff run signoff/parakeet.toml
-j 4 --record``; the folder was linked as ``build/flow/a0``). RTL commit 7fee166 as in runs 17
to 22.

Detailed routing
----------------

Twelve threads, zero violations after ten passes, as in run 19:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Violations
     - 65,196
     - 14,504
     - 12,877
     - 510
     - 52
     - 31
     - 15
     - 2
     - 2
     - 0

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 19:19:38, elapsed time = 01:50:40, memory = 36281.81 (MB), peak = 41959.72 (MB)
   detail_route: 7044.21 s, 42966756 kB peak

The stage took 1 h 57 min with a 43.0 GB peak against 2 h 28 min and 41.4 GB in run 19. The
peak is over the 40 GB aimed at. A probe session of about 6 GB (below) ran beside the first
passes with a 16 GB swap file switched on; whether the router's pages went to swap then was
not measured.

The ECO's lost wiring
---------------------

Run 21's ECO left 1,549 nets open beyond the 1,515 whose wires it destroyed. A probe compared
run 19's routed database with run 21's patched one net by net: 1,545 of the open nets touch
only cells whose threshold repair had swapped (same layout and pins), and 4 touch no changed
cell at all. ``replace_cell`` and ``dbInst::swapMaster`` alone keep the wires, also inside
``global_route -start_incremental``; a ``repair_timing -setup -sequence vt_swap`` on the same
layout left 2,787 nets without wires. The cause inside ``repair_timing`` was not traced.

Commit a02fed1 writes the layout as read to DEF at the start of the ECO, and
``flow/eco_restore.py`` copies back the wiring of every net that lost it while its pins and
the layout of its cells (master up to the threshold suffix, place, orientation) stayed the
same. On run 21's patched DEF it restored 1,549 nets in 30 s. The same commit repairs setup
with threshold swaps first, since they need no new routing; on run 19's layout that pass
alone took the worst setup slack from −66.2 ps to +25.7 ps, with 68 cells sized in its last
pass.

ECO
---

.. code-block:: text

   eco: before repair
   worst slack max -50.6
   worst slack min -8.8
   tns max -1973.0
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO RSZ-0051] Resized 943 instances: 0 up, 0 up match, 0 down, 943 VT
   [INFO RSZ-0051] Resized 55 instances: 34 up, 0 up match, 0 down, 21 VT
   [INFO RSZ-0046] Found 245 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 12 resizes of scan-enable buffers
   worst slack max 22.8
   worst slack min 7.9
   eco: 296 cells added, resized or moved, 587 nets to route again
   eco restore: wiring of 2176 unchanged nets restored from build/flow/a22/eco/0_routed.def
   eco restore: 323 nets left to route, had no wiring before
   eco restore: 243 nets left to route, pins changed
   eco restore: 98 nets left to route, a cell changed or moved

Setup read −50.6 ps on the routed layout against −29.1 ps at global route, so detailed routing
lost about 21 ps here. The first round routed the 587 open nets in 24 passes (1,915, 502, 312,
126, 63 ... 5 violations), 1,295 s and 24.9 GB, and left five shorts on M2. The second round
freed the 73 nets within 0.1 um of them, and reached zero violations in eight passes (405 s,
12.7 GB). The whole ECO stage took about 40 minutes. Run 21's ECO changed 983 cells, left
3,064 nets open and ended its rounds at 151, 218 and 356 violations.

Final stage, own clock report (SS):

.. code-block:: text

   clock ss clk: 20027 sinks, insertion min 477.3 mean 588.7 max 662.4 ps, spread 185.1 ps
   clock ss clk: 1221 port registers, mean 589.4 ps, farthest 46.1 ps from it, 0 over 50 ps
   clock ff clk: 20027 sinks, insertion min 296.3 mean 363.3 max 411.5 ps, spread 115.2 ps

Whole sign-off
--------------

``SIGNOFF FAIL parakeet-a0 (not signed off): 21 passed; failed: ir, drc, lvs, slack, clocks;
open: routing, electrical``, in 3,376 s with a 13.1 GB peak. The pending list still held run
19's rows, so ir, lvs and slack failed only on rows under which nothing failed any more, and
clocks and drc on such rows as well as on their own misses.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
     - Run 24
   * - Setup at SS (func)
     - −40.5 ps, 100 endpoints
     - +0.07 ps, met (u_walker.queue_busy to u_walker.queue_check[346])
   * - Hold at FF
     - −38.1 ps
     - +9.5 ps, met (TT +9.8 ps, SS +12.7 ps)
   * - IR drop, VDD and VSS
     - 3.04%, 3.02%
     - 2.31%, 2.05%, pass (16.2 mV at u_lookup.u_tag[2].u_macro)
   * - Port skew, clk, at SS, TT, FF
     - 68, 67, 66 ps
     - 44.2, 37.5, 34.1 ps, pass (at most 50)
   * - Clock slew at TT
     - 205.6 ps, 5 pins
     - 113.6 ps, 1 pin (u_walker.fill_line[162]/CLK)
   * - Data slew over 150 ps, SS, TT, FF
     - 1,293, 595, 375 pins
     - 168, 86, 70 pins, worst 326.7 ps
   * - lvs shorts, GDS wire ends
     - 4, 23
     - pass, pass
   * - routing rules
     - 21 of 24 fail
     - Corner_Spacing: 44 on M2, 133 on M3, 5 on M4, 2 on M6, 2 on M7
   * - drc (115 windows)
     - six rules, V1.M2.EN.2 38,048
     - M2.S.6 23, M3.S.6 55; GDS wire ends pass

Causes of what is left:

- Data slew. The worst four pins are the clock buffers of the entry macros, all on one net of a
  clock-gate delay chain, clkdelay_121_net, driven by a BUFx4 at (179.2, 142.0) um, with loads
  from 47 to 208 um across the north band (224 to 327 ps at SS). The tap trials of the tree
  stage chose the same chain net for all four macros. The rest are data pins that the repairs
  before detailed routing saw on global-route parasitics only, such as wire9504/A (287.6 ps) on
  a 58 um net from an INVx2. Commit 9d5270b buffers such clock nets at their driver and runs
  ``repair_design`` on the extracted parasitics in the ECO.
- Clock slew. u_walker.fill_line[162] stands at (134.8, 180.9) um, 48 um from the other 16 loads
  of its leaf buffer (124.3 ps at SS). It stands there in the placed, tree and global-route
  databases alike: the tree builder clustered it onto that leaf, and the tree stage moves only
  registers that hang on upper nets.
- Corner spacing. 140 of the 186 routing pairs hold a net that the first ECO round routed while
  all other wiring was held as special nets, and that router reported none of them: it does not
  hold corner spacing against the held wiring. The other 46 were not traced. The drc markers
  lie at the same spots.

The figures went to ``runs/signoff.csv`` (``--record``).

The project's own checks ran afterwards on the same final database (``make REV=a22 -k
check-scan check-reset-x check-layout-metrics`` and their ``-bad`` targets, with
``RESET_ON=final``), and all passed, each bad case caught:

.. code-block:: text

   PASS check-scan: 16 chains, 20078 flops, shifted with verilator in 135 s
   PASS check-reset-x: every control output known after reset in both release orders, in 66 s
   PASS slvt/share               18.9% of 160887 cells are SLVT (limit 35%, tap, fill and decap cells not counted)
   PASS hold/area                3.27% (6762 buffers, 686.3 of 20959.1 um2; limit under 10%, tap, fill and decap cells not counted)
   PASS floorplan/aspect         1.199 width over height (target 1.20 +-0.01)
   PASS clock_slew/limits        no SDC limits clock-path slew (set_max_transition -clock_path) in modes func, shift, so the check does not apply

Time and memory
---------------

Runs 22 and 24 together are one build from synthesis to the GDS, each stage once from its
stamp (``build/flow/a22/logs/resources.txt``), on eight threads and twelve for routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 291 s
     - 0.5 GB
   * - Floorplan and grid
     - 47 s
     - 1.0 GB
   * - Global placement
     - 414 s
     - 2.6 GB
   * - Placement repair
     - 543 s
     - 2.4 GB
   * - Clock tree
     - 3,353 s
     - 3.7 GB
   * - Global routing with repair
     - 4,412 s
     - 6.2 GB
   * - Detailed routing and fill
     - 7,063 s
     - 43.0 GB
   * - ECO (extraction, repair, two route rounds, fill)
     - 2,313 s
     - 24.9 GB
   * - Final views
     - 78 s
     - 0.9 GB
   * - Sign-off run
     - 3,376 s
     - 13.1 GB
   * - Own checks (scan, reset, layout metrics and their bad cases)
     - about 11 min
     - not logged

That is 5 h 8 min to the GDS and about 6 h 15 min with the sign-off run and the own checks,
leaving out the steps that log no time (scan swap, macro and pin placement, scan stitching,
legalization, the GDS stream and the ECO's DEF scripts, a few minutes together). The 6 h aimed
at is not met: detailed routing, global routing with repair and the tree stage's 54 trial
taps take 4 h 6 min between them.

Hand-off views of A0
--------------------

``make -j 4 views REV=a0`` wrote the views of run 24's final database in 317 s (4.7 GB peak):
LEF abstract, Liberty at SS, TT and FF each in a session of its own, SPEF for each corner,
the netlist, the GDS and the SDC of both modes. Each Liberty session times the block alone,
with the constraints read without their driving cells:

.. code-block:: text

   views ff: worst setup slack 180.4 ps, worst hold slack 0.7 ps
   views ss: worst setup slack 0.1 ps, worst hold slack 11.9 ps
   views tt: worst setup slack 135.2 ps, worst hold slack 7.6 ps

Hold at FF reads 0.7 ps there against 9.5 ps at sign-off; without a driving cell an input's
edge is ideal, and the worst FF hold path of that session was not read.

B0 from run 24
--------------

``make A0_FINAL=build/flow/a22/final B0=build/flow/b0 b0`` ran beside the sign-off run:

.. code-block:: text

   b0 eco before repair, ss: worst setup slack 0.1 ps, setup TNS 0.0 ps, worst hold slack 7.7 ps
   b0 eco before repair, ff: worst setup slack 163.8 ps, setup TNS 0.0 ps, worst hold slack 4.5 ps
   b0 eco before repair: 7611 pins over their slew limit
   [INFO RSZ-0038] Inserted 2046 buffers in 1531 nets.
   b0 eco after repair, ss: worst setup slack 21.3 ps, setup TNS 0.0 ps, worst hold slack 17.3 ps
   b0 eco after repair, ff: worst setup slack 188.0 ps, setup TNS 0.0 ps, worst hold slack 10.0 ps
   b0 eco after repair: 330 pins over their slew limit
   b0 eco: added and moved 4007 (2.49%) against the cap of 4827 (3%)
   eco restore: wiring of 354 unchanged nets restored from build/flow/b0/eco/0_routed.def

Its route of 7,527 open nets stood at 36,483 violations after pass 0 and 11,428 after pass 1,
when the kernel ended the router (32.7 GB) for want of memory while the sign-off run held
13 GB beside it. B0 was not built. Most of its work is the 100 ps slew limit: 7,611 pins over
it on run 24's layout, though every stage before detailed routing repairs to 100 ps.
