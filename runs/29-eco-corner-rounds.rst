Run 29: ECO route rounds that see corner spacing, on run 28's layout
====================================================================

Run 28's ECO route left its first round's 90 violations (50 shorts) in the layout, and
sign-off found 389 corner-spacing pairs, nearly all between a net that the ECO routed and a
net that its route session held as special wiring, against which the router checks no corner
spacing (run 27). Run 29 continues run 28's ECO from its first round's merged layout
(``build/flow/a22/eco/3_merged.def``, 1,155 nets routed) with the later rounds of flow commit
00d75f3, and takes the result through the threshold pass and the final stage of make. RTL
commit 7fee166, as in runs 17 to 28.

How it ran
----------

The rounds ran by hand with the committed scripts and the settings of ``flow/config.mk``
(twelve route threads, eight elsewhere), in the order that the ECO stage's rounds take:
``flow/eco_check.tcl`` on the merged layout, ``flow/eco_release.py`` with ``--check``,
``--max-terms 16``, ``--routed`` (the last round's routed nets), ``--near 0.15`` and
``--near-list``, ``flow/eco_route.py`` with ``ECO_REGULAR_NETS``, and ``flow/eco_merge.py``.
Round 1 was run 28's, so its list of routed nets was taken from the patched layout (the 1,155
nets without wiring there). After round 3, ``flow/eco_fill.tcl`` wrote
``build/flow/a22/eco/parakeet.odb``, and ``make -o build/flow/a22/eco/inputs.sha REV=a22
final`` redid the threshold pass and the final stage on it. A clean ``make eco`` would run the
same rounds after its own first round; whether that first round then converges as run 28's
did was not measured here.

The router's checker on the whole layout
----------------------------------------

``drt::check_drc`` on the whole of run 28's final layout in one session took 170 s and
peaked at 31.9 GB on six threads; with the global router's 0.57 um grid it stood at 32.7 GB
while reading the design and was stopped. ``flow/eco_check.tcl`` reads the merged DEF, sets
a 1.871 um grid and checks four vertical strips one after the other: 173 s and 12.2 GB on
run 28's round-1 layout, with these markers:

.. list-table::
   :header-rows: 1

   * - Markers
     - Round 1 (run 28)
     - After round 2
     - After round 3
   * - Corner Spacing, two nets
     - 442
     - 61
     - 31
   * - Short, two nets
     - 50
     - 1
     - 0
   * - End-of-line keep-out and spacing, metal spacing, cut spacing, two nets
     - 56
     - 2
     - 6
   * - One net's own shapes (end-of-line, metal spacing, minimum width)
     - 388
     - 391
     - 391

The checker also marks a net's shapes against each other (388 markers on round 1's layout,
where sign-off's routing check listed 472 violations, all between two objects); the release
takes no net from those. Markers on a strip's edge can be counted twice.

Round 2
-------

.. code-block:: text

   eco release: check_1.rpt holds 548 markers between two objects and 388 of one net's shapes (left); 0 pairs have no net of at most 16 pins without clock use (left)
   eco release: 30626 nets keep wiring within 0.15 um of a released net's, listed in near.txt
   eco release: 638 violations, wiring taken off 486 nets, 486 of them named in a violation
   eco route: 131935 nets held as fixed wiring (2528365 shapes), 30626 held as regular nets with FIXED wiring, 486 open nets to route

Releasing both nets of each pair would have freed 832 nets; taking only the one that round 1
routed freed 486. A window around the old wiring on any layer would have held 71,621 nets
as regular nets (0.5 um) and one on the same layer 54,086 (0.5 um), 31,722 (0.15 um) or
13,852 (0.05 um); wide and clock nets left out, 0.15 um gave 30,626. The route reached zero
violations in 21 passes:

.. code-block:: text

   5701, 576, 265, 55, 22, 22, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0
   eco_route round 2: 2121.52 s, 44352228 kB peak

No route session of this kind had gone through before: in run 27 every held net was a
regular net, and the router stopped on ``DRT-1231`` at untouched scan-enable pins. Here the
wide nets, the scan-enable tree among them, stay special wiring, and no pin lacked access.
The peak of 44.4 GB is above the 40 GB aimed at and close to the machine's 47 GB. A first
start of this round was killed by the kernel's out-of-memory handler at 29.5 GB, 656 s in,
while the sign-off run of run 28 was still reading its drc windows beside it; the round was
then run alone.

