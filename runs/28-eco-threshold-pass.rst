Run 28: ECO with the rule trunk nets as routed, stronger wire buffers and a threshold pass
==========================================================================================

Run 28 runs the ECO stage again on run 24's routed layout (``make REV=a22 eco``, then ``make
REV=a22 final``), with RTL commit 7fee166 and the layout of runs 22 and 24 up to detailed
routing. The ECO is that of flow commit 5f86682, and the threshold pass and final views are
those of 49c251e. It answers three of run 27's misses:

- The clock pass leaves the two trunk nets with the tree's double-spacing rule as routed
  (commit 5a8772a). Routing them again in run 27 moved the port registers' arrivals to 56.8 ps
  from their mean at SS and launched most of its setup misses.
- The ECO's slew repair no longer takes BUFx2 or BUFx3 (commit 5f86682). Run 27's repair took
  them for 65 of its buffers, and its worst setup path ran through one (wire2, 111 ps at its
  output).
- A threshold pass on the routed, filled ECO layout swaps thresholds on the failing setup
  paths on the layout's own extraction (``flow/eco_threshold.tcl``, commit 49c251e). A swap
  keeps the cell's layout, so nothing is routed again.

A whole sign-off run was started on the final database at the end of the session
(``make -j2 REV=a22 signoff SIGNOFF_JOBS=6``, without ``--record``); all its checks but
``clocks`` had reported when this record was written, and they are given at the end.

.. image:: images/28-final.png
   :width: 480
   :alt: Final layout of run 28

Clock pass and timing pass
--------------------------

.. code-block:: text

   eco clock: clknet_1_1_0_clk_trunk_centre_out_regs at 153.2 ps left as routed, since it has the non-default rule CTS_NDR_1
   eco clock: clknet_2_3_0_clk_trunk_centre_out_regs at 164.7 ps left as routed, since it has the non-default rule CTS_NDR_1
   eco clock: 9 clock nets to route again
   eco: before repair
   worst slack max -61.2
   worst slack min -20.4
   [INFO RSZ-0038] Inserted 53 buffers in 119 nets.
   eco: 42 nets over 135.0 ps split
   [INFO RSZ-0051] Resized 907 instances: 51 up, 1 up match, 0 down, 855 VT
   [INFO RSZ-0032] Inserted 372 hold buffers.
   eco: after repair, on the extracted parasitics of the nets left alone
   worst slack max 30.0
   worst slack min 10.0
   eco: 570 cells added, resized or moved, 1155 nets to route again

The clock pass's nine nets routed to zero violations (38, 9, 3, 3, 0; 285 s, 9.8 GB). The
timing pass's first route round took its 1,155 nets from 7,063 violations after the first
pass to 90 after 24 passes (3,056 s, 30.5 GB peak, twelve threads): 50 shorts, 24 end-of-line
keep-outs, 9 metal spacings, 4 end-of-line spacings, 2 cut spacings and 1 cut short.

The second round freed 772 nets, 92 named in a violation and the rest within the release
window of one, and did not converge: 12,200 violations after its first pass, then 4,846,
3,607, 2,168, 1,859, 1,538, 1,358, 1,225, 1,192 and 912 after ten passes (2,725 s, 21.1 GB).
It was stopped there, and the first round's merged layout, which still had its 90
violations, was filled with the stage's own ``flow/eco_fill.tcl`` and taken on by the
threshold pass and the final stage, as in runs 26 and 27. Freeing the neighbours of each
violation in a layout held as special wiring makes far more work than it mends at this
size. Run 24's second round, with 587 nets, had reached zero.

Threshold pass
--------------

.. code-block:: text

   eco threshold: before
   worst slack max -10.9
   worst slack min 9.2
   tns max -195.7
   [INFO RSZ-0051] Resized 55 instances: 0 up, 0 up match, 0 down, 55 VT
   eco threshold: hold22963 back from BUFx4_ASAP7_75t_SL to HB4xp67_ASAP7_75t_R, whose layout it has
   eco threshold: 54 threshold swaps, 1 resizes given back, 133 nets without their wiring
   eco threshold: after
   worst slack max -9.1
   worst slack min 9.2
   tns max -110.3
   eco restore: wiring of 133 unchanged nets restored from build/flow/a22/eco/threshold/0_routed.def

The routed layout read −10.9 ps on its own extraction, against +30.0 ps that the timing pass
estimated before its route and −35.0 ps on run 27's layout. The swaps took it to −9.1 ps and
the total from −195.7 to −110.3 ps, with hold unchanged. The pass ran in 522 s (6.6 GB).

The pass was first tried on run 27's final layout. repair_timing stopped there on a
segmentation fault in the global router's callback at its first swap
(``grt::GlobalRouter::addDirtyNet`` below ``odb::dbInst::swapMaster``), so the pass starts
the incremental global route as the timing pass does; that callback then took the wiring off
258 nets, which ``flow/eco_restore.py`` gives back. With the threshold swaps alone asked for,
repair_timing still sized four cells up in its last phase (``_199217_`` from BUFx3 to BUFx4f)
and moved their pins, which the pass's own check caught and stopped on. The pass now skips
that phase and gives back the master of any cell whose layout would change. On run 27's layout
97 swaps took setup from −35.0 to −23.5 ps.

Final stage
-----------

.. code-block:: text

   timing ss: setup WNS -9.1 ps, TNS -110.3 ps, hold WNS 0.0 ps
   timing ss: worst setup slack -9.1 ps, worst hold slack 12.8 ps
   timing ff: worst setup slack 183.7 ps, worst hold slack 9.2 ps
   clock ss clk: 20027 sinks, insertion min 477.5 mean 589.2 max 691.5 ps, spread 214.0 ps
   clock ss clk: 1221 port registers, mean 590.0 ps, farthest 46.9 ps from it, 0 over 50 ps
   clock ff clk: 1221 port registers, mean 370.6 ps, farthest 33.4 ps from it, 0 over 50 ps

