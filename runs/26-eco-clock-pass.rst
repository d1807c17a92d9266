Run 26: ECO with a clock pass routed on the upper layers, whole sign-off
========================================================================

Run 26 runs the ECO stage again on run 24's routed layout (``make REV=a22 eco``, then ``make
REV=a22 final``), with RTL commit 7fee166 and the layout of runs 22 and 24 up to detailed
routing. It answers run 24's sign-off misses: nine clock nets over the 150 ps slew limit at
SS, one register 48 um from its leaf (113.6 ps clock slew at TT against 60), and data pins
over 150 ps that the repairs before detailed routing saw on global-route parasitics only.
Run 24's final views were kept aside for the record.

The ECO now runs in two passes, each routed with all other wiring held:

- The clock pass (``flow/eco_clock.tcl``) reads the routed layout and its extracted
  parasitics. A clock net over the limit by up to 1.25 times is routed again, globally from
  M6 up and in detail from M2 up, since M6 and M7 have about 60% of the resistance per um of
  M4 and M5 in the platform's RC file. A net over that gets a buffer beside each cluster of
  its far loads, a repeater halfway where a cluster lies over 100 um from the driver, and a
  root buffer at the driver; each load that stays on the driver's net gets delay cells until
  its arrival is within 5 ps of the old one, on placement estimates before and after. A net
  with a non-default rule is left as routed.
- The timing pass (``flow/eco.tcl``) reads that layout and its own extraction, moves each
  register whose clock slew is over 65 ps at SS to the nearest leaf of its domain, runs
  ``repair_design`` with a 10% slew margin, then the threshold swaps, sizing and hold repair
  of run 24.

Attempts inside the run
-----------------------

The clock pass took four tries before it went through (commits 4c2fb83 to d1a7920):

#. With both routers held to M6 and up, the detailed router stopped on a macro clock
   buffer's pin (``DRT-0255``, no path for eco_clock_1_net in a 4 um box at (209, 197) um).
   The detailed router now takes the layers from M2 up after the global route.
#. The restore gave back the old wiring of the five nets that the pass routes again only for
   their layers, so only four nets were open. ``flow/eco_restore.py`` now takes a list of nets
   to leave open, and stops if one of them is not open (good and bad cases in ``make ci``).
   The same try stopped at once on ``DRT-0509`` (``-bottom_routing_layer`` is deprecated), so
   the detailed router's layers are now set with ``set_routing_layers`` after the global
   route.
#. The first route left 15 violations after 24 passes (1,255 s, 20.6 GB), every one of them
   on the two trunk nets with the tree's double-spacing rule. Its second round, which freed
   294 nets around them and held them to M6 and up as well, stood at 2,431 violations after
   its first pass; with the flow's own layers, at 4,930, 1,806, 1,421, 886 ... 460 after
   seven passes, and it was stopped. The layer setting now applies to the first round only.
   The first round's layout, filled and extracted on the side, read:

   .. list-table::
      :header-rows: 1

      * - Net
        - Run 24 (SS)
        - First clock pass (SS)
      * - clknet_1_1_0_u_walker.g_fill_stage[0].stage_clock
        - 167.5 ps
        - 54.0 ps
      * - clknet_1_1__leaf_u_tracker.g_group[8].group_clk
        - 166.0 ps
        - 69.4 ps
      * - clknet_6_26_0_clk_trunk_centre_out_regs
        - 154.4 ps
        - 114.3 ps
      * - clknet_2_3_0_clk_trunk_centre_out_regs (rule)
        - 164.7 ps
        - 210.9 ps
      * - clknet_1_1_0_clk_trunk_centre_out_regs (rule)
        - 153.2 ps
        - 188.8 ps
      * - Entry macros' clock buffers (split net)
        - 326.7 ps
        - 26.3 ps; 200.0 ps at the far cluster buffer, 175 um from a BUFx12f root

   The clock gate u_walker.g_fill_stage[1].u_stage_gate, which stays on the split net, came
   55 ps early (379.8 against 435.1 ps), and hold at FF fell from −8.8 to −19.0 ps on the
   routed layout before the timing pass. So nets with a non-default rule are now left as
   routed, a far cluster gets a repeater, and the loads that stay on a split net keep their
   arrival.
#. The fourth try is the run recorded below.

Clock pass
----------

