Run 27: ECO with long-net splits and no HB wire buffers, whole sign-off
=======================================================================

Run 27 runs the ECO stage again on run 24's routed layout (``make REV=a22 eco``, then ``make
REV=a22 final``), with flow commit 4eabf1a, RTL commit 7fee166 and the layout of runs 22 and
24 up to detailed routing. It answers three of run 26's sign-off misses:

- The ECO's ``repair_design`` no longer takes the HB delay cells (commit 3833452). In run 26
  all 64 of its wire buffers were HB1xp67, and 82 of the 151 slew misses at SS and the worst
  setup path (−43.6 ps) ran through them.
- After ``repair_design``, every net that is still over 135 ps (the 150 ps limit less the 10%
  repair margin) on its extracted parasitics, and that the repair left alone, gets a BUFx4f
  halfway between its driver and the mean of its far loads (``ECO_SPLIT_BUFFER``). Run 26's
  sign-off had about 30 such nets of 100 to 160 um behind earlier stages' wire buffers, up to
  255 ps at load_slew9102/A, which ``repair_design`` had passed on its placement estimate.
- The clock pass routes the two trunk nets with the tree's double-spacing rule again from M6
  up without the rule (153 and 165 ps at the tag and staging macros' clock buffers).

.. image:: images/27-final.png
   :width: 480
   :alt: Final layout of run 27

Clock pass
----------

.. code-block:: text

   eco clock: worst slew at SS 125.0 ps at register clock pins, 326.9 ps at the tree's other pins
   eco clock: clknet_1_1_0_clk_trunk_centre_out_regs at 153.2 ps loses the non-default rule CTS_NDR_1
   eco clock: clknet_2_3_0_clk_trunk_centre_out_regs at 164.7 ps loses the non-default rule CTS_NDR_1
   eco clock: u_walker.fill_line\[162\]$_DFF_P_/CLK at 124.9 ps moved from clknet_leaf_12_... (52.3 um) to clknet_leaf_10_... (4.7 um)
   eco clock: 11 clock nets to route again
   eco_clock: 570.50 s, 4967744 kB peak

The entry macros' net was split as in run 26. The eleven nets routed to zero violations in one
round (53, 9, 3, 3, 0; 331 s, 12.4 GB).

Timing pass
-----------

.. code-block:: text

   eco: before repair
   worst slack max -76.3
   worst slack min -20.3
   tns max -2888.6
   [INFO RSZ-0034] Found 123 slew violations.
   [INFO RSZ-0038] Inserted 65 buffers in 121 nets.
   eco: eco_split_0 at (152.9, 178.1) um splits net9087 (255.1 ps at SS, loads up to 54.3 um from wire9103/Y), driving 2 of its 2 loads
   eco: 47 nets over 135.0 ps split
   [INFO RSZ-0051] Resized 1295 instances: 75 up, 1 up match, 0 down, 1219 VT
   [INFO RSZ-0051] Resized 88 instances: 28 up, 1 up match, 0 down, 59 VT
   [INFO RSZ-0046] Found 397 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 359 hold buffers.
   eco: after repair, on the extracted parasitics of the nets left alone
   worst slack max 12.6
   worst slack min 10.0
   eco: 591 cells added, resized or moved, 1183 nets to route again
   eco: 828.83 s, 6601824 kB peak

Setup read −76.3 ps before repair on the clock pass's extracted layout, against −61.2 ps in
run 26: the two trunk nets without their rule moved the arrivals below them. ``repair_design``
took BUFx2 for 46 and BUFx3 for 19 of its 65 buffers now that the HB cells are out of its reach.

The route's first round took the 1,183 open nets (run 26: 996) from 7,306 violations after its
first pass to 2,303, 1,588, 658, 339, 203 ... 93, 89, 88, 76 and ended at 80 after 24 passes
(3,287 s, 34.6 GB peak, twelve threads): 44 shorts, 23 end-of-line keep-outs, 11 metal spacings
and 2 end-of-line spacings. The make was stopped when the second round began, so that a whole
sign-off run could be read within the time set for the run, and the first round's merged
layout was filled with the stage's own ``flow/eco_fill.tcl`` and taken on by ``make REV=a22
final``, as in run 26. The whole ECO took 87 minutes to the end of that round.

Final stage and own checks
--------------------------

The final stage's own report, on its own extraction:

.. code-block:: text

   timing ss: setup WNS -35.0 ps, TNS -1866.2 ps, hold WNS 0.0 ps
   timing ff: worst setup slack 182.4 ps, worst hold slack 8.9 ps
   clock ss clk: 20027 sinks, insertion min 480.3 mean 591.6 max 690.9 ps, spread 210.6 ps
   clock ss clk: 1221 port registers, mean 596.1 ps, farthest 55.6 ps from it, 24 over 50 ps
   clock ff clk: 1221 port registers, mean 374.3 ps, farthest 37.4 ps from it, 0 over 50 ps

Its slew report at SS lists 10 pins over 150 ps (run 26: 151). The worst are _141183_/A and
_141227_/A at 198.9 ps, then the tag macros' clock buffers at 192.2 and 189.4 ps and three
staging ones at 161.0 to 180.2 ps, all on the two trunk nets that lost their rule (run 26:
167.6 and 153.3 ps with it). The worst setup path, from u_walker.queue_busy to
u_walker.queue_check[572], launches below those trunk nets and runs through wire2, one of the
ECO's BUFx2 wire buffers (111 ps of slew at its output). The port registers' spread at SS grew
from 46.3 to 55.6 ps. Routing those two nets again therefore costs more than it gains, and
commit 5a8772a leaves them as routed again.

The project's own checks ran beside the sign-off run (``make -j2 REV=a22 signoff
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``), and all passed, each bad case caught:

.. code-block:: text

   PASS check-scan: 16 chains, 20078 flops, shifted with verilator in 234 s
   PASS check-reset-x: every control output known after reset in both release orders, in 83 s
   PASS slvt/share               19.0% of 161117 cells are SLVT (limit 35%, tap, fill and decap cells not counted)
   PASS hold/area                3.33% (6875 buffers, 697.8 of 20984.3 um2; limit under 10%, tap, fill and decap cells not counted)
   PASS floorplan/aspect         1.199 width over height (target 1.20 +-0.01)

Whole sign-off
--------------

``signoff run signoff/parakeet.toml -j 6 --record`` on the final database (the folder linked
as ``build/flow/a0``), from the make target above:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 569 s
           fail shorts: 34 shorts: VDD to _094162_ to _096134_, _094107_ to scan_en_buffer_0_667_net, ...
   OPEN  electrical   7 of 13 items passed, 1292 s
           fail slew/func/SS: 10 pins over; worst _141183_/A 0.1989 ns (at most 0.15), _141227_/A 0.1988 ns (at most 0.15)
           fail slew/func/TT: 7 pins over; worst u_lookup_u_tag_0__u_macro_clock/A 0.1853 ns (at most 0.15), ...
           fail slew/func/FF: 4 pins over; worst u_lookup_u_tag_0__u_macro_clock/A 0.1827 ns (at most 0.15), ...
   OPEN  slack        35 of 36 items passed, 1303 s
           fail setup/func/SS: -0.03499 ns (at least 0), u_walker.queue_busy$_DFF_P_/QN to u_walker.queue_check[572]$_DFFE_PP_/D; 181 of 42127 endpoints miss, by 1.866 ns in all
   PASS  ir           2 of 2 items passed, 1840 s
   OPEN  routing      3 of 22 items passed, 2751 s
           fail rules/Corner_Spacing/M2: 95 ...
           fail rules/Corner_Spacing/M3: 296 ...
   OPEN  drc          3 of 5 items passed, 2760 s
           fail rule/M2.S.6: 44 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 108 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  clocks       15 of 16 items passed, 4381 s
           fail port_skew/func/SS/clk: 0.05679 ns (at most 0.05), u_intake.port_entry[152]$_DFFE_PP_/CLK at 0.6107, mean 0.554; 21 of 1787 port registers over
   SIGNOFF FAIL parakeet-a0 (not signed off): 22 passed; failed: clocks; open: routing, drc, lvs, slack, electrical
   signoff_run: 4408.09 s, 14719580 kB peak

.. list-table::
   :header-rows: 1

   * - Item
     - Run 26
     - Run 27
   * - Setup at SS (func)
     - −43.6 ps, 9 endpoints, −0.200 ns
     - −35.0 ps, 181 endpoints, −1.866 ns
   * - Hold at SS, TT, FF
     - +13.2, +10.1, +9.0 ps
     - +12.7, +11.0, +8.9 ps
   * - Data slew over 150 ps, SS, TT, FF
     - 151, 99, 72 pins, worst 478.8 ps
     - 10, 7, 4 pins, worst 198.9 ps
   * - Clock slew at TT
     - 47.3 ps, 0 pins over 60
     - 46.8 ps, 0 pins over 60
   * - Port skew, clk, at SS, TT, FF
     - 44.3, 37.7, 34.3 ps
     - 56.8, 47.4, 42.8 ps (SS over 50)
   * - IR drop, VDD and VSS
     - 2.31%, 2.05%
     - 2.31%, 2.05%
   * - lvs shorts
     - 15
     - 34
   * - Routing: shorts, other spacing, corner spacing
     - 19, 13, 251
     - 45, 32, 407
   * - drc M2.S.6, M3.S.6
     - 25, 68
     - 44, 108