The worst setup endpoints are u_walker.queue_check[335] to [346], from u_walker.queue_busy
through the walk-table search and the queue's shift select, with long wire-buffer chains
across the walker. The slew report at SS lists 9 pins over 150 ps (run 27: 10): the tag
macros' clock buffers at 168.5 and 166.1 ps and two staging ones at 153.3 and 152.4 ps, all on
the two rule trunk nets, and five loads of one net at 153.5 to 153.6 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 27 (own report)
     - Run 28 (own report)
   * - Setup at SS
     - −35.0 ps, −1.866 ns
     - −9.1 ps, −0.110 ns
   * - Hold at SS, FF
     - +12.7 (sign-off), +8.9 ps
     - +12.8, +9.2 ps
   * - Port registers' spread at SS, FF
     - 55.6, 37.4 ps
     - 46.9, 33.4 ps
   * - Slew over 150 ps at SS
     - 10 pins, worst 198.9 ps
     - 9 pins, worst 168.5 ps
   * - ECO route, first round
     - 1,183 nets, 80 violations
     - 1,155 nets, 90 violations

Sign-off run, in part
---------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 212 s
   OPEN  lvs          6 of 7 items passed, 541 s
           fail shorts: 30 shorts: VDD to _096073_ to eco_split_28_net, _095780_ to _096131_ to net10479 to net10528, ...
   OPEN  electrical   7 of 13 items passed, 1083 s
           fail slew/func/SS: 9 pins over; worst u_lookup_u_tag_0__u_macro_clock/A 0.1684 ns (at most 0.15), ...
           fail slew/func/TT: 2 pins over; worst u_lookup_u_tag_0__u_macro_clock/A 0.1638 ns (at most 0.15), ...
           fail slew/func/FF: 2 pins over; worst u_lookup_u_tag_0__u_macro_clock/A 0.1628 ns (at most 0.15), ...
   OPEN  slack        35 of 36 items passed, 1089 s
           fail setup/func/SS: -0.009108 ns (at least 0), u_walker.queue_busy$_DFF_P_/QN to u_walker.queue_check[341]$_DFFE_PP_/D; 23 of 42127 endpoints miss, by 0.1103 ns in all
   PASS  ir           2 of 2 items passed, 1401 s
   OPEN  routing      3 of 27 items passed, 2552 s
   OPEN  drc          3 of 5 items passed, 2635 s
           fail rule/M2.S.6: 34 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 103 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Every other group reported so far passed (lock, size, structure, design, bench, grid,
coverage, placement, power, parasitics, crossings, corners, macros, gatesim, rtl). Sign-off's
setup reads −9.1 ps over 23 endpoints (−0.110 ns), as the final stage's own report did. The
routing check lists Corner_Spacing 94 on M2, 273 on M3, 10 on M4, 2 on M5, 8 on M6 and 2 on
M7, end-of-line keep-outs 12 on M2, 3 on M6 and 3 on M7, and one each of cut short (V6) and
cut spacing (V3, V6); the lvs shorts fell from 34 to 30. The project's own checks passed, each
bad case caught: scan shift (16 chains, 20,078 flops), reset, SLVT 18.8%, hold buffers 3.33%
(6,888 buffers), aspect 1.199. The ``clocks`` check reported last (3,655 s): port skew at SS
passed at 44.9 ps (``u_intake.port_entry[152]``, 0 of 1,787 port registers over 50 ps), and
the check failed only because the pending row for it had nothing left under it:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 3655 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row parakeet:clocks:port_skew/func/SS/clk: remove the row
   SIGNOFF FAIL parakeet-a0 (not signed off): 22 passed; failed: clocks, record; open: routing, drc, lvs, slack, electrical

That row is removed from ``signoff/pending``. The run was made without ``--record``, so the
record check failed as well, runs/signoff.csv still holds run 27's figures, and the other pending rows keep run 27's.

Recorded sign-off run
---------------------

The whole sign-off ran again on the same final database, with the pending list as above,
with ``--record`` (``make -j2 REV=a22 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``, commit
7ffb19e, 3,681 s):

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1304 s
           fail setup/func/SS: -0.009108 ns (at least 0), u_walker.queue_busy$_DFF_P_/QN to u_walker.queue_check[341]$_DFFE_PP_/D; 23 of 42127 endpoints miss, by 0.1103 ns in all
   OPEN  lvs          6 of 7 items passed, 677 s
           fail shorts: 30 shorts
   OPEN  drc          3 of 5 items passed, 2605 s
   OPEN  routing      3 of 27 items passed, 2688 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN parakeet-a0 (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every miss is on a pending row, so the verdict is OPEN. ``runs/signoff.csv`` and the rows of
``signoff/pending`` now hold this run's figures. The project's own checks passed again in the
same run (scan 16 chains, reset, SLVT 18.8%, hold buffers 3.33%, aspect 1.199), and each of
their bad cases was caught.

Not run or still open
---------------------

- The first route round's violations stand in the layout (30 lvs shorts), and the corner spacing against held wiring
  that run 27 traced is not mended by anything in this run (389 pairs).
- Setup still misses by 9.1 ps at SS on the walker's queue paths, which need either a
  shorter path in the walker's placement or a further repair round with routing.
- The rule trunk nets' macro clock buffers stay over the slew limit. They need taps of their
  own from the tree stage.