.. code-block:: text

   eco clock: clknet_1_1_0_clk_trunk_centre_out_regs at 153.2 ps left as routed, since it has the non-default rule CTS_NDR_1
   eco clock: clknet_2_3_0_clk_trunk_centre_out_regs at 164.7 ps left as routed, since it has the non-default rule CTS_NDR_1
   eco clock: clknet_6_26_0_clk_trunk_centre_out_regs at 154.4 ps, routed again on the upper layers
   eco clock: clknet_1_1_0_u_walker.g_fill_stage\[0\].stage_clock at 167.5 ps, routed again on the upper layers
   eco clock: clknet_1_1__leaf_u_tracker.g_group\[8\].group_clk at 166.0 ps, routed again on the upper layers
   eco clock: eco_clock_0 at (57.6, 195.8) um for u_lookup_u_entry_0__u_macro_clock/A, u_lookup_u_entry_1__u_macro_clock/A
   eco clock: eco_clock_repeat_0 at (118.5, 169.0) um, halfway to it
   eco clock: eco_clock_1 at (198.7, 195.8) um for u_lookup_u_entry_2__u_macro_clock/A, u_lookup_u_entry_3__u_macro_clock/A
   eco clock: eco_clock_root_0 at the driver clkdelay_121/Y of clkdelay_121_net (326.9 ps) for 2 cluster buffers
   eco clock: eco_clock_delay_0 (HB3xp67_ASAP7_75t_L) ahead of clkdelay_123/A, which was 53.0 ps early and is now 5.2 ps off
   eco clock: 9 clock nets to route again
   eco_clock: 608.97 s, 4973172 kB peak
   eco_route: 207.56 s, 9679260 kB peak

The nine nets routed to zero violations in one round (38, 9, 3, 3, 0).

Timing pass
-----------

.. code-block:: text

   eco: before repair
   worst slack max -61.2
   worst slack min -20.4
   tns max -1810.8
   eco clock: u_walker.fill_line\[162\]$_DFF_P_/CLK at 124.9 ps moved from clknet_leaf_12_u_walker.g_fill_stage\[1\].stage_clock (52.3 um) to clknet_leaf_10_u_walker.g_fill_stage\[1\].stage_clock (4.7 um)
   [INFO RSZ-0034] Found 122 slew violations.
   [INFO RSZ-0038] Inserted 64 buffers in 121 nets.
   [INFO RSZ-0051] Resized 994 instances: 3 up, 0 up match, 0 down, 991 VT
   [INFO RSZ-0051] Resized 63 instances: 31 up, 0 up match, 0 down, 32 VT
   [INFO RSZ-0046] Found 409 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 372 hold buffers.
   eco: after repair, on the extracted parasitics of the nets left alone
   worst slack max 24.7
   worst slack min 10.0
   eco: 501 cells added, resized or moved, 996 nets to route again
   eco: 1035.04 s, 6597276 kB peak

On the clock pass's extracted layout, setup read −61.2 ps and hold −20.4 ps before repair,
against −50.6 and −8.8 ps on run 24's routed layout. The routes on M6 and up pass the edge on
sooner, so the registers below the three re-routed upper nets are clocked earlier: that
moves their paths' hold and setup, which the delay cell of the split net does not make up for.
Hold repair found 409 endpoints (run 24: 245) and added 372 buffers, of which 131 stand in
the 20 um squares at (120, 160) and (120, 180) um, among the walker's fill-stage registers,
and 67 at (180, 140) and (180, 160) um.

The timing pass's route took 996 open nets, against 587 in run 24 and 923 in run 25. Its first
round went 4,338, 1,362, 889, 335, 187, 129, 101, 82 ... 36, 30, 28 over its first 16
passes and ended at 31 after 24 (2,609 s, 38.8 GB peak, twelve threads): 18 shorts, 9
end-of-line keep-outs, 3 metal spacings and one end-of-line spacing. The second round freed
351 nets within 0.1 um of them and stood at 6,730, 2,693 and 1,934 violations after its first
three passes, and it was stopped there, so that a whole sign-off run of this layout could
still be read within the time set for the run. The first round's merged layout was filled
with the stage's own ``flow/eco_fill.tcl``, run outside make in place of the stopped rounds, and
``make REV=a22 final`` took it on. The sign-off below therefore judges a layout with the
first round's 31 routing violations in it.

Final stage and own checks
--------------------------

The final stage's own report (SS) counts 151 pins over the slew limit against 168 in run 24.
Only four clock pins are among them: the tag macros' clock buffers (167.6 and 165.3 ps) and
two staging ones (153.3 and 152.4 ps), all on the two trunk nets with the tree's rule. 82 of
the 151 hang on HB1xp67 cells, which the ECO's ``repair_design`` took for all 64 of its wire
buffers: the flow frees the HB delay cells for hold repair, and repair then picks the weakest
buffer that serves on its view of the nets. Commit 3833452 keeps them out of that repair; it
has not been run yet. In run 24's sign-off list none of the 168 pins was driven by an
HB cell (BUFx3 40, BUFx2 29, BUFx5 20 and other buffers), although the tree and global-route
stages placed 967 HB1xp67 as wire and slew buffers there.

