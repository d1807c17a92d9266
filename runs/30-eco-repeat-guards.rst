Run 30: repeaters on the rule trunk nets and corner guards, on run 29's layout
=============================================================================

Run 29's sign-off left three groups open: 4 clock-buffer pins over the 150 ps slew limit at
SS, on the two trunk nets that carry the tree's double-spacing rule, and 29 corner-spacing
pairs with 4 end-of-line violations in routing and drc. Run 30 adds a repeat stage after the
ECO (flow commit 8c52ec8 and after) and runs it by make on run 29's ECO layout
(``build/flow/a22/eco/parakeet.odb``), then takes the result through the threshold pass, the
final stage and a whole sign-off run. RTL commit 7fee166, as in runs 17 to 29.

Cause of the slew misses
------------------------

The tag macros' clock buffers hang on ``clknet_2_3_0_clk_trunk_centre_out_regs`` 137 and 157
um from its BUFx12f driver, and the staging macros' on ``clknet_1_1_0_clk_trunk_centre_out_regs``
up to 200 um from theirs. Read on run 29's extraction, the trunk's own loads near each driver
see 58 to 87 ps, while the far loads see 153 to 171 ps and arrive 56 ps after the driver's
output. The slew comes from the long wire, so a stronger driver cannot mend it, and runs 26
and 27 found that routing these nets again on the upper layers, with or without the rule,
made it worse (189 to 211 ps).

.. code-block:: text

   eco repeat before, extracted: u_lookup_u_tag_0__u_macro_clock/A on clknet_2_3_0_clk_trunk_centre_out_regs, slew 170.7 ps, arrival 467.9 ps at SS
   eco repeat before, extracted: u_staging_u_bank_4__u_macro_clock/A on clknet_1_1_0_clk_trunk_centre_out_regs, slew 153.1 ps, arrival 421.0 ps at SS
   eco repeat before, extracted: clkbuf_3_7_0_clk_trunk_centre_out_regs/A on clknet_2_3_0_clk_trunk_centre_out_regs, slew 83.3 ps, arrival 433.9 ps at SS

The repeat stage
----------------

``flow/eco_repeat.tcl`` takes every clock net with a non-default rule whose loads lie more
than 120 um from the driver, puts a BUFx12f halfway between the driver and those loads'
centre, and moves them onto its output net, which gets the same rule. Three nets qualified;
the third, ``clknet_2_2_0``, carries staging macro 5's clock buffer at 131 ps.

.. code-block:: text

   eco repeat: eco_repeat_0 at (100.4, 84.5) um on clknet_1_1_0_clk_trunk_centre_out_regs for u_staging_u_bank_4__u_macro_clock/A, u_staging_u_bank_1__u_macro_clock/A, u_staging_u_bank_0__u_macro_clock/A
   eco repeat: eco_repeat_1 at (121.6, 80.3) um on clknet_2_2_0_clk_trunk_centre_out_regs for u_staging_u_bank_5__u_macro_clock/A
   eco repeat: eco_repeat_2 at (115.8, 119.7) um on clknet_2_3_0_clk_trunk_centre_out_regs for u_lookup_u_tag_1__u_macro_clock/A, u_lookup_u_tag_0__u_macro_clock/A
   eco repeat: eco_repeat_0 legalized 14.3 um from its point

With the far wire off the driver, the loads that stay come earlier. On placement estimates
the level-3 trunk buffers below the tag net came 17 to 18 ps early at SS, which would move
half of the centre trunk's registers against the rest. A first trial sized the drivers down
to compensate: the best sizes (BUFx5 and BUFx4f) still left the staying loads 18 and 23 ps
off and made the repeated branches 27 to 40 ps late, so that trial was dropped. The stage
instead puts a delay cell ahead of each staying load that drives no other repeated net
(``keep_arrival`` of the clock pass, now shared in ``flow/eco_procs.tcl``):

.. code-block:: text

   eco clock: eco_clock_delay_2 (BUFx2_ASAP7_75t_L) ahead of clkbuf_3_5_0_clk_trunk_centre_out_regs/A, which was 18.3 ps early and is now -7.8 ps off
   eco clock: eco_clock_delay_5 (BUFx2_ASAP7_75t_L) ahead of clkbuf_3_6_0_clk_trunk_centre_out_regs/A, which was 26.7 ps early and is now 1.3 ps off
   eco repeat: clkbuf_3_7_0_clk_trunk_centre_out_regs/A output arrival SS 480.7 -> 490.8 ps, FF 261.5 -> 259.7 ps (estimated)
   eco repeat: u_staging_u_bank_2__u_macro_clock/A output arrival SS 456.1 -> 449.0 ps, FF 240.4 -> 236.7 ps (estimated)
   eco repeat: 3 repeaters, 11 clock nets to route again

After legalization the estimates put the four level-3 buffers 6 to 10 ps late at SS and 0.5 to
4 ps early at FF. The macros' inputs had at least 25.5 ps of hold at FF in run 29, so the few
ps by which their clocks move leave them met. The session took 1,004 s at 4.9 GB, most of it in
the estimates of ``keep_arrival``.

