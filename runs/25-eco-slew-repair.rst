Run 25: ECO with clock-net buffering and slew repair, stopped in its route
========================================================================

Run 25 ran the ECO stage of commit 9d5270b on run 24's routed layout (``make REV=a22 final``),
to mend the 168 slew misses of run 24's sign-off: each clock net with loads over 150 ps at SS
got a BUFx16f at its driver for those loads, and ``repair_design`` ran on the extracted
parasitics with a 10% margin, both ahead of timing repair. Run 24's final views were kept
aside for the record.

.. code-block:: text

   eco: before repair
   worst slack max -50.6
   worst slack min -8.8
   eco: eco_clock_1 ahead of 2 loads of clock net clknet_1_1_0_clk_trunk_centre_out_regs
   eco: eco_clock_2 ahead of 2 loads of clock net clknet_2_3_0_clk_trunk_centre_out_regs
   eco: eco_clock_3 ahead of 3 loads of clock net clknet_6_26_0_clk_trunk_centre_out_regs
   eco: eco_clock_4 ahead of 4 loads of clock net clknet_1_1_0_u_walker.g_fill_stage\[0\].stage_clock
   eco: eco_clock_5 ahead of 7 loads of clock net clknet_1_1__leaf_u_tracker.g_group\[8\].group_clk
   eco: eco_clock_6 ahead of 5 loads of clock net clkdelay_121_net
   [INFO RSZ-0038] Inserted 64 buffers in 121 nets.
   [INFO RSZ-0051] Resized 843 instances: 55 up, 1 up match, 0 down, 787 VT
   [INFO RSZ-0051] Resized 28 instances: 16 up, 1 up match, 0 down, 11 VT
   [INFO RSZ-0046] Found 290 endpoints with hold violations.
   worst slack max 27.0
   worst slack min 10.0
   eco: 452 cells added, resized or moved, 923 nets to route again
   eco restore: wiring of 0 unchanged nets restored from build/flow/a22/eco/0_routed.def

Three of the six clock nets were upper nets of the tree, so the step would have moved whole
subtrees by a buffer's delay. With slew repair ahead of timing repair, no net lost its wiring
in repair (run 24: 2,176), so the restore had nothing to do.

The first route round stood at 6,799, 2,578, 1,814 and 1,055 violations after its first four
passes, 389 after pass 16, and 378 after pass 24 (2,868 s, 29.8 GB), against 5 in run 24's
first round. The report's 378 (168 shorts, 114 metal spacing, 78 end-of-line keep-out and 18
others) lie mostly in 20 um squares at (180, 160) um (116), (180, 140) um (68), (100, 60) um
(64) and (100, 40) um (38). Two new BUFx16f clock buffers stand beside those spots, at (188.6,
141.8) um and (88.4, 64.5) um. A count of the changed cells (the ECO's DEF before and after
repair, by 20 um square) puts most of the crowding on hold buffers:

.. list-table::
   :header-rows: 1

   * - Square (um)
     - Hold buffers
     - Slew buffers
     - Resized
     - Clock buffers
   * - (180, 140)
     - 30
     - 12
     - 11
     - 1
   * - (180, 160)
     - 35
     - 4
     - 1
     - 0
   * - All squares
     - 290
     - 64
     - 92
     - 6

Hold repair found 290 endpoints short (run 24: 245) and added 290 buffers. The clock buffers delay the
loads that they take over, the walker's fill-stage branch among them, so the paths into those
registers lose hold slack, and their hold buffers pile up beside them; this reading was not
checked path by path. The run was stopped before its second round, and commit 76eb9b3 takes
both steps out of the ECO again. No sign-off ran on it.
