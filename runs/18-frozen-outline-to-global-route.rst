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

Pin access took 7 min 30 s and 0.86 GB, against 6 min 33 s and 1.0 GB in run 15. Twenty
minutes after the route began the process held 23 GB on eight threads. The session ended
before the first pass finished, so the pass times, the violations after each pass and the
peak are not known for this run, and run 18 has no detailed route.

Not run
-------

The end of detailed routing, the ECO, the final views and sign-off.
