Run 31: mended RTL to placement, tree stage with SRAM clock repeaters
=====================================================================

A working copy of the RTL of commit 2990d1d (five mends after the freeze), before its last
change (the core's notice echo gated with ``bridge_running``), was built by make from synthesis
to placement on flow commit 906fb58; run 32 has the figures of 2990d1d itself. The tree stage then ran on that placement with the SRAM
clock repeater step of ``flow/cts.tcl``, which the commit of this record adds. The build was stopped in its own tree stage, so no global or detailed routing of this RTL
exists yet.

Synthesis and placement
-----------------------

The mends add 3,050 cells, mostly the release heads' round-robin pointers and compares and the
walker's reservation and ENABLE flops. The outline stays the frozen one.

.. code-block:: text

   129014 2.52E+04 cells
   floorplan: frozen core 252.18 x 210.33 um, 50.90% utilization
   worst slack max -58.5
   worst slack min -71.5
   tns max -3658.0

The placement figures are at SS with ideal clocks, before the tree's skew and repair, as in
earlier runs. ``signoff run --only crossings`` on the placed netlist passes with the new entry
for the core's reset notice and its echo (78 crossings).

SRAM clock repeaters
--------------------

The tags and staging macros' clock buffers hang on taps of upper tree nets that can lie across
the die, which left the macro clock pins' buffers over the 150 ps limit at the tree stage in run
22 (up to 226.5 ps) and at sign-off in run 29 (up to 170.7 ps). The new step finds, for each tap,
the macro clock buffers farther than 120 um from its driver and puts one BUFx12f halfway between
the driver and their mean, before the tree is timed, so that the hold and setup repairs see the
new arrivals. Four repeaters were placed:

.. code-block:: text

   clock tree: u_staging.u_bank\[4\].u_macro clock buffer 208.1 um from clkbuf_1_1_0_clk_trunk_centre_out_regs, 213.4 ps at its input
   clock tree: sram_clock_repeater_2 on clknet_1_1_0_clk_trunk_centre_out_regs drives 3 macro clock buffers
   clock tree: u_staging.u_bank\[4\].u_macro after repeating, 78.4 ps at its clock buffer, clock pin at 512.7 ps, lead 52.5 ps
   clock tree: u_lookup.u_entry\[0\].u_macro after repeating, 111.8 ps at its clock buffer, clock pin at 529.7 ps, lead 48.7 ps
   timing ss: worst setup slack 10.6 ps, worst hold slack 9.5 ps
   timing ff: worst setup slack 206.0 ps, worst hold slack 7.6 ps

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics
     - Run 22 (RTL 7fee166)
     - Run 31 (RTL 2990d1d, repeaters)
   * - Slowest macro clock buffer input at SS
     - 226.5 ps
     - 124.6 ps
   * - clk spread at SS, FF
     - 153.3 ps, 110.0 ps
     - 129.1 ps, 93.2 ps
   * - Port registers, farthest from their mean at SS, FF
     - 46.2 ps, 33.5 ps
     - 31.9 ps, 22.2 ps
   * - Pins over 150 ps after the stage's repair
     - not read
     - 2 (wire17873, a data wire buffer, 185.6 ps)
   * - Stage run time
     - 3,353 s (run 24)
     - 4,142 s

The SRAM clock leads after repeating spread from 7.1 ps (staging bank 3) to 111.2 ps (entry
macro 2) against the 40 ps aimed at, because the repeaters shift the macros that they serve and
the lead is not trimmed again afterwards. Hold still closed at the stage (+7.6 ps at FF).

Not run: global routing, detailed routing, the ECO and sign-off of this RTL; the comparison
with run 22 mixes the RTL change with the repeater step, since no tree stage of the mended RTL
without repeaters finished.
