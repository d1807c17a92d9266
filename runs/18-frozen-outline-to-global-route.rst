Run 18: frozen outline, sparse rail cuts and global routing with repair
=======================================================================

The RTL is commit 7fee166 and the flow that of commit c3a3beb, with two changes from run 17's
findings: only output registers are moved beside their port buffers, and global routing holds
back 0.5, 0.3, 0.2, 0.15, 0.15 and 0.1 of M2 to M7. Eight threads. The output register move
of this run still required the register to drive its buffer directly, and since every output
register reaches its pin through the inverter that turns QN into Q, it moved none. The move
now looks through that inverter (commit 8ef673c), which on this placement would move 290
registers, but no run has placed them so.

Floorplan and grid
------------------

.. code-block:: text

   floorplan: cells 17137 um2, macros 9545 um2, core 253.1 x 210.9 um
   floorplan: frozen core 252.18 x 210.33 um, 50.30% utilization
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The die is 256.5 x 214.65 um again (55,057 um², under the goal of 55,300). The grid now has
226,603 V1 cuts in place of 3,380,910, and the grid stage took 22.8 s and 0.78 GB, against
93 s and 1.71 GB in run 17.

Timing before global routing
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS
     - Worst hold at FF
   * - Clock tree, run 17
     - −20.1 ps
     - −0.02 ns
     - −53.3 ps, 723 endpoints
   * - Clock tree, run 18
     - −9.3 ps
     - −0.02 ns
     - −49.9 ps, 25 endpoints

.. list-table::
   :header-rows: 1

   * - Run, corner (placement estimate after the tree)
     - Insertion min / mean / max (ps)
     - Spread (ps)
     - Port registers: farthest from their mean, count over 50 ps
   * - 17, SS
     - 476.4 / 625.5 / 739.3
     - 262.9
     - 146.8 ps, 125 of 1,221
   * - 18, SS
     - 369.7 / 562.5 / 687.8
     - 318.2
     - 114.1 ps, 5 of 1,221
   * - 18, FF
     - 233.3 / 340.5 / 441.0
     - 207.7
     - 90.9 ps, 5 of 1,221

Global routing
--------------

.. code-block:: text

   M2              788867        444692           56.37%             0 /  0 /  0
   M3             1461100        778675           53.29%             0 /  0 /  0
   M4             1225060        683867           55.82%             0 /  0 /  0
   M5             1427873        455718           31.92%             0 /  0 /  0
   M6             1023723        410995           40.15%             0 /  0 /  0
   M7             1176132        148862           12.66%             0 /  0 /  0
   Total          7102755       2922809           41.15%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1989419 um
   [INFO GRT-0303] Global routing runtime = 00:04:27

It converged with no overflow after 7 extra rounds. On global-route parasitics, before repair:

.. code-block:: text

   worst slack max -52.7
   worst slack min -61.1
   tns max -12831.3

so the routes cost about 43 ps of setup against the tree stage's estimate, where run 15 lost
116 ps between the tree and the extracted layout with no repair in between.

Repair on global-route parasitics then took most of the stage's 63 minutes (3,785 s, 6.3 GB
peak): slew repair alone ran 22 minutes for 1,182 misses (2,097 buffers, 209 resized), and
setup repair, which reroutes every changed net, another 20.

.. code-block:: text

   [INFO RSZ-0094] Found 1807 endpoints with setup violations.
       1800* | 14 | 518 | 56 | 1 | 21 | +0.0% |  5.609 | -5057.0 | 0.0 | 1807 |
   [INFO RSZ-0051] Resized 967 instances: 175 up, 0 up match, 0 down, 792 VT
   [INFO RSZ-0046] Found 766 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -19.4
   worst slack min -55.6
   tns max -19.4

.. list-table::
   :header-rows: 1

   * - On global-route parasitics
     - Setup WNS at SS
     - Setup TNS
     - Worst hold, both corners
   * - Before repair
     - −52.7 ps
     - −12.83 ns
     - −61.1 ps
   * - After repair
     - −19.4 ps
     - −0.02 ns
     - −55.6 ps

Hold repair stops with RSZ-0064 at every stage (tree, global route, ECO), on endpoints such
as u_walker.vd_replay_pass whose setup slack leaves no room for a hold buffer. Such paths
have both checks tight, which points at the clock skew between their launch and capture
flops (a 318 ps spread at SS), so the tree has to be balanced before hold can close.

Detailed routing
----------------

Detailed routing started from this database on eight threads. The router now holds 523,944
V1 shapes, against 3,629,938 in run 15:

.. code-block:: text

   [INFO DRT-0033] M1 shape region query size = 3144857.
   [INFO DRT-0033] V1 shape region query size = 523944.
   [INFO DRT-0033] M2 shape region query size = 166169.

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:59:36, elapsed time = 00:07:30, memory = 855.24 (MB), peak = 925.85 (MB)
   [INFO DRT-0157] Number of guides:     1788094

Pin access took 7 min 30 s and 0.86 GB, against 6 min 33 s and 1.0 GB in run 15. The first
pass then ended as follows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 65815.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck             21      0   6971      0   5042      0   2056      0    754      0    195      0     18
   Short                0      1   4251    172   1648     61   2160    126    682     51    520     12     37
   eolKeepOut           0      0  18222      0   2893      0   4451      0    645      0     54      0     21
   [INFO DRT-0267] cpu time = 05:08:05, elapsed time = 00:40:35, memory = 34974.47 (MB), peak = 36179.01 (MB)
   Total wire length = 1740020 um.

.. list-table::
   :header-rows: 1

   * - First pass
     - Run 15
     - Run 18
   * - Violations after it
     - 62,369
     - 65,815
   * - Minutes
     - 37.5
     - 40.6
   * - Memory at its end, peak (GB)
     - 43.2, 44.6
     - 35.0, 36.2
   * - Wire (mm)
     - 1,656
     - 1,740

With 85% fewer V1 fixed shapes the router holds 8 GB less, but the pass takes as long and
leaves as many violations, most of them again on M2 (eolKeepOut 18,222, Recheck 6,971,
Short 4,251). So the V1 cuts account for part of the memory and not for the time, which
follows the pin access on M2 where the cells' pins crowd the rows. The run was stopped in
its second pass, so its later passes and its end are not known.

Not run
-------

The end of detailed routing, the ECO, the final views and sign-off.