The skew move
-------------

Sign-off's setup misses on run 28 all launch from ``u_walker.queue_busy``, whose leaf
(``clkbuf_leaf_366_clk_trunk_centre_out_regs``, 615 ps at SS) arrives about 140 ps after the
leaves of the flops it reaches; the leaves within 10 um of it arrive within 10 ps of its
own, and ``clkbuf_leaf_266`` 22.8 um away 40 ps earlier. Commit 25cd1d9 adds a move of such
a register to an earlier leaf of its domain to the ECO's timing pass, and
``flow/eco_skew.tcl`` applies it to a merged layout. On round 2's layout, timed on run 28's
extraction, it moved nothing:

.. code-block:: text

   eco skew: u_walker.queue_busy$_DFF_P_/QN launches 50 misses, worst -10.9 ps; no leaf within 25.0 um gains 20.9 to 17.7 ps

The paths that it launches keep 27.7 ps of hold slack, so with the 10 ps hold margin the move
had 17.7 ps of room against the 20.9 ps that it needed. Its first session stopped and its
second judged the wrong pin, both from one fault of the new procedure, mended before the
third: it took the path's startpoint, the register's output pin, for its clock pin.

Round 3
-------

.. code-block:: text

   eco release: check_2.rpt holds 64 markers between two objects and 391 of one net's shapes (left); 0 pairs have no net of at most 16 pins without clock use (left)
   eco release: 9601 nets keep wiring within 0.15 um of a released net's, listed in near.txt
   eco release: 64 violations, wiring taken off 57 nets, 57 of them named in a violation
   992, 61, 45, 33, 31, 31, 5, 5, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 0
   eco_route round 3: 1640.44 s, 34426224 kB peak

All 62 pairs left after round 2 held a net that round 2 had routed, 13 of them against a
scan-enable net, which stays special wiring. After round 3 the checker finds 31 corner-spacing
pairs and 6 other two-net markers, and no short. A fourth round was not run, to leave time
for the sign-off run.

Threshold pass and final stage
------------------------------

.. code-block:: text

   eco threshold: before
   worst slack max 10.6
   worst slack min 7.1
   tns max 0.0
   eco threshold: 0 threshold swaps, 0 resizes given back, 0 nets without their wiring

Setup at SS reads +10.6 ps on the extracted layout (run 28 before its threshold pass:
−10.9 ps), worst at ``u_lookup.lookup_c5_taken``; the queue paths of run 28 now have at least
13.9 ps. The 543 nets that rounds 2 and 3 routed again include nets of those paths, and the
setup gain comes from their new wiring; which nets carried it was not traced. None of run
28's 54 threshold swaps is in this layout, since the rounds began before them, and the pass
made none (its margin is 10 ps). Hold at FF is +7.1 ps, under the 10 ps margin of the repair
but met. The final stage's slew report lists 4 pins over 150 ps at SS, the tag macros'
clock buffers (170.7 and 168.2 ps) and two staging macros' (153.1 and 152.2 ps).

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - Check of round 1's layout (six threads)
     - 173 s
     - 12.2 GB
   * - Round 2 route
     - 2,122 s
     - 44.4 GB
   * - Check of round 2's layout
     - 154 s
     - 12.3 GB
   * - Round 3 route
     - 1,640 s
     - 34.4 GB
   * - Check of round 3's layout, fill
     - 155 s, 33 s
     - 12.3 GB, 2.1 GB
   * - Threshold pass (extraction, pass, restore, fill)
     - about 6 minutes
     - 6.5 GB
   * - Final stage
     - 90 s and the GDS
     - 0.9 GB

Sign-off
--------

