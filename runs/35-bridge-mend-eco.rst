Run 35: ECO of the routed layout of the RTL with the register bridge mend
=======================================================================

Run 34's detailed route and fill of the RTL of commit 5d32e6c were taken on by ``make eco`` in
the same build folder, on the flow of commit f45e220 (the ECO scripts are those of runs 29 and
30). The stage reads the routed layout on its own extraction, mends the clock nets over the
slew limit in a clock pass, repairs slew, setup and hold in a timing pass, and routes the
changed nets in up to three rounds with all other wiring held.

Routed layout before the ECO
----------------------------

On the extraction of the detailed route, setup misses by 62.1 ps and hold by 8.3 ps (run 24 on
the RTL of 7fee166: −50.6 ps setup), against −47.0 ps and −3.4 ps on the global routes at the
end of run 34's route stage. Three clock nets are over the 150 ps limit at SS, and the
sub-tree drivers of the walker's fill stages, one tracker group clock and one staging macro's
clock repeater see 192 to 208 ps at their outputs' loads:

.. code-block:: text

   worst slack max -62.1
   worst slack min -8.3
   eco clock: worst slew at SS 93.6 ps at register clock pins, 208.4 ps at the tree's other pins
   eco clock: clknet_6_27_0_clk_trunk_centre_out_regs at 183.2 ps, routed again on the upper layers
   eco clock: clknet_1_1__leaf_u_tracker.g_group\[9\].group_clk at 152.4 ps, routed again on the upper layers
   eco clock: clknet_1_1__leaf_u_tracker.g_group\[12\].group_clk at 157.3 ps, routed again on the upper layers

Clock pass
----------

The pass put cluster buffers, repeaters and root buffers on the four sub-tree nets over 1.25
times the limit (the two walker fill stages, tracker group 10 and staging macro 6's clock
repeater), and 12 delay cells ahead of the loads that stayed on the old drivers, each within
9 ps of its old arrival on placement estimates. It routed 34 clock nets again, three of them
only for their layers, in 3,588 s at 5.2 GB:

.. code-block:: text

   eco clock: after, on placement estimates where a net was split, else on the extracted parasitics
   worst slack max 6.8
   worst slack min -4.0
   eco clock: worst slew at SS 66.1 ps at register clock pins, 116.8 ps at the tree's other pins
   eco clock: 34 clock nets to route again

The three route rounds left 7, 13 and 4 violations (1,644 s at 25.4 GB, then 851 s and 895 s).
The last four are shorts on M2 and M3 near (132.5, 182) um between signal nets, one of them
with VDD; the timing pass's route rounds take pairs that the whole-layout check finds, so they
are carried into it.

Timing pass
-----------

On the clock pass's layout and its own extraction, setup stood at −61.7 ps (−2.6 ns) and hold
at −19.6 ps. The pass moved 26 registers whose clock slew was over 65 ps to a nearer leaf,
and 4 of the 37 registers that launch setup misses to an earlier leaf (the other 33 had no
leaf within 25 um early enough), repaired 131 slew violations with
43 buffers and 15 resizes, split 76 nets still over 135 ps on their extracted parasitics,
swapped thresholds on 1,367 cells (setup to +6.0 ps) and sized 130 (+25.6 ps), inserted 360
hold buffers and resized 14 scan-enable buffers:

.. code-block:: text

   eco: before repair
   worst slack max -61.7
   worst slack min -19.6
   tns max -2555.0
   eco: after repair, on the extracted parasitics of the nets left alone
   worst slack max 16.4
   worst slack min 10.0
   tns max 0.0
   eco: 605 cells added, resized or moved, 1231 nets to route again

The session took 1,926 s at 7.0 GB. Legalization moved one cell by 30.8 um.

17 pins remain over 150 ps in the pass's own report, up to 180.6 ps at ``_176429_/A``
(190 before it). Their nets were not split because slew repair had resized their drivers,
and the split leaves a net that repair changed to repair, which judges it on its placement
estimate. Those 17 pins are expected in the sign-off's slew check; the whole sign-off run has
not been made on this layout.

The first route of the 1,229 changed nets ended after its 24 passes with 263 violations (3,923
s at 32.1 GB). The whole-layout check then found 1,349 violations, 627 of them corner spacing,
and the second round took the wiring off 715 nets, with 40,636 nets near them held as regular
nets and corner guards on 2,331 wide or clock nets.
The second round's first pass stood at 11,067 violations, since the held nets are checked as
regular nets; its 24 passes ended at 35, in 5,956 s at a peak of 47.0 GB, the machine's whole
memory, with 2 GB left at times. The check after it found 482 violations (292 end-of-line
keep-outs, 69 corner spacing, 13 shorts), and the third round took the wiring off 103 nets
for 115 of them. That round's first pass left 2,585 and its sixth 77 when the run was stopped
for the session's end, so the stage's threshold pass, the final stage and the whole sign-off
run have not run on this RTL.

.. code-block:: text

   eco_route: 3922.97 s, 32125836 kB peak
   eco_check round 1: 201.67 s, 12689904 kB peak
   eco_route round 2: 5956.06 s, 46995036 kB peak
   eco_check round 2: 261.60 s, 12854624 kB peak

No layout picture was made: the route rounds held up to 47 GB while this record was written.

Open
----

- The ECO's route rounds: the clock pass's database (``build/flow/a0/eco/clock``) is complete,
  so ``make eco`` starts again from the timing pass. Its second round peaked at the machine's
  whole memory on twelve threads, so a rerun should give the later rounds fewer threads.
- The 17 pins over 150 ps whose drivers slew repair resized and which the split then left
  alone.
- The threshold pass, the final stage, one whole sign-off run, and the README layout figures.
