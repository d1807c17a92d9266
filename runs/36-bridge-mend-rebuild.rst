Run 36: rebuild of the RTL with the register bridge mend
========================================================

The build folder of runs 33 to 35 was gone at the start of this run, so the RTL of commit
5d32e6c was built again by ``make route`` and ``make detail`` from synthesis on, in a new
build folder, on flow commit 899f657. The stages up to detailed routing are those of runs 33
and 34 (flow commit f45e220); 899f657 changes only the ECO's slew split. A 16 GB swap file
was switched on for the machine before detailed routing, as in run 24, whose detailed route
took half of run 34's time at the same peak memory without it.

Synthesis to the tree stage
---------------------------

Synthesis gives the same 128,972 cells as run 33, and placement the same figures: setup met
by 22.4 ps with ideal clocks, and the same 273.7 ps slew at the walker's ``group_value``
inputs. The placement picture that the stage writes is byte for byte the same as run 33's:

.. image:: images/33-placed.png
   :width: 480
   :alt: Placed cells of runs 33 and 36

The tree stage's figures differ from run 33's by a few picoseconds:

.. code-block:: text

   timing ss: worst setup slack 3.4 ps, worst hold slack 10.8 ps
   timing ff: worst setup slack 198.6 ps, worst hold slack 6.9 ps
   cts: 4499.93 s, 3785844 kB peak

Run 33 ended the stage at +2.8 ps setup and +7.1 ps hold at FF. Whether the difference comes
from a step that depends on thread timing was not traced.

Global route
------------

.. code-block:: text

   Total          7098232       2998872           42.25%             0 /  0 /  0
   worst slack max -106.2
   worst slack min -46.5
   tns max -5814.0

The routes have no overflow after 9 extra iterations. The stage's slew repair inserts 2,519
buffers on 1,441 nets and resizes 274 cells, which takes setup to −292.6 ps (−37.0 ns) over
1,609 endpoints, led again by the walker's ``ctx_pointer``, ``issue_group`` and
``readback_group`` bits. Setup repair met its 20 ps margin (+20.1 ps) with 138 buffers, 1,166
resizes (849 of them to a faster threshold) and 33 pin swaps. Hold repair found 1,111
endpoints and ended at +1.1 ps with RSZ-0064. After detailed placement (17.1 um at most) and
the incremental route:

.. code-block:: text

   worst slack max -30.4
   worst slack min 1.1
   tns max -96.2
   route: 7335.38 s, 6547176 kB peak

Setup lost 50.5 ps after setup repair (run 34: 67 ps). The hold repair may spend the 20 ps
margin, since it runs with a setup margin of 0, and the rest falls across detailed placement
and the incremental route; the stage reports no slack between them, so the split was not
measured.

.. list-table::
   :header-rows: 1

   * - Global route stage, SS setup and worst hold
     - Run 34
     - Run 36
   * - On the global routes, before repair
     - −138.9 ps (−4.7 ns), −64.6 ps
     - −106.2 ps (−5.8 ns), −46.5 ps
   * - After slew repair
     - −256.5 ps (−26.9 ns), 1,235 endpoints
     - −292.6 ps (−37.0 ns), 1,609 endpoints
   * - After setup repair
     - +20.1 ps
     - +20.1 ps
   * - End of stage
     - −47.0 ps (−0.17 ns), −3.4 ps
     - −30.4 ps (−0.10 ns), +1.1 ps
   * - Standard-cell area, hold buffers
     - 21,358 um² without taps; 6,750 hold buffers, 687 um² (3.2%)
     - 21,350 um² without taps; 6,896 hold buffers, 701 um² (3.3%)
   * - Stage run time, peak memory
     - 6,945 s, 6.6 GB
     - 7,335 s, 6.5 GB

The area figures come from the stage's database, counted by instance name as in run 34.

Detailed routing
----------------

``make detail`` started at 17:22 UTC on twelve threads. Pin access took 10 min 37 s. The
first pass ended with 72,157 violations after 61 minutes (run 34: 72,133 after 66 minutes):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1203      0    977      0    246      0     50      0
   EOL                  0   3339      0   1088      0    925      0    158      0     20      0     11
   Metal Spacing      249   1512      0   4403      0   2011      0    444      0    115      0     13
   Recheck             19   7006      0   5140      0   2240      0    845      0    257      0     31
   Short                0   4608    192   1829     60   2686    129    815     72    670     18     53
   eolKeepOut           0  18918      0   3565      0   5222      0    864      0    120      0     33
   [INFO DRT-0267] cpu time = 11:34:50, elapsed time = 01:00:53, memory = 36612.16 (MB), peak = 38865.58 (MB)

The pass used 11.4 of its 12 threads on average and did not reach the swap file, so its time
was set by the routing work and not by memory. The router's memory grew from 3.9 GB after
track assignment to 36.6 GB in the course of the pass. Run 34's second pass, at 42.9 GB on a
machine of 47 GB without swap, took 93 minutes. This run's second pass had not ended after
105 minutes, at 38 to 42 GB with the swap file unused and the processors 80% busy, so memory
pressure does not explain why run 34's passes took twice run 24's time. The cause stays
untraced. The session's end stopped the route in its second pass, so this run has no routed
layout.