Before the run, the rows of ``signoff/pending`` for setup and lvs shorts were taken out, since
the final stage's report and the router's checker showed neither miss any more. A first
``make -o build/flow/a22/eco/inputs.sha -j2 REV=a22 signoff SIGNOFF_FLAGS=--record`` ran the
project's own checks on the final database, all of which passed with each bad case caught
(scan 16 chains, reset in both release orders, SLVT 18.8%, hold buffers 3.33%, aspect 1.199),
but its inner make does not carry ``-o``, so it began the ECO again from the clock pass on
the changed scripts, and was stopped 24 minutes into the timing pass, before anything that
the final stage reads had been written. The sign-off run itself was then made alone, with
the ECO's, the threshold pass's and the final stage's outputs declared up to date (``make -o
... REV=a22 signoff-run SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, commit 78b2933 with the two
rows taken out, 3,152 s):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 495 s
   OPEN  electrical   7 of 13 items passed, 859 s
           fail slew/func/SS: 4 pins over; worst u_lookup_u_tag_0__u_macro_clock/A 0.1707 ns (at most 0.15), u_lookup_u_tag_1__u_macro_clock/A 0.1682 ns (at most 0.15)
           fail slew/func/TT: 2 pins over; worst u_lookup_u_tag_0__u_macro_clock/A 0.166 ns (at most 0.15), u_lookup_u_tag_1__u_macro_clock/A 0.1633 ns (at most 0.15)
           fail slew/func/FF: 2 pins over; worst u_lookup_u_tag_0__u_macro_clock/A 0.165 ns (at most 0.15), u_lookup_u_tag_1__u_macro_clock/A 0.1622 ns (at most 0.15)
   PASS  slack        36 of 36 items passed, 862 s
   OPEN  drc          3 of 5 items passed, 1384 s
           fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (127.39, 177.79) in parakeet, (124.19, 177.99) in parakeet, (132.86, 175.02) in parakeet and 1 more
           fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (53.67, 127.61) in parakeet, (64.86, 88.46) in parakeet, (169.41, 120.99) in parakeet and 3 more
   OPEN  routing      4 of 9 items passed, 1691 s
           fail rules/Corner_Spacing/M2: 5
           fail rules/Corner_Spacing/M3: 23
           fail rules/Corner_Spacing/M4: 1
           fail rules/Lef58EolKeepOut/M2: 3
           fail rules/Lef58SpacingEndOfLine/M2: 1
   PASS  clocks       16 of 16 items passed, 3150 s
   figures: ... setup_slack_ns=0.010581 hold_slack_ns=0.007055 ...
   SIGNOFF OPEN parakeet-a0 (not signed off): 25 passed; open: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run 28
     - Run 29
   * - Setup at SS (func)
     - −9.1 ps, 23 endpoints
     - +10.6 ps, met (u_lookup.lookup_c5_taken)
   * - Hold at SS, TT, FF
     - SS +12.8, TT not read here, FF +9.2 ps
     - +11.8, +9.9, +7.1 ps, met
   * - Port skew, clk, at SS, TT, FF
     - 44.9, 38.1, 34.7 ps
     - 44.5, 37.9, 34.6 ps, pass
   * - Data slew over 150 ps, SS, TT, FF
     - 9, 2, 2 pins, worst 168.4 ps
     - 4, 2, 2 pins, worst 170.7 ps (the tag and staging macros' clock buffers)
   * - lvs
     - 30 shorts
     - pass
   * - Routing rules
     - 50 shorts, 389 corner-spacing pairs, 33 others
     - Corner_Spacing 5 on M2, 23 on M3, 1 on M4; 4 end-of-line on M2
   * - drc (115 windows)
     - M2.S.6 34, M3.S.6 103
     - M2.S.6 4, M3.S.6 6

Every miss is on a row of ``signoff/pending``, now with this run's figures, and
``runs/signoff.csv`` holds its figures (``--record``). The end-of-line pair on M2
(``_026345_`` and ``net30932``) stood in run 28 as well; why the rounds left it was not traced.

What the run decided, and what stays open
------------------------------------------

- Releasing the checker's pairs and holding the nets beside them as regular nets lets the
  ECO's route converge and mend corner spacing: both rounds reached zero route violations,
  and sign-off's corner-spacing pairs fell from 389 to 29. The 29 left include pairs with
  scan-enable nets, which stay special wiring; a fourth round, or holding the wide nets
  regular where no pin lacks access, is the next step.
- Round 2 peaked at 44.4 GB on twelve threads, above the 40 GB aimed at; fewer route threads
  or a smaller near window in the first of these rounds would lower it, and neither was tried.
- These rounds ran by hand after run 28's first round. A clean ``make signoff`` at this
  commit runs the ECO from its start with them (and with the skew move, which moved nothing
  here); its result was not measured in this run.
- The slew misses are the macros' clock buffers on the two rule trunk nets, which need their
  own taps from the tree stage.