The slew repair works: 151 pins at SS came down to 10. What is left are two loads of one net
at 198.9 ps and the macro clock buffers on the two trunk nets that lost their rule, which
also moved the port registers' arrivals (56.8 ps at SS) and most of the setup misses. The
corner spacing, the shorts and the drc markers all grew with the number of nets that the ECO
routed (1,183, run 26: 996) and with its stopped route. Lvs and routing failed only under
their pending rows, and clocks on the port skew at SS, which is new. The figures went to
``runs/signoff.csv`` (``--record``), and ``signoff/pending`` now holds this run's rows.

Corner spacing against held wiring
----------------------------------

Run 26's sign-off found 251 corner-spacing pairs. 247 of them hold exactly one of the 996 nets
that the timing pass's first route round routed, and none holds two, so they arise where a new
wire meets held wiring; in run 27, 400 of the 407 pairs hold one of its 1,183 routed nets and
4 more a net of the clock pass. The router's own check was run on a 12 um square around one of them
(M3, ``_009637_`` against ``scan_en_buffer_5_1_net`` at (67.6, 142.1) um), with
``drt::check_drc`` on three DEFs of that round:

.. list-table::
   :header-rows: 1

   * - Layout read
     - Markers
   * - The route session's output, held nets as special wiring
     - 0
   * - The merged layout, every net a regular routed net
     - 1, Corner Spacing on M3
   * - The merged layout with every held net's wiring FIXED
     - 1, Corner Spacing on M3

So the checker, and with it the router, sees no corner spacing against special wiring, while
FIXED wiring on regular nets is checked in full. Two route sessions on run 26's round-1 input
(996 open nets, twelve threads) then tried to hold the other nets as regular nets without
guides:

.. list-table::
   :header-rows: 1

   * - Held nets
     - First pass
     - End
   * - Routed, with their wiring as it was
     - 3,836 violations at 90% after 19 min, 39.6 GB
     - ``[ERROR DRT-1231] Pin u_dram_port.queue_data\[304\]$_DFFE_PP_/SE does not have access
       point``, and the same for ``u_intake.held_sector\[668\]$_DFFE_PP_/SE``; 1,746 s, 41.6 GB
       peak
   * - FIXED wiring
     - 3,509 violations at 90% after 22 min, 46.0 GB
     - The same error on ``u_intake.held_sector\[668\]$_DFFE_PP_/SE``; 1,913 s, 48.0 GB peak,
       at the machine's limit

Both pins are scan enables on leaf nets of the scan-enable tree that the ECO did not touch.
Pin access alone on the same layout (``pin_access``, eight threads, 8.4 min, 1.5 GB) gave every
standard-cell pin an access point (``#stdCellPinNoAp = 0``), both of these pins one preferred
point each, so the stop comes from the router's handling of held regular nets and not from pin
access. Its cause was not traced. 'signoff help closing' gives the same stop on an ECO of a
routed block and mends it by destroying those nets' wires too and routing again. Each stop
costs a whole first pass here (about 25 minutes at twelve threads, at up to 48 GB), and how many
stops a route would meet is not known, so that was not tried within this run. The ECO's route
therefore still holds the other nets as special wiring, and the corner spacing against it
stays open. The two route sessions ran outside make, from a copy of ``flow/eco_route.py``
changed for the trial; neither change was committed.

A third session, after the sign-off run, took run 27's own round-1 input (1,183 open nets)
with the held wiring FIXED and the wires of the two scan-enable nets that had stopped the
router (``scan_en_buffer_0_260_net`` and ``scan_en_buffer_0_9_net``) taken off, on eight
threads. Its first pass went through without ``DRT-1231`` and ended at 7,737 violations (the
special-wiring round of run 27: 7,306) after 39.5 minutes at a 44.9 GB peak, close to the
machine's 47 GB. Its second pass counted 5,860 violations at 30% after 11 minutes, and the
session was stopped there so that the run's records could land. Whether such a route
converges, and whether it clears the corner spacing, was therefore not measured.

What the run decided
--------------------

- Keeping the HB cells out of the ECO's ``repair_design`` and splitting the long nets that
  stay over the target on their extracted parasitics take the data slew from 151 pins to 10
  at SS; both are kept.
- Routing the two trunk nets with the tree's rule again from M6 up makes their macro clock
  buffers slower and moves the port registers' arrivals, with or without the rule: commit
  5a8772a leaves them as routed, and their macros need taps of their own from the tree stage.
- The ECO's route does not converge in one round once it has over 1,000 nets to route, and
  its router checks no corner spacing against the special wiring it holds. Holding the other
  nets as regular nets shows the corner spacing to the router, but stopped it on DRT-1231
  twice. With the two stopping nets' wiring taken off, as 'signoff help closing' describes,
  the first pass went through; a whole route of that kind, at close to the machine's memory,
  is the next step.
