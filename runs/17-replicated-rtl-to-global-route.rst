Run 17: replicated RTL and the reworked flow, to global routing
================================================================

The RTL is commit 7fee166, which replicates the registers that run 15's sign-off report named
on most failing setup endpoints (doc/spec.rst, section Status). It synthesizes to 125,964
cells and 20,078 flops, against 123,154 and 19,954 for the freeze. The flow is that of commit
c3a3beb before its outline and V1 changes, with eight threads. The run was stopped in global
routing, which did not converge, and its findings changed the flow for run 18.

Floorplan, ties and ports
-------------------------

The macros now stand 12 um of rows plus their keep-out from the north and south edges. In
the north band both supplies now have M6 straps that lie wholly over the band's M5 straps
(VDD at y = 202.7 and 208.1 um), where run 15 had one VDD strap ending 9 nm into them.

.. code-block:: text

   [INFO RSZ-0042] Inserted 512 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 93 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0027] Inserted 935 BUFx4_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 915 BUFx4_ASAP7_75t_L output buffers.
   place: 561 port registers moved beside their port buffers

The first try put the new tie cells on their loads' pins before the macros were placed, so
they sat inside the staging macros and the grid check failed (``[ERROR PSM-0069] Check
connectivity failed on VDD``, from their unconnected M1 rails). The ties are now added at the
start of global placement, which then places each one beside its pin.

The core was still sized from the cell area, so the register copies grew it to about
253.1 x 211.1 um and the die to about 55,460 um², over the locked goal of 55,300 um². The
flow now keeps the outline of the RTL freeze (252.18 x 210.33 um), which gives 50.30%
starting utilization with the copies.

Timing on placement estimates
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS
     - Worst hold at FF
     - Cell area
   * - Placement
     - 0.0 ps (+21.6 ps worst slack)
     - 0 ns
     - −9.3 ps
     - 28,630 um²
   * - Clock tree, after repair
     - −20.1 ps at l2_req_ready
     - −0.02 ns
     - −53.3 ps
     - 30,655 um²

Placement repair added 12,407 buffers for 5,636 slew misses at the flow's 100 ps data limit.
Hold repair after the tree stopped early:

.. code-block:: text

   [INFO RSZ-0046] Found 5080 endpoints with hold violations.
       0 |   0 |  0 | 0 | +0.0% | -166.971 | -140471.062 | u_tracker.slot_now[3577]$_SDFF_PP0_/SI
   final | 369 | 81 | 0 | +2.7% |  -52.963 |   -1667.441 | u_walker.queue_check[389]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Clock tree
----------

The project's clock report (``flow/clock_report.tcl``, one corner a session) gives these
arrivals at the register clock pins. Run 15's figures are on its extracted final layout and
run 17's on the placement estimate after the tree, so the two rows are not on the same
parasitics:

.. list-table::
   :header-rows: 1

   * - Run, corner
     - Insertion min / mean / max (ps)
     - Spread (ps)
     - Port registers: farthest from their mean, count over 50 ps
   * - 15, SS (extracted)
     - 320.6 / 509.4 / 622.3
     - 301.7
     - 64.4 ps, 30 of 1,221
   * - 15, FF (extracted)
     - 202.2 / 315.3 / 412.3
     - 210.1
     - 67.9 ps, 8 of 1,221
   * - 17, SS (estimate)
     - 476.4 / 625.5 / 739.3
     - 262.9
     - 146.8 ps, 125 of 1,221
   * - 17, FF (estimate)
     - 278.4 / 384.0 / 483.5
     - 205.1
     - 105.9 ps, 91 of 1,221

The smaller clusters (16 sinks within 20 um) and the port registers moved to the edges made
the tree deeper and spread the port registers further from their mean. The port register
skew is therefore not fixed by this run, and the tree needs its own balancing of the edge
bands. The tool reported ``-obstruction_aware`` and ``-balance_levels`` as obsolete
(CTS-0128, CTS-0132), so the flow no longer passes them.

Global routing
--------------

Holding back 0.6, 0.45 and 0.4 of M2 to M4 had not converged after 20 rounds and 20 minutes,
and 0.55, 0.35 and 0.3 after 25 rounds and 50 minutes, against 11 rounds and 5 minutes in
run 15. A diagnostic route of three rounds gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              669951        396920           59.25%             2 /  0 / 134
   M4             1094293        715272           65.36%             4 /  0 / 288
   M6             1029910        535693           52.01%             3 /  0 / 354
   Total          6759450       3208723           47.47%            10 /  3 / 786

Demand rose 13% over run 15 (2.85 million), with the port buffers, the ties and the repair
buffers. Of the 747 overflows in the congestion report, 312 lie on the west edge
(x < 20 um, y = 80 to 140 um), beside the 288 pass-through inputs whose registers had been
moved onto their buffers, and most of the rest around the west park SRAM and in the
capture channels. Run 18 therefore moves only the output registers, and goes back to
run 15's hold-backs, with M7 at 0.1.

Detailed routing: the cause of the memory
-----------------------------------------

The router's own counts of fixed shapes in run 15 show where its memory and time go:

.. code-block:: text

   [INFO DRT-0033] M1 shape region query size = 3033502.
   [INFO DRT-0033] V1 shape region query size = 3629938.
   [INFO DRT-0033] M2 shape region query size = 165323.

The grid joined the M1 and M2 rails with a V1 cut at every site along every row, 3,380,910
cuts in all (counted from the grid's DEF). With the cuts 0.54 um apart the grid has 226,603,
and every supply shape still connects (``[INFO PSM-0040] All shapes on net VDD are
connected``). Whether this brings detailed routing under 40 GB and the run under six hours
has not been measured, because no detailed route ran with it yet.

Stage times
-----------

.. code-block:: text

   floorplan: 21.39 s, 1020100 kB peak
   grid: 93.01 s, 1709824 kB peak
   global_place: 302.76 s, 2488084 kB peak
   place: 1068.10 s, 2277408 kB peak
   cts: 2072.01 s, 3913536 kB peak

Not run
-------

Detailed routing, the ECO, the final views and sign-off.