Corner guards
-------------

All 29 corner-spacing pairs of run 29 held a net that its third round had routed; 14 of the
partners were scan-enable or clock nets, which the route keeps as special wiring (run 27's
trials that held them as regular nets stopped on ``DRT-1231``), and the router keeps no
corner spacing from special wiring. ``flow/eco_release.py`` now also lists the wide and clock
nets within 1.0 um of a released net's wiring (``--guard-list``), and ``flow/eco_route.py``
puts a 2 nm blockage at each convex corner of their shapes on M2 and M3, touching it
diagonally, so that the metal spacing of 18 nm that the router keeps from blockages also
keeps the 20 nm corner spacing. The blockages exist only in the route session. The cost is
the track beside each line end of those nets. The small case ``check-eco-release-check`` now
also expects the wide net of its pair in the guard list.

Route rounds
------------

The stage routes the changed clock nets and, in the same first round, the pairs of the ECO's
last check (run 29's, copied into ``build/flow/a22/eco/reports`` with that round's routed
nets, as a clean ECO would leave them), then two later rounds as the ECO does.

.. code-block:: text

   eco release: build/flow/a22/eco/reports/check_last.rpt holds 37 markers between two objects and 391 of one net's shapes (left); 0 pairs have no net of at most 16 pins without clock use (left)
   eco release: 527 wide or clock nets keep wiring within 1.0 um of a released net's, listed in build/flow/a22/eco/repeat/reports/guard_nets.txt
   eco route: 157781 nets held as fixed wiring (3630600 shapes), 5232 held as regular nets with FIXED wiring, 42 open nets to route
   eco route: 69204 corner guards on 527 guarded nets (M2 M3)

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Route violations at the end
     - Checker's two-net markers after it (corner spacing, shorts)
     - Time, peak
   * - Before (run 29)
     - 
     - 
     - 37 (31, 0)
     - 
   * - 1
     - 42
     - 87
     - 59 (10, 30)
     - 2,241 s, 34.6 GB
   * - 2
     - 76
     - 24
     - 30 (15, 10)
     - 2,777 s, 35.3 GB
   * - 3
     - 43
     - 34
     - 41 (18, 17)
     - 2,820 s, 33.5 GB

The guards did what they were for: after round 1 no corner-spacing pair held a scan-enable
or clock net that the round had not routed, against 14 of 31 before. But none of the three
rounds converged. Nearly all their route violations are shorts and metal-spacing pairs
between ``clknet_2_3_0_clk_trunk_centre_out_regs``, routed again from M4 with its double
spacing, and held nets beside it, two of them against VSS, and each round that releases the
partners routes the trunk net again into new ones.

A fourth round ran by hand from round 3's merged layout with the same scripts, the release
of round 3's route report and last check, and the clock nets routed globally from M6 up
(``MIN_CLOCK_ROUTING_LAYER=M6``, detailed from M2), which the stage now does in every round:

.. code-block:: text

   eco release: 4777 nets keep wiring within 0.15 um of a released net's
   eco release: 408 wide or clock nets keep wiring within 1.0 um of a released net's
   eco route: 158233 nets held as fixed wiring (3676244 shapes), 4777 held as regular nets with FIXED wiring, 45 open nets to route
   eco route: 49680 corner guards on 408 guarded nets (M2 M3)
   1003, 133, 75, 35, 35, 11, 11, 11, 11, 10, 10, 10, 10, 10, 12, 12, 10, 10, 10, 6, 6, ...
   eco_route round 4: 1915.04 s, 38318016 kB peak

It ended at 6 route violations: 3 between the tag trunk net and held nets and 3 between a
net and a corner guard (the guards are not in the layout that it writes). The checker then
found 9 corner-spacing pairs, 2 shorts and 5 end-of-line pairs between two nets. Its layout,
filled, took the place of the stage's database, and ``make -o`` (the ECO's and the stage's
outputs) ``REV=a22 final`` made the threshold pass and the final stage on it.

Threshold pass and final stage
------------------------------

.. code-block:: text

   eco threshold: before
   worst slack max -4.3
   worst slack min -4.3
   tns max -9.8
   eco threshold: 13 threshold swaps, 0 resizes given back, 42 nets without their wiring
   eco threshold: after
   worst slack max -2.2
   clock ss clk: 1221 port registers, mean 601.0 ps, farthest 56.2 ps from it, 64 over 50 ps
   clock ff clk: 1221 port registers, mean 374.1 ps, farthest 37.4 ps from it, 0 over 50 ps

