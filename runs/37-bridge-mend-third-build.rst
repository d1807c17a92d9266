Run 37: third build of the RTL with the register bridge mend
============================================================

The build folder of run 36 was gone at the start of this run, so the RTL of commit 5d32e6c was
built again from synthesis by ``make route`` and ``make detail`` on flow commit 1b17cb1. That
commit adds reports to the global route stage after setup repair and after hold repair, to
place the 50 to 67 ps of setup that runs 34 and 36 lost after setup repair. It changes no
step, so every stage before detailed routing repeats run 36's steps.

Machine speed
-------------

The machine of this run was slower than that of run 36 on the same inputs:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 36
     - Run 37
   * - Synthesis
     - 349 s
     - 508 s
   * - Global placement
     - 309 s
     - 491 s (with the trial below beside it)
   * - Placement
     - 560 s
     - 682 s
   * - Tree stage
     - 4,500 s
     - 5,087 s

Synthesis is single-threaded and its inputs are the same, so the processors alone account for
the 46% longer synthesis. The stages on many threads and much memory slowed less: the tree
stage by 13% and pin access in detailed routing by 9%.

Huge pages for the router's memory
----------------------------------

The machine's transparent huge pages are set to ``madvise``, so the C library's allocator gives
the tools none unless asked. A trial ran the global placement stage twice at once on four
threads each, one with ``GLIBC_TUNABLES=glibc.malloc.hugetlb=1``, which makes the allocator
ask for huge pages (1.0 GB of the 2.5 GB went into them):

.. code-block:: text

   thp: 472.56 s, 761.62 user, 2551500 kB peak
   base: 481.63 s, 775.23 user, 2532928 kB peak

The 2% difference is within what a trial of one pair can show, so global placement, which
reads little memory, gains nothing worth a setting. Detailed routing, whose memory grows to
about 37 GB, ran with the setting in this run (below).

Synthesis to the tree stage
---------------------------

Synthesis gives the same 128,972 cells as runs 33 and 36, and the placement picture is byte
for byte that of run 33:

.. image:: images/33-placed.png
   :width: 480
   :alt: Placed cells of runs 33, 36 and 37

The tree stage ends with the figures of run 33, not those of run 36:

.. code-block:: text

   timing ss: worst setup slack 2.8 ps, worst hold slack 10.6 ps
   timing ff: worst setup slack 196.0 ps, worst hold slack 7.1 ps
   cts: 5086.57 s, 3863732 kB peak

