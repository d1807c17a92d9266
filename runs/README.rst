Runs
====

Each row is one flow run that decided something. Its record beside this table has the tool's own
lines, the diagnosis and the fix. Timing is at the slow corner (SS) with 5% derates on cells and nets,
10% on the SRAM macros and 30 ps setup uncertainty, from placement parasitics and ideal clocks until
the clock tree is built. Hold is the worst slack at the fast corner (FF). Area is the standard-cell
area that the stage reports, macros excluded (taps and endcaps included from the floorplan on).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um²)
   * - `01-stub-place.rst <01-stub-place.rst>`_
     - stand-in netlist
     - placement
     - not timed
     - not timed
     - not timed
     - not read
     - not routed
     - 7,445
   * - `02-a0-synthesis.rst <02-a0-synthesis.rst>`_
     - a584536
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 14,592
   * - `03-a0-global.rst <03-a0-global.rst>`_
     - a584536
     - global placement
     - not timed
     - not timed
     - not timed
     - 0.10
     - not routed
     - 16,331
   * - `04-a0-place.rst <04-a0-place.rst>`_
     - a584536
     - detailed placement
     - −669.3
     - −861.1
     - −11.5
     - 0.10
     - not routed
     - 17,930
   * - `05-rtl-timing-round1.rst <05-rtl-timing-round1.rst>`_
     - c3888f7
     - detailed placement
     - −322.4
     - −134.8
     - −11.4
     - not read
     - not routed
     - 17,868
   * - `06-synthesis-buffers.rst <06-synthesis-buffers.rst>`_
     - a584536 and later
     - detailed placement
     - −859.4
     - −2,082.6
     - −11.4
     - not read
     - not routed
     - not read
   * - `07-rtl-timing-round2.rst <07-rtl-timing-round2.rst>`_
     - ced1588 (edits in progress)
     - detailed placement
     - −321.2
     - −107.9
     - −12.0
     - not read
     - not routed
     - 19,093
   * - `08-setup-repair.rst <08-setup-repair.rst>`_
     - c3888f7
     - detailed placement with setup repair
     - +21.7 (met)
     - 0
     - −10.6
     - not read
     - not routed
     - 17,911
   * - `09-setup-repair-final-rtl.rst <09-setup-repair-final-rtl.rst>`_
     - ced1588
     - detailed placement with setup repair
     - +21.9 (met)
     - 0
     - −10.2
     - not read
     - not routed
     - 18,479
   * - `10-clock-tree.rst <10-clock-tree.rst>`_
     - ced1588
     - clock tree with setup and hold repair
     - −7.5
     - −0.008
     - −39.7
     - not routed
     - not routed
     - 20,326
   * - `11-frozen-rtl-tree.rst <11-frozen-rtl-tree.rst>`_
     - 4776422
     - clock tree with setup and hold repair
     - −3.0
     - −0.005
     - −10.7
     - not routed
     - not routed
     - 20,220
   * - `12-detail-route-pin-access.rst <12-detail-route-pin-access.rst>`_
     - 4776422
     - global routing; detailed routing stopped (DRT-0255)
     - not timed
     - not timed
     - not timed
     - 0
     - stopped in the first pass
     - 20,220
   * - `13-macro-keep-out.rst <13-macro-keep-out.rst>`_
     - 4776422
     - global routing; detailed routing stopped (DRT-0255, SRAM pins off the M4 tracks)
     - −2.0 (after the clock tree)
     - −0.004
     - −29.4
     - 0
     - stopped in the first pass
     - 20,626
   * - `14-first-detail-route.rst <14-first-detail-route.rst>`_
     - 4776422
     - detailed routing to zero violations in 14 passes; database lost when fill stopped
       (DPL-0050)
     - −0.1 (after the clock tree)
     - −0.0001
     - +0.3
     - 0
     - 0 (router)
     - 20,387
   * - `15-a0-first-signoff.rst <15-a0-first-signoff.rst>`_
     - 4776422
     - detailed routing to zero violations in 22 passes, fill, GDS, whole sign-off run
     - −116.4 (own extraction)
     - −42.0
     - −98.3
     - 0
     - 0 (router)
     - 20,387
   * - `16-eco-on-run15.rst <16-eco-on-run15.rst>`_
     - 4776422
     - ECO stage tried on run 15's routed database; repair ran, its detailed route did not
     - +2.6 (repair's own view on extracted parasitics)
     - 0
     - −18.4 (both corners)
     - n/a
     - not routed
     - not read
   * - `17-replicated-rtl-to-global-route.rst <17-replicated-rtl-to-global-route.rst>`_
     - 7fee166
     - global routing, stopped without converging
     - −20.1 (after the clock tree)
     - −0.02
     - −53.3
     - 786 after three rounds
     - not routed
     - 30,655
   * - `18-frozen-outline-to-global-route.rst <18-frozen-outline-to-global-route.rst>`_
     - 7fee166
     - global routing with repair, no overflow; first detailed-routing pass (65,815 violations, 40.6 min, 36.2 GB peak), then stopped
     - −19.4 (global-route parasitics)
     - −0.02
     - −55.6 (both corners)
     - 0
     - 65,815 after pass 0
     - not read
   * - `19-detail-route-eco-signoff.rst <19-detail-route-eco-signoff.rst>`_
     - 7fee166
     - detailed routing of run 18 to zero violations in 9 passes, ECO with held wiring, final
       views, whole sign-off run (SIGNOFF FAIL)
     - −40.5 (sign-off, extracted)
     - −0.757
     - −38.1 (FF, one endpoint)
     - 0
     - 0 (router); 8 after the ECO's route
     - 21,055 (sign-off)
   * - `20-eco-own-extraction.rst <20-eco-own-extraction.rst>`_
     - 7fee166
     - run 19's ECO and final again with extraction in its own session; sign-off drc and lvs
       only
     - −35.3 (final stage's extraction)
     - −0.875
     - −38.1 (FF, one endpoint)
     - 0
     - 10 after the ECO's route; sign-off drc 135 in 5 rules
     - not read
   * - `21-eco-release-rounds.rst <21-eco-release-rounds.rst>`_
     - 7fee166
     - run 19's ECO again with held patches, three release rounds and the scan-enable tree
       sized up; final views; sign-off slack and electrical only
     - −45.3 (final stage's extraction)
     - −0.625
     - −38.0 (FF, one endpoint)
     - 0
     - 356 after the ECO's third route round
     - not read
   * - `22-grid-tree-rebuild.rst <22-grid-tree-rebuild.rst>`_
     - 7fee166
     - rebuild from synthesis with the new grid, scan-enable tree and balanced clock tree, to
       global route with repair
     - −29.1 (global-route parasitics)
     - −0.066
     - −8.9 (FF)
     - 0
     - not routed in detail
     - not read
   * - `23-b0-first-eco.rst <23-b0-first-eco.rst>`_
     - 7fee166
     - first B0 ECO, from run 21's final layout; stopped in its route
     - +3.0 (B0 ECO's view before routing)
     - 0
     - −24.7 (FF, with B0's 10 ps uncertainty)
     - n/a
     - 9,737 after the route's second pass
     - not read
   * - `24-routed-eco-signoff.rst <24-routed-eco-signoff.rst>`_
     - 7fee166
     - run 22 routed in detail, ECO with restored wiring, final views, whole sign-off
       (SIGNOFF FAIL); B0 from it ended for want of memory in its route
     - +0.07 (sign-off)
     - 0
     - +9.5 (FF, sign-off)
     - 0
     - 0 after the ECO's second round; sign-off routing 186 Corner_Spacing
     - 20,959 (sign-off)
   * - `25-eco-slew-repair.rst <25-eco-slew-repair.rst>`_
     - 7fee166
     - run 24's ECO again with clock-net buffering and slew repair on extracted parasitics;
       stopped in its first route round
     - +27.0 (ECO's view after repair, before routing)
     - 0
     - +10.0 (FF, ECO's view)
     - 0
     - 378 after the first route round
     - not read
   * - `26-eco-clock-pass.rst <26-eco-clock-pass.rst>`_
     - 7fee166
     - run 24's ECO again with a clock pass (clock nets over the slew limit routed on M6 and
       up, the entry macros' net split and buffered), a register moved to a nearer leaf and
       slew repair; the second route round stopped; final views, whole sign-off
     - −43.6 (sign-off)
     - −0.200
     - +9.0 (FF, sign-off)
     - 0
     - 31 after the timing pass's first route round; sign-off routing 19 shorts and 251 Corner_Spacing, lvs 15 shorts
     - 20,977 (sign-off)
   * - `27-eco-long-net-split.rst <27-eco-long-net-split.rst>`_
     - 7fee166
     - run 24's ECO again without HB wire buffers, with long nets over the slew target split
       on their extracted parasitics and the rule trunk nets routed again; the second route
       round stopped; final views, whole sign-off
     - −35.0 (sign-off)
     - −1.866
     - +8.9 (FF, sign-off)
     - 0
     - 80 after the timing pass's first route round; sign-off routing 45 shorts and 407 Corner_Spacing, lvs 34 shorts
     - 20,984 (sign-off)
   * - `28-eco-threshold-pass.rst <28-eco-threshold-pass.rst>`_
     - 7fee166
     - run 24's ECO again with the rule trunk nets left as routed, no BUFx2 or BUFx3 wire
       buffers and a threshold pass on the routed result; second route round stopped; final
       views; whole sign-off run, then again with ``--record``
     - −9.1 (final stage's own report)
     - −0.110
     - +9.2 (FF, final stage's own report)
     - 0
     - 90 after the timing pass's first route round
     - not read
   * - `29-eco-corner-rounds.rst <29-eco-corner-rounds.rst>`_
     - 7fee166
     - run 28's ECO from its first round's layout, with two later route rounds that release
       the checker's corner-spacing pairs and hold the nets beside them as regular nets;
       threshold pass, final views and whole sign-off run
     - +10.6 (final stage's own report)
     - 0
     - +7.1 (FF, final stage's own report)
     - 0
     - 0 after round 3; 31 corner-spacing pairs by the router's checker
     - not read
   * - `30-eco-repeat-guards.rst <30-eco-repeat-guards.rst>`_
     - 7fee166
     - repeat stage on run 29's ECO layout (repeaters on the rule trunk nets, delay cells for
       the staying loads, corner guards), four route rounds, threshold pass, final views;
       sign-off run without ``--record``
     - −2.2 (final stage's own report)
     - −0.004
     - −4.3 (FF, final stage's own report)
     - 0
     - 6 after round 4; 9 corner-spacing pairs and 2 shorts by the router's checker
     - not read
   * - `31-mended-rtl-tree-repeaters.rst <31-mended-rtl-tree-repeaters.rst>`_
     - 2990d1d
     - tree stage, with SRAM clock repeaters
     - +10.6 (tree stage's own report)
     - 0
     - +7.6
     - not routed
     - not routed
     - not read
   * - `32-mended-rtl-build.rst <32-mended-rtl-build.rst>`_
     - 2990d1d
     - global route; its repair had not finished when the session that ran it ended
     - −240.1 (global route before repair; tree stage −42.5)
     - −19.3
     - −88.3 (global route before repair; tree stage −4.9)
     - 0
     - not routed
     - not read
   * - `33-bridge-mend-build.rst <33-bridge-mend-build.rst>`_
     - 5d32e6c
     - tree stage, with the slew criterion for SRAM clock repeaters
     - +2.8 (tree stage's own report; −67.6 before its repair)
     - 0
     - +7.1 (−75.1 before the stage's repair)
     - not routed
     - not routed
     - not read
   * - `34-bridge-mend-route.rst <34-bridge-mend-route.rst>`_
     - 5d32e6c
     - detailed route and fill
     - −47.0 (global route stage's own report; −138.9 before its repair, −256.5 after slew
       repair)
     - −0.17
     - −3.4 (worst of both corners; −64.6 before the stage's repair)
     - 0
     - 0 after ten passes (72,133 after the first)
     - 21,536 (separate OpenDB count of the stage's database)
   * - `35-bridge-mend-eco.rst <35-bridge-mend-eco.rst>`_
     - 5d32e6c
     - ECO, third route round when stopped
     - +16.4 (ECO timing pass's own report before its route; −62.1 on the routed extraction)
     - 0.0
     - +10.0 (same report; −8.3 on the routed extraction)
     - n/a
     - 35 after the second route round, 482 in the whole-layout check after it
     - not counted
   * - `36-bridge-mend-rebuild.rst <36-bridge-mend-rebuild.rst>`_
     - 5d32e6c
     - detailed routing, first pass (72,157 violations, 61 minutes, 38.9 GB peak)
     - −30.4 (global route stage's own report; −106.2 before its repair, −292.6 after slew
       repair)
     - −0.10
     - +1.1 (worst of both corners; −46.5 before the stage's repair)
     - 0
     - 72,157 after the first pass
     - 21,350 without taps (separate OpenDB count of the stage's database)
   * - `37-bridge-mend-third-build.rst <37-bridge-mend-third-build.rst>`_
     - 5d32e6c
     - detailed routing, first pass (72,146 violations, 63 minutes, 39.5 GB peak)
     - −36.1 (global route stage's own report; −92.7 before its repair, −193.6 after slew
       repair, +20.0 after setup repair, +17.6 after hold repair)
     - −0.66
     - +2.8 (worst of both corners; −71.7 before the stage's repair)
     - 0
     - 72,146 after the first pass
     - 21,368 without taps (separate OpenDB count of the stage's database)
