Run 32: whole build of the mended RTL
=====================================

The RTL of commit 2990d1d was built by ``make`` on flow commit 83b2d31 from synthesis on, in
one build folder, with the tree stage's SRAM clock repeater step of run 31.

Synthesis and placement
-----------------------

.. code-block:: text

   129356 2.53E+04 cells
   floorplan: frozen core 252.18 x 210.33 um, 50.95% utilization
   u_walker.g_next[6].next_value[107]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  941.49  920.27   21.22 (MET)

Placement meets setup at SS by 21.2 ps with ideal clocks. Run 31's synthesis and placement
(129,014 cells, 50.90%, −58.5 ps) were of a working copy of the RTL before its last change, the
core's notice echo gated with ``bridge_running``, and not of 2990d1d.

.. image:: images/32-placed.png
   :width: 480
   :alt: Placed cells of run 32

Tree stage
----------

.. code-block:: text

   clock tree: u_lookup.u_entry\[0\].u_macro clock buffer 108.6 um from clkdelay_95, 152.0 ps at its input
   clock tree: u_lookup.u_tag\[0\].u_macro clock buffer 184.7 um from clkbuf_2_3_0_clk_trunk_centre_out_regs, 171.3 ps at its input
   clock tree: u_staging.u_bank\[7\].u_macro clock buffer 193.9 um from clkbuf_1_0_0_clk_trunk_centre_out_regs, 181.4 ps at its input
   clock tree: sram_clock_repeater_0 on clknet_2_3_0_clk_trunk_centre_out_regs drives 2 macro clock buffers
   clock tree: sram_clock_repeater_1 on clknet_1_0_0_clk_trunk_centre_out_regs drives 3 macro clock buffers
   clock tree: sram_clock_repeater_2 on clknet_0_clk_trunk_centre_out_regs drives 1 macro clock buffers
   timing ss: worst setup slack -42.5 ps, worst hold slack -1.5 ps
   timing ff: worst setup slack 200.5 ps, worst hold slack -4.9 ps

Three repeaters serve six macro clock buffers (tags 0 and 1, staging banks 2, 3, 6 and 7). The
four entry macros' buffers hang on a gate's delay chain (``clkdelay_95``, a BUFx4) 77 to 109 um
away, inside the 120 um reach, so they get no repeater and see 146.1 to 152.0 ps at their inputs.
The tap search chose that chain because its arrival was nearest the lead wanted, and it leaves
the entry macros' clock pins 93 to 99 ps ahead of their input registers against the 40 ps aimed
at. In run 31, on a placement of the RTL before its last mend, the same macros hung 117 to 176
um from their chain's buffer and were repeated. A reach that follows the slew seen, rather
than a distance, would have caught them; the tree stage was not run again for it.

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics
     - Run 31
     - Run 32
   * - clk spread at SS, FF
     - 129.1 ps, 93.2 ps
     - 146.6 ps, 96.4 ps
   * - Port registers, farthest from their mean at SS, FF
     - 31.9 ps, 22.2 ps
     - 33.9 ps, 22.2 ps
   * - Setup at SS, hold at FF after the stage's repair
     - +10.6 ps, +7.6 ps
     - −42.5 ps (16 endpoints, −0.37 ns), −4.9 ps (1 endpoint)
   * - Pins over 150 ps after the stage's repair
     - 2
     - 2 (entry macros 0 and 1's clock buffers, 151.2 and 150.1 ps)
   * - Hold buffers inserted by the stage
     - not read
     - 3,313
   * - Stage run time, peak memory
     - 4,142 s, 3.8 GB
     - 5,066 s, 3.8 GB

All 16 setup misses end at ``u_walker.issue_group``, from ``u_walker.walk_state`` through the
walk search's AND5 and the issue selection's OR trees, with three wire buffers between them;
the capture register's leaf arrives 66 ps before the launch register's.

Global route
------------

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:21:24
   Total          7098379       3148302           44.35%             0 /  0 /  0
   worst slack max -240.1
   worst slack min -88.3
   tns max -19327.8

The routes have no overflow after 16 extra iterations (M2 57.2%, M3 55.2%, M4 59.1% used). On
their parasitics, before the stage's repair, setup misses by 240.1 ps with −19.3 ns TNS and hold
by 88.3 ps, against −58.6 ps, −1.1 ns and −32.7 ps in run 22 on the RTL of 7fee166. The worst
paths are the tree stage's walker paths, now led by electrical misses on global-route wires:

.. code-block:: text

     7   38.26  142.29   50.82  718.39 ^ _199744_/Y (BUFx3_ASAP7_75t_SL)
     3   15.00  238.36  158.72 1028.50 ^ _214375_/Y (AND5x1_ASAP7_75t_R)
                  9.23    0.06 1781.83 v u_walker.issue_group[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                               -240.09   slack (VIOLATED)

38 of the 40 worst endpoints are walker registers (25 ``issue_group`` bits, ``walk_state``,
``walk_head``, ``ctx_pointer``, ``ctx_enable``, ``r1_ctx``), and the other two are
``u_lookup.vd_lookup_valid`` and a staging data register. These figures come from a separate
OpenROAD session that repeated the stage's routing on the tree stage's database and reported
the paths, since the stage itself reports only the worst slacks.

The stage's slew repair ended, and its setup repair had run for over two and a half hours
(seen in ``repair_timing``'s threshold swaps by a stack trace, since its log is written only at
the end) when this record was written. Run 22's whole stage took 74 minutes. The session ended
before the stage did, and its build folder was not kept. Detailed routing, the ECO, the final
stage and sign-off of this RTL were not reached. Run 33 builds the RTL that replaced it.

Next steps
----------

- Give the SRAM clock repeater step a slew criterion as well as its reach, so that the entry
  macros' buffers on a delay chain get a repeater and a lead nearer the 40 ps aimed at.
- Read the walker's issue selection at the tree stage (``walk_state`` to ``issue_group``),
  where the mends' reservation and per-walk ENABLE terms joined the walk search, and decide
  between placement of that logic and a change of the RTL with a reason from this report.