Run 36 ended the stage at +3.4 ps setup and +6.9 ps hold at FF from the same placement, so
the stage does not repeat exactly. Its SRAM clock tap trials took about 40 minutes of the stage
on one thread (from 23:03 to 23:42 UTC in this run's log).

Global route
------------

.. code-block:: text

   Total          7098235       3004079           42.32%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:09:47
   worst slack max -92.7
   worst slack min -71.7
   tns max -5025.9

The routes have no overflow. The stage's slew repair inserts 2,718 buffers on 1,541 nets and
resizes 293 cells, and detailed placement then moves cells by up to 22.1 um, which takes setup
to −193.6 ps (−26.0 ns) over 1,240 endpoints. Setup repair meets its 20 ps margin in 2,581
passes with 133 buffers, 1,379 resizes (1,043 of them to a faster threshold) and 23 pin swaps.
The new reports then give:

.. code-block:: text

   worst slack max 20.0            (after setup repair)
   [INFO RSZ-0046] Found 1413 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 17.6            (after hold repair)
   max displacement           16.7 u
   worst slack max -36.1           (after detailed placement and the incremental route)
   worst slack min 2.8
   tns max -658.4
   route: 6972.26 s, 6562124 kB peak

Hold repair costs 2.4 ps of setup. Its worst path after it runs from a walker ``group_value``
register through one HB4 delay cell to ``u_lookup.vd_lookup_valid``. The other 53.7 ps fall
across detailed placement, which moves cells by up to 16.7 um to make room for the repairs'
cells, and the incremental global route with the parasitics estimated on it, and the stage
does not separate the two. The worst path at the end of the stage runs from
``u_walker.fill_group[1]`` to ``u_lookup.u_entry[0].enable``:

.. code-block:: text

     2    2.80   43.76   76.76  650.76 v u_walker.fill_group[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.84   36.02  116.78  767.54 v hold31764/Y (HB4xp67_ASAP7_75t_R)
     1    0.90   37.01  114.81  882.35 v hold24115/Y (HB4xp67_ASAP7_75t_R)
     2    2.37   17.19   34.17  916.52 v rebuffer22668/Y (BUFx2_ASAP7_75t_L)
   ...
     1    4.72   24.13   31.28 1535.83 v wire14258/Y (BUFx2_ASAP7_75t_SL)
                                -36.12   slack (VIOLATED)

Two HB4 delay cells carry 231.6 ps of it, one from the tree stage's hold repair and one from
this stage's, so a path that hold repair left at its setup margin is the one that the
legalization and the new routes push over. The ECO's timing pass repairs setup on the routed
extraction after detailed routing, as in run 35.

.. list-table::
   :header-rows: 1

   * - Global route stage, SS setup and worst hold
     - Run 36
     - Run 37
   * - On the global routes, before repair
     - −106.2 ps (−5.8 ns), −46.5 ps
     - −92.7 ps (−5.0 ns), −71.7 ps
   * - After slew repair
     - −292.6 ps (−37.0 ns), 1,609 endpoints
     - −193.6 ps (−26.0 ns), 1,240 endpoints
   * - After setup repair
     - +20.1 ps
     - +20.0 ps
   * - After hold repair
     - not reported
     - +17.6 ps
   * - End of stage
     - −30.4 ps (−0.10 ns), +1.1 ps
     - −36.1 ps (−0.66 ns), +2.8 ps
   * - Standard-cell area, hold buffers
     - 21,350 um² without taps; 6,896 hold buffers, 701 um² (3.3%)
     - 21,368 um² without taps; 6,875 hold buffers, 700 um² (3.3%)
   * - Stage run time, peak memory
     - 7,335 s, 6.5 GB
     - 6,972 s, 6.6 GB

The area figures come from the stage's database, counted by instance name in a separate
OpenDB session as in runs 34 and 36. The global routes differ from run 36's from the first
report on, as the tree stage's result did.

Detailed routing
----------------

``make detail`` started at 02:22 UTC on twelve threads, with the huge-page setting above in its
environment. Pin access took 11 min 32 s (run 36: 10 min 37 s). The first pass ended with
72,146 violations after 63 minutes:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1221      0    939      0    209      0     40      0
   EOL                  0      0   3292      0   1052      0   1039      0    155      0     23      0      6
   Metal Spacing      251      0   1433      0   4389      0   2117      0    378      0    131      0     17
   Recheck             20      0   7139      0   5189      0   2148      0    850      0    277      0     33
   Short                0      1   4645    186   1787     61   2686    119    740     60    635     16     41
   eolKeepOut           0      0  19047      0   3474      0   5387      0    798      0     97      0     18
   [INFO DRT-0267] cpu time = 12:00:08, elapsed time = 01:03:11, memory = 37152.08 (MB), peak = 39476.00 (MB)

About 7 GB of the router's 29 GB were in huge pages at 60% of the pass. The pass took 61 minutes
in run 36 and 66 in run 34, on 11.6 and 12.3 hours of processor time, so the setting gives no
gain that three runs can show, and the flow does not take it. The first passes of runs 36 and
37 differ by 2 minutes on machines on which the same synthesis took 349 s and 508 s, while run 19's first pass of the
RTL of 7fee166 took 31 minutes and 5.8 hours of processor time on the same thread count. The
doubled routing time therefore comes from the layout of 5d32e6c or from the tool, not from the
machine, and its cause is still not traced.

The route went on into its second pass. At the time of this record it had not ended, and no
detailed route, ECO, final stage or sign-off run of this build is part of it.

What was not done
-----------------

- The split of the 53.7 ps between detailed placement and the incremental route was not
  measured, and no change to the stage follows from this run yet.
- The ECO's slew split of flow commit 899f657 has still not run.