The final stage's electrical report lists no pin over its slew limit (run 29: 4 at SS, worst
170.7 ps), so the repeaters mend the slew at the macros' clock buffers. Everything else went
the wrong way. Hold at FF misses by 4.35 ps at the staging macros' write data
(``u_staging.buffer_data[56]`` to ``u_staging.u_bank[4].u_macro``; run 29: +7.1 ps worst and
at least 25.5 ps at these macros' inputs), so the repeated branch reaches the staging macros
much later at FF than the 6 ps that placement estimates gave. Setup at SS reads −2.2 ps after
13 threshold swaps (run 29: +10.6 ps), and the port registers spread 56.2 ps from their
mean at SS, 64 of them over the 50 ps allowed (run 29: 44.5 ps at sign-off): the delay cells
that keep the level-3 trunk buffers' arrivals were chosen on placement estimates and came out
late at SS.

Sign-off
--------

Since the final stage's own reports already show new misses in setup, hold and port skew, the
sign-off run on this layout was made without ``--record`` into a folder of its own (``signoff
run signoff/parakeet.toml -j 8 --out``), so that ``runs/signoff.csv`` and the README keep run
29's figures. It took 2,974 s at a 15.4 GB peak and gave SIGNOFF FAIL (23 passed; failed:
lvs, slack, clocks, electrical; open: routing, drc):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 458 s
           fail shorts: 2 shorts: clknet_2_3_0_clk_trunk_centre_out_regs to net11967, net31102 to scan_en_buffer_2_19_net
   FAIL  electrical   13 of 14 items passed, 944 s
           fail pending/slew/*: nothing fails under the pending row parakeet:electrical:slew/*: remove the row
   FAIL  slack        33 of 36 items passed, 951 s
           fail setup/func/SS: -0.002223 ns (at least 0), u_walker.queue_busy$_DFF_P_/QN to u_walker.queue_check[261]$_DFFE_PP_/D; 2 of 42127 endpoints miss, by 0.003541 ns in all
           fail hold/func/FF: -0.004345 ns (at least 0), u_staging.buffer_data[56]$_DFFE_PP_/QN to u_staging.u_bank[4].u_macro/wdata_in[56]; 15 of 42124 endpoints miss, by 0.02347 ns in all
   FAIL  clocks       15 of 16 items passed, 2948 s
           fail port_skew/func/SS/clk: 0.054028 ns (at most 0.05), u_intake.port_entry[152]$_DFFE_PP_/CLK at 0.6098, mean 0.5557; 16 of 1787 port registers over
   PASS  ir           2 of 2 items passed, 1188 s
   OPEN  drc          3 of 5 items passed, 1294 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (127.39, 177.80) in parakeet
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (147.66, 110.29) in parakeet
   OPEN  routing      3 of 11 items passed, 1736 s
           fail rules/Corner_Spacing/M2: 1, M3: 5, M4: 2
           fail rules/Lef58EolKeepOut/M2: 3 and Lef58SpacingEndOfLine/M2: 1 (_026345_ and net30932, as in runs 28 and 29)
           fail rules/Short/M3: 1 (net31102 and scan_en_buffer_2_19_net), Short/M6: 1 (clknet_2_3_0_clk_trunk_centre_out_regs and net11967)

.. list-table::
   :header-rows: 1

   * - Item
     - Run 29 (recorded)
     - Run 30 (not recorded)
   * - Slew over 150 ps at SS
     - 4 pins, worst 170.7 ps
     - none; the pending row is reported as one to remove
   * - Setup at SS
     - +10.6 ps
     - −2.2 ps, 2 endpoints (from ``u_walker.queue_busy``)
   * - Hold at FF
     - +7.1 ps
     - −4.3 ps, 15 endpoints (staging macros' write data)
   * - Port skew at SS
     - 44.5 ps, pass
     - 54.0 ps, 16 of 1,787 port registers over 50 ps
   * - lvs
     - pass
     - 2 shorts
   * - Routing: corner spacing, end-of-line, shorts
     - 29, 4, 0
     - 8, 4, 2
   * - drc: M2.S.6, M3.S.6
     - 4, 6
     - 1, 1

Sign-off confirms what the final stage showed: the slew item and most corner-spacing pairs
close on this layout, while setup, hold, port skew and lvs fail again. The short on M3 is beside the net
that the fourth round left against a corner guard (``net31102``).

What the run decided, and what stays open
------------------------------------------

- Repeaters halfway along the rule trunk nets take the slew misses away, the first of four
  attempts on that item that did (run 26's clock pass on the upper layers, run 27's route
  without the rule and run 28's layout as routed did not). Their cost is in the arrivals that
  they move: the repeated branches at FF and the staying loads at SS, each chosen on placement
  estimates that were off by tens of ps on the extracted layout. The stage stays in the flow as
  ``make eco-repeat``, but the threshold pass takes the ECO's layout as before, so a clean
  build is run 29's flow with the guards added. The fix that needs no compensation remains the
  macros' own taps from the tree stage.
- The corner guards removed every corner-spacing pair against a scan-enable or clock net that
  the rounds had not routed; the pairs left (9 after round 4) are against nets that a round
  routed or held as regular nets.
- The tag trunk net, routed again with its double spacing among held wiring, did not route
  clean in four rounds, and its shorts would fail lvs; from M6 up it came closest (6 route
  violations). Rerouting a rule net inside an ECO costs more than its repeater saves.
- ``keep_arrival`` ran 1,004 s on placement estimates of the whole design for each trial cell,
  which is too slow and, as above, not accurate enough for trunk nets. Its choice should be
  made on extracted parasitics of the routed trial, which needs a route per trial.
