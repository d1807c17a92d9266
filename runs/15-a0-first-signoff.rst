Run 15: first GDS and whole sign-off run of A0
==============================================

The RTL is the freeze (4776422). The clock tree and global routing are those rebuilt at commit
ee23af6 from run 14's placement, with the trunk buffers oriented to their rows. Detailed routing,
fill and the final views ran with the stages of commit 47b3804, and the GDS with commit 887c76c,
which gives KLayout a temporary file name that ends in ``.gds``. The first GDS attempt stopped
with ``Cannot determine format from filename in Layout.write`` on ``parakeet.gds.tmp``.

Detailed routing and fill
-------------------------

Eight threads routed the block to zero violations in 22 passes and 4 hours 12 minutes, with the
same peak of 47.7 GB as run 14 (a 16 GB swap file was in place, and 0.4 GB of it was used):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1654692 um.
   Total number of vias = 1849014.
   [INFO DRT-0267] cpu time = 26:30:28, elapsed time = 04:12:08, memory = 43859.00 (MB), peak = 47737.28 (MB)
   [INFO DPL-0001] Placed 427459 filler instances.
   supplies: every supply pin is connected

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations after each
     - Minutes
   * - 0 to 3
     - 62,369, 14,443, 13,127, 1,114
     - 37.5, 51.3, 46.0, 25.2
   * - 4 to 13
     - 194, 62, 39, 32, 31, 31, 24, 17, 15, 15
     - 60 in all
   * - 14 to 21
     - 2, 2, 1, 1, 1, 1, 1, 0
     - 32 in all

Wire by layer: M2 222 mm, M3 449 mm, M4 413 mm, M5 252 mm, M6 236 mm, M7 83 mm, nothing on M1,
M8 or M9.

.. image:: images/15-final.png
   :width: 480
   :alt: Final placement of run 15, with cells blue, macros yellow and pins red

Timing on the project's own extraction
--------------------------------------

The final stage extracts with the platform's typical rules and reads the one SPEF at both
corners, so these figures are the project's view and not sign-off's, which extracts at each
corner's RC:

.. code-block:: text

   timing ss: setup WNS -116.4 ps, TNS -42010.4 ps, hold WNS -111.8 ps
   timing ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -98.3 ps
   failing ss max: tracker        282 endpoints, TNS -8703.5 ps, worst -116.4 ps at u_tracker.slot_now[1522]$_SDFF_PP0_/D
   failing ss max: walker        1324 endpoints, TNS -32492.9 ps, worst -106.4 ps at u_walker.issue_group[8]$_SDFFE_PP0P_/D
   failing ff min: tracker        314 endpoints, TNS -6845.6 ps, worst -98.3 ps at u_tracker.g_group[8].pass[7]$_SDFFE_PP0P_/SI
   failing ff min: staging        248 endpoints, TNS -5293.7 ps, worst -52.6 ps at u_staging.u_bank[0].u_macro/wdata_in[63]

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS setup TNS (ns)
     - FF hold WNS (ps)
   * - After the clock tree, placement parasitics
     - −0.1
     - −0.0001
     - +0.3
   * - Routed, extracted
     - −116.4
     - −42.0
     - −98.3

The worst setup path runs from ``u_tracker.bypass_valid`` through a string of fan-out buffers
(``_167487_`` to ``load_slew12382``) to the slot state, 1,028 ps of data path on a 1 ns clock.
Its buffers were sized for placement estimates, and the routed wires add 30 to 115 ps a stage.
Hold misses are on scan inputs (SI) and on the staging macros' write data, where the routed
clock arrivals differ from the tree stage's estimates. Repair on the extracted database is the
next step, as a scripted ECO stage on the routed database.

The slew report lists 2,441 pins over 150 ps. 512 of them are the write masks of the eight
staging macros, which one TIEHI cell (``_158117_``) drives across the south half of the core at
5.9 ns. The flow must give each macro its own tie cells (repair_tie_fanout at the floorplan).
249 are ``l2_ret_data`` outputs at up to 549 ps.

Own checks on the final netlist and database
--------------------------------------------

