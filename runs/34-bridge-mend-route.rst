Run 34: global and detailed routing of the RTL with the register bridge mend
============================================================================

Run 33's tree-stage database of the RTL of commit 5d32e6c was taken on by ``make route`` and
``make detail`` on flow commit f45e220, in the same build folder. The flow commit adds reports
to the global route stage: worst setup slack, TNS and the 40 worst endpoints after its slew
repair, and the passes of its setup repair, since run 32's setup repair ran for over two and a
half hours with no report of what it had been given.

Global route
------------

.. code-block:: text

   M2              788707        443224           56.20%             0 /  0 /  0
   M3             1461100        773354           52.93%             0 /  0 /  0
   M4             1225060        704968           57.55%             0 /  0 /  0
   Total          7098235       3005752           42.35%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:11:34
   worst slack max -138.9
   worst slack min -64.6
   tns max -4704.9

The routes have no overflow after 10 extra iterations, with 42.35% of the resources used (run
32: 44.35%, 16 extra iterations). On their parasitics, before any repair, setup misses by 138.9
ps with −4.7 ns TNS (run 32: −240.1 ps, −19.3 ns) and hold by 64.6 ps (run 32: −88.3 ps).

The stage's slew repair then finds 1,553 nets over the limit on the global routes, inserts
2,738 buffers and resizes 299 cells; detailed placement moves cells by up to 22.1 um. After it:

.. code-block:: text

   worst slack max -256.5
   tns max -26871.5
   [INFO RSZ-0094] Found 1235 endpoints with setup violations.

The slew repair leaves setup 117.6 ps worse and TNS 5.7 times larger than it found them. Of
the 40 worst endpoints, the walker's ``readback_group`` bits lead, then ``ctx_pointer``,
tracker ``slot_free`` bits and the lookup's ``vd_lookup_valid`` and ``lookup_c5_taken``. The
worst path runs from ``u_walker.walk_stale[5]`` to ``u_walker.readback_group[17]``:

.. code-block:: text

     2    2.02   38.63   72.71  668.61 ^ u_walker.walk_stale[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     3    3.21   29.60   44.86  713.47 ^ load_slew30496/Y (BUFx2_ASAP7_75t_R)
     4    3.88   34.57   44.07  757.54 ^ wire30495/Y (BUFx2_ASAP7_75t_R)
   ...
     1   17.76  119.31   69.07 1595.58 ^ wire2583/Y (BUFx2_ASAP7_75t_L)
     1    6.09   44.15   78.53 1674.10 ^ wire2582/Y (BUFx2_ASAP7_75t_L)
     1    6.46   44.42   45.44 1719.54 ^ wire2581/Y (BUFx2_ASAP7_75t_L)
                 14.87    0.11 1747.39 ^ u_walker.readback_group[17]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                        503.66 1503.66   clock network delay (propagated)
                               -256.45   slack (VIOLATED)

Ten of the 24 cells after its launch register are the repairs' wire or slew buffers, which
carry 538.8 ps of its 1,151.5 ps of data delay (12 buffers in all, 638.6 ps), and its capture register's clock arrives 92.2 ps before the launch register's
(52 ps after reconvergence pessimism). On the tree stage's placement, the launch register
stands at (145.3, 122.0) um and the capture register at (94.3, 119.1) um, 54 um apart, but the
path's gates between them lie in a band 4 um high that runs east to x = 218.4 um and back: the
hops between its gates that the tree stage already had add up to 288 um. The readback selection's
gates sit where their other fan-in pulls them, and the slew repair's buffers on those lengths
add their delay. Placement of that logic was not changed in this run.

The stage's setup repair met its 20 ps margin in 2,402 passes (about 45 minutes): it removed 23
buffers, inserted 122, resized 1,319 cells (347 up, 971 to a faster threshold) and swapped pins
on 26, ending at +20.1 ps. Hold repair found 1,142 endpoints at −44.3 ps (−2.18 ns) and ended at
−4.4 ps (−5.7 ps TNS) with RSZ-0064 and 0.3% more area; the stage's own line says one hold
buffer, while the database has 6,750 cells named as hold buffers against the tree stage's
5,739. After detailed placement and the incremental global route:

.. code-block:: text

   worst slack max -47.0
   worst slack min -3.4
   tns max -170.8
   [INFO ANT-0002] Found 0 net violations.
   route: 6945.19 s, 6625524 kB peak

Setup lost 67 ps between the end of setup repair and the stage's last report, across hold
repair, detailed placement and the incremental global route; which of them took it was not
traced. The stage took 1 h 56 min (run 22: 74 minutes; run 32: unfinished after 2.5 h of setup
repair).

.. list-table::
   :header-rows: 1

   * - Global route stage, SS setup and worst hold
     - Run 32
     - Run 34
   * - On the global routes, before repair
     - −240.1 ps (−19.3 ns), −88.3 ps
     - −138.9 ps (−4.7 ns), −64.6 ps
   * - After slew repair
     - not read
     - −256.5 ps (−26.9 ns), 1,235 endpoints
   * - After setup repair
     - unfinished
     - +20.1 ps
   * - End of stage
     - not reached
     - −47.0 ps (−0.17 ns), −3.4 ps
   * - Standard-cell area, hold buffers
     - not read
     - 21,358 um² without taps; 6,750 hold buffers, 687 um² (3.2%)

The area figures come from the stage's database, counted by instance name (``hold*`` for the
hold buffers) in a separate OpenDB session; the tree stage's database, counted the same way,
has 5,739 hold buffers of 585 um² in 20,986 um² (2.8%).

Detailed routing
----------------

``make detail`` started at 23:37 UTC on twelve threads. Its first pass ended with 72,133
violations after 66 minutes (run 24: 65,196, and ten passes to zero in 1 h 57 min in all):

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1215      0   1004      0    210      0     47      0
   EOL                  0      0   3291      0   1052      0   1012      0    152      0     25      0     13
   Metal Spacing      262      0   1405      0   4273      0   2090      0    401      0    103      0     14
   Recheck             19      0   6911      0   5103      0   2195      0    843      0    269      0     41
   Short                0      1   4681    224   1895     62   2751    139    824     58    634     15     34
   eolKeepOut           0      0  18942      0   3417      0   5487      0    830      0    147      0     42
   [INFO DRT-0267] cpu time = 12:19:19, elapsed time = 01:06:00, memory = 36383.10 (MB), peak = 38753.96 (MB)

Its second pass left 18,695 in 93 minutes (run 24: 14,504), at a peak of 42.9 GB, and eight
more passes took the route to zero violations. End-of-line keep-outs on M2 lead the first
pass's count. The passes take about twice run 24's time; the cause was not traced.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16912.
   [INFO DRT-0199]   Number of violations = 1024.
   [INFO DRT-0199]   Number of violations = 317.
   [INFO DRT-0199]   Number of violations = 170.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0195] Start 9th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 54:31:18, elapsed time = 04:56:50, memory = 36956.86 (MB), peak = 42853.25 (MB)
   Total wire length = 1792195 um.
   Total number of vias = 2078054.

The stage took 18,550 s (5 h 9 min) at a peak of 43.9 GB by the flow's resource log, and the
fill that follows it 26 s; the stage's violation report is empty.

No layout picture was made for this run: the detailed route held 42 of the machine's 47 GB
while this record was written, and the placement differs from run 33's picture only by the
stage's buffers and moves.

Next steps
----------

- Run the ECO, the final stage and one whole sign-off run of this RTL.
- Trace where setup lost 67 ps after the stage's setup repair.
- Read the placement of the walker's walk search and readback selection, whose paths the slew
  repair lengthened most.
