Run 33: build of the RTL with the register bridge mend
======================================================

The RTL of commit 5d32e6c was built by ``make cts`` on flow commit 5862f16, in one build
folder from synthesis on. The flow commit adds a slew criterion to the tree stage's SRAM clock
repeater step: a macro clock buffer that sees more than 120 ps at its input at the slow corner
gets a repeater even inside the 120 um reach.

Synthesis and placement
-----------------------

.. code-block:: text

   128972 2.52E+04 cells
   floorplan: frozen core 252.18 x 210.33 um, 50.87% utilization
   u_tracker.g_group[12].busy[10]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  941.99  919.63   22.36 (MET)
   u_walker.g_walk_group[8].group_value[7]$_DFF_P_/D  150.00  273.66 -123.66 (VIOLATED)

The bridge change removes 384 cells against run 32 (129,356). Placement meets setup at SS by
22.4 ps with ideal clocks, and hold at FF misses by 9.4 ps, which the tree stage repairs. The
placement's electrical report lists 266 slew violators, 183 of them walker registers'
``group_value`` inputs at up to 273.7 ps. Run 32's placement report was not read for this
figure, so whether it is new is not known. The tree stage repairs slew again to the flow's
own limit.

.. image:: images/33-placed.png
   :width: 480
   :alt: Placed cells of run 33

Tree stage
----------

.. code-block:: text

   clock tree: u_lookup.u_entry\[2\].u_macro clock buffer 107.5 um from clkdelay_168, 219.8 ps at its input
   clock tree: sram_clock_repeater_0 on clkdelay_168_net drives 4 macro clock buffers
   clock tree: u_lookup.u_entry\[2\].u_macro after repeating, 101.2 ps at its clock buffer, clock pin at 479.8 ps, lead 103.9 ps
   clock tree: 1789 port registers, mean 610.1 ps, farthest 47.0 ps from it
   worst slack max -67.6
   worst slack min -75.1
   tns max -5028.6

The balancing step hung all four entry macros on one gate's delay chain (``clkdelay_168``)
107 to 179 um from its buffer, where they saw 220 to 249 ps. Entry macro 2, at 107.5 um, is
inside the reach and is caught by the new slew criterion, the others by their distance, and
one repeater serves all four. After repeating, the entry macros' clock buffers see 101.2 to
119.0 ps (run 32: 146.1 to 152.0 ps with no repeater). Their clock pins still lead their input
registers by 93.6 to 103.9 ps against the 40 ps aimed at, because the chain they hang on was
chosen for its arrival before the repeater was added. Four repeaters in all serve ten macro
clock buffers. Staging bank 6's clock pin trails its input registers by 9.6 ps.

Before the stage's repair, setup misses by 67.6 ps (−5.0 ns) and hold by 75.1 ps on
placement parasitics. The repair inserts 8,463 buffers for slew and 5,739 hold buffers (run 32:
3,313), and the stage ends meeting both corners, with no pin over the slew limit:

.. code-block:: text

   timing ss: worst setup slack 2.8 ps, worst hold slack 10.6 ps
   timing ff: worst setup slack 196.0 ps, worst hold slack 7.1 ps
   clock ss clk: 20124 sinks, insertion min 483.2 mean 582.7 max 636.3 ps, spread 153.0 ps
   cts: 4772.43 s, 3861740 kB peak

The hold buffers' share of cell area was not measured at this stage. Global routing and later
stages were not started in the time left for this record.

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics
     - Run 32
     - Run 33
   * - Entry macros' clock buffer inputs
     - 146.1 to 152.0 ps, no repeater
     - 101.2 to 119.0 ps, one repeater
   * - Entry macros' lead over their input registers
     - 93 to 99 ps
     - 93.6 to 103.9 ps
   * - Port registers, farthest from their mean at SS
     - 33.9 ps
     - 47.0 ps
   * - Setup, hold before the stage's repair
     - not read
     - −67.6 ps (−5.0 ns), −75.1 ps
   * - Setup at SS, hold at FF after the stage's repair
     - −42.5 ps, −4.9 ps
     - +2.8 ps, +7.1 ps
   * - clk spread at SS
     - 146.6 ps
     - 153.0 ps
   * - Pins over 150 ps after the stage's repair
     - 2
     - 0
   * - Hold buffers inserted by the stage
     - 3,313
     - 5,739
   * - Stage run time, peak memory
     - 5,066 s, 3.8 GB
     - 4,772 s, 3.9 GB

Next steps
----------

- Choose the entry macros' tap after the repeater is placed, or let the repeater's delay count
  in the tap search, so that their lead comes nearer 40 ps.
- Run global routing and its repair from this tree, and read the walker's ``walk_state`` to
  ``issue_group`` paths that led run 32's misses there.
- Measure the hold buffers' share of cell area, since the stage inserted 73% more than run 32.
