Run 16: the ECO stage tried on run 15's routed database
=======================================================

The ECO stage (``flow/eco.tcl``) was written to repair the last misses on the routed database,
on extracted parasitics, and then route incrementally. It was tried on a copy of run 15's routed
and filled database, whose RTL is the freeze and whose floorplan is the old one, five times.
The repair works on the extracted layout, but the incremental detailed route does not fit in
this machine's memory, so no ECO database came out and nothing of it was signed off.

Correlation with sign-off
-------------------------

The stage extracts with the kit's rules after setting the kit's via resistances (the platform's
RC file gives 17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8), and reads
the one SPEF at both corners. Its first report equals the sign-off figures of run 15 to the
tenth of a picosecond:

.. code-block:: text

   eco: before repair
   worst slack max -116.4
   worst slack min -111.8
   tns max -42010.4

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off (run 15)
     - Gap
   * - Setup WNS at SS
     - −116.4 ps
     - −116.4 ps
     - 0.0 ps
   * - Setup TNS at SS
     - −42.01 ns
     - −42.01 ns
     - 0.0 ns
   * - Worst hold, both corners
     - −111.8 ps
     - −111.8 ps (SS)
     - 0.0 ps

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What stopped it
     - Cause and fix
   * - 1
     - ``[ERROR RSZ-0089] Could not find a resistance value for any corner``
     - repair_design needs the wire RC for its longest wire. The stage now sets the platform's
       wire RC, which only estimates and leaves the extracted parasitics alone.
   * - 2
     - repair_design then lost 75 ps (setup −191.5 ps before setup repair)
     - A net that repair splits keeps its old extracted parasitics, while the new net has
       none. A placement estimate under the SPEF is refused (``[ERROR EST-0104] inconsistent
       parasitics state``). Setup is now repaired by sizing and threshold swaps alone, which
       leave every net as it was.
   * - 3
     - ``[ERROR RSZ-0074] Failed to build tree from global routes``, then
       ``[ERROR GRT-0116] Global routing finished with congestion``
     - A fresh session holds no global routes. The stage now routes globally once before
       repair, leaves slew to the repairs before detailed routing, and lets the incremental
       pass finish with overflow for the detailed router to resolve.
   * - 4
     - The detailed router grew past 45 GB while it read the guides, 13 minutes after pin
       access (12 min 45 s on six threads, 1.7 GB), and was stopped
     - The full global route had given every net new guides, which the router reconciled with
       the routed wires. The stage now keeps the guides of the first global route, and
       threshold swaps, which keep a cell's layout, no longer count as changes.
   * - 5
     - The same, from 7.3 GB after pin access to 40.5 GB after 300,000 of 1,341,027 guides,
       growing by about 4.5 GB a minute, and stopped
     - Not fixed. The router reads the guides of every net against its routed wires, so the
       cost follows the whole design and not the 5,663 nets that the repair touched.

The incremental detailed route is therefore the stage's open fault. What remains to try is to
route only the touched nets with every other net held as fixed special wiring (in a session of
its own, from the DEF), or to repair before detailed routing so that one full route remains.

Repair on the extracted layout (trials 3 to 5)
-----------------------------------------------

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove
   [INFO RSZ-0094] Found 1866 endpoints with setup violations.
       final |  0 |  689 |  0 |  0 |  0 |  +0.0% |  5.134 |  -4732.2 |  0.0 |  0 |
   [INFO RSZ-0051] Resized 689 instances: 223 up, 0 up match, 0 down, 466 VT
   [INFO RSZ-0046] Found 2464 endpoints with hold violations.
       final |  23 |  77 |  0 |  +0.9% | -18.381 | -193.501 | u_xbar_pipe.west_stage[35]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: after repair, on the extracted parasitics of the nets left alone
   worst slack max 2.6
   worst slack min -18.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After repair (estimate)
   * - Setup WNS at SS
     - −116.4 ps
     - +2.6 ps
   * - Setup endpoints failing
     - 1,866
     - 0
   * - Worst hold
     - −111.8 ps
     - −18.4 ps
   * - Cells changed
     - none
     - 689 resized (223 up, 466 threshold swaps), 23 resized and 77 buffers for hold

The "after" figures are the repair's own view, on extracted parasitics for the nets that it
did not change. They are not sign-off figures, because the database was not routed again and
extracted. Hold repair stopped at −18.4 ps with ``RSZ-0064``, so one round does not close hold
on this database.

Not run
-------

An ECO database, its extraction and a sign-off run on it.