Own clock report at SS: 20,027 sinks, insertion 476.8 to 691.3 ps (spread 214.5 ps, run 24:
185.1), port registers within 46.3 ps of their mean.

The project's own checks ran on the final database beside the sign-off run (``make REV=a22 -k
check-scan check-reset-x check-layout-metrics`` and their ``-bad`` targets, ``RESET_ON=final``),
and all passed, each bad case caught:

.. code-block:: text

   PASS check-scan: 16 chains, 20078 flops, shifted with verilator in 166 s
   PASS check-reset-x: every control output known after reset in both release orders, in 100 s
   PASS slvt/share               18.9% of 161082 cells are SLVT (limit 35%, tap, fill and decap cells not counted)
   PASS hold/area                3.33% (6888 buffers, 699.1 of 20977.4 um2; limit under 10%, tap, fill and decap cells not counted)
   PASS floorplan/aspect         1.199 width over height (target 1.20 +-0.01)

Whole sign-off
--------------

``signoff run signoff/parakeet.toml -j 4 --record`` on the final database (the folder linked
as ``build/flow/a0``):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 582 s
           fail shorts: 15 shorts: _094107_ to scan_en_buffer_0_667_net, _026964_ to net10528 to net29251 to net512, ...
   OPEN  electrical   7 of 13 items passed, 1634 s
           fail slew/func/SS: 151 pins over; worst _140095_/B2 0.4788 ns (at most 0.15), _143248_/A2 0.4781 ns (at most 0.15)
           fail slew/func/TT: 99 pins over; worst _140095_/B2 0.3141 ns (at most 0.15), _143248_/A2 0.313 ns (at most 0.15)
           fail slew/func/FF: 72 pins over; worst _141183_/A 0.2412 ns (at most 0.15), _141227_/A 0.2411 ns (at most 0.15)
   FAIL  slack        35 of 36 items passed, 1643 s
           fail setup/func/SS: -0.0436 ns (at least 0), u_lookup.g_capture[0].hit_value$_DFF_P_/QN to u_walker.g_line_buffer[0].line_value[212]$_DFF_P_/D; 9 of 42127 endpoints miss, by 0.1996 ns in all
   PASS  ir           2 of 2 items passed, 2079 s
   FAIL  routing      3 of 15 items passed, 3386 s
           fail shorts: 19 shorts: _056235_ to net23183 on M2 at 44.847 86.715 um, ...
   OPEN  drc          3 of 5 items passed, 3655 s
           fail rule/M2.S.6: 25 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 68 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The worst setup path runs through wire6, one of the HB1xp67 wire buffers (108 ps of delay at
219 ps of slew). Routing adds Corner_Spacing 70 on M2, 173 on M3, 5 on M4, 2 on M6 and 1 on
M7 (run 24: 44, 133, 5, 2, 2) to the stopped route's 19 shorts, 9 end-of-line keep-outs, 3
metal spacings and one end-of-line spacing.
   FAIL  clocks       16 of 17 items passed, 4182 s
           fail pending/slew/*/TT: nothing fails under the pending row parakeet:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL parakeet-a0 (not signed off): 22 passed; failed: routing, lvs, slack, clocks; open: drc, electrical
   signoff_run: 4212.56 s, 13568276 kB peak

Clocks failed only on run 24's pending row: every register clock pin is within 60 ps at TT
(worst 47.3 ps at u_dram_port.read_return_tag_slot[0], run 24: 113.6 ps on one pin), and the
row is gone from ``signoff/pending``. Port skew is 44.3, 37.7 and 34.3 ps at SS, TT and FF.
Hold is met at every corner (SS +13.2 ps, TT +10.1 ps, FF +9.0 ps), IR drop reads 2.31% on
VDD and 2.05% on VSS as in run 24, and the run took 4,213 s (13.6 GB peak) with the own
checks beside it. The figures went to ``runs/signoff.csv`` (``--record``).

What the run decided
--------------------

- Routing a clock net again from M6 up takes a net of about 150 to 170 ps under the limit
  with its cells as they are, and splitting a long net into a root, a repeater and cluster
  buffers mends a net that no size can; both are kept. A net with a non-default rule does not
  route clean against held wiring and is left alone.
- Clock changes in the ECO move arrivals below them, and the timing pass then has more hold
  to repair: 409 endpoints against 245, and 996 nets to route against 587. The route did not
  reach zero in its first round, and the second, which freed 351 nets, went the wrong way.
  Keeping the arrival of everything below a re-routed net, as the split net's delay cell
  does for its clock gate, would need the route's parasitics before the timing pass decides;
  the tree stage is the better place for both fixes.
- The ECO's slew repair must not use the HB delay cells (commit 3833452, not yet run).