``make signoff`` ran the project's own checks beside the sign-off command.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (check-scan)
     - pass, 16 chains, 19,954 flops, shifted with Verilator in 268 s
   * - Scan check on a bad netlist (check-scan-bad)
     - pass, a tied scan input and a flop held out of shift were both caught on their chains
   * - Four-state reset simulation (check-reset-x)
     - pass, every control output known after reset in both release orders (87 s)
   * - Reset check on a bad netlist (check-reset-x-bad)
     - pass, the open flop input was caught at l2_req_ready in both release orders
   * - SLVT share
     - pass, 18.4% of 152,678 cells
   * - Hold-buffer area
     - pass, 3.29% (6,597 buffers, 665.7 of 20,209.3 um²)
   * - Floorplan shape
     - pass, 49.94% starting utilization, aspect 1.199; 56.10% at the end
   * - Clock-path slew
     - does not apply, since neither SDC limits clock-path slew
   * - Planted faults in the layout checks (check-layout-metrics-bad)
     - pass, every planted fault caught (SLVT share, hold buffers, floorplan shape, clock-path slew with a 1 ps limit and with an unreadable limit)

Sign-off
--------

``make -k -j3 signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran the command on revision A0,
every check in both modes at every corner, in 74 minutes (routing took the longest, 4,427 s),
and wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL parakeet-a0 (not signed off): 24 passed; failed: ir, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.11637 ns (at least 0), u_tracker.bypass_valid$_SDFF_PP0_/QN to u_tracker.slot_now[1522]$_SDFF_PP0_/D; 1644 of 41879 endpoints miss, by 42.01 ns in all
   fail hold/func/FF: -0.098299 ns (at least 0), u_tracker.g_group[15].returned[5]$_SDFF_PP0_/QN to u_tracker.g_group[8].pass[7]$_SDFFE_PP0P_/SI; 806 of 41876 endpoints miss, by 14.4 ns in all
   fail slew/func/SS: 2441 pins over; worst u_staging.u_bank[0].u_macro/wmask_in[63] 5.883 ns (at most 0.15)
   fail port_buffers: 51 ports meet logic with no buffer or pad between: l2_req_addr[36], l2_req_addr[37], ...
   fail port_skew/func/SS/clk: 0.061136 ns (at most 0.05), u_intake.port_entry[250]$_DFFE_PP_/CLK at 0.5365, mean 0.4754; 64 of 1787 port registers over
   fail slew/func/TT: 204.03 ps (at most 60), u_tracker.g_group[5].done[12]$_SDFFE_PP0P_/CLK; 178 of 19954 pins over
   fail drop/VDD: 8.5793 % (at most 3), 60.1 mV at wire10434 (4.644, 209.25)

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass (coverage 98.6% of lines and 98.5% of branches, 28 of 30 and 19 of 20 mutants
       caught, gate simulation 24 of 24 runs, 3 of 63,174 compare points on random cycles)
   * - placement, macros, grid, routing, drc, lvs, power
     - pass (152,678 placed cells, 20,209 um² of cells, 56.4% utilization, 133.8 mW on the
       workload, of which 90.4 mW is the macros' stated load)
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass (1,000 hit sectors per 1,000 cycles)
   * - slack
     - fail: setup at SS in the functional mode, and hold at every corner in both modes
   * - electrical
     - fail: data slew at every corner in both modes, and 51 ports without a buffer
   * - clocks
     - fail: port-register skew of 61 ps against 50 at every corner, clock slew at TT
   * - ir
     - fail: 8.58% on VDD against 3%, fed only from the M9 pin shapes; VSS passes
   * - frozen, antenna, rebuilt, levels, faults, record
     - do not apply (nothing frozen, no antenna rules in the kit, no rebuilt views, no hardened
       block, no planted faults, and the record was written by this run)

The die is 256.5 x 214.65 um and the core 252.18 x 210.33 um. Every failing item now stands in
``signoff/pending`` with its figure. The run was made before that list existed, so it ended with
SIGNOFF FAIL.

What was not run
----------------

No ECO stage exists yet, so the misses above stand as routed. The IR-drop figure rests on the
macros' stated 1.0 mW each and on the M9 pin shapes as the only sources, so it is an estimate.
The causes of the 51 unbuffered ports, the clock slew at TT and the drop in the north-west
corner were not read in this run.
