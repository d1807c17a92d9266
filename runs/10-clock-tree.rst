Run 10: clock tree, SRAM clock taps and hold repair
===================================================

The first clock tree was built on the placement of run 09 (RTL ced1588) by ``make cts``. The clock
enters at the north centre, where ``clk_trunk_north`` drives the trunk down the vertical channel to
``clk_trunk_centre`` at the middle of the core, and the tree builder balances the registers and the
clock gates below that buffer (``-balance_levels``, 53 delay buffers). The 26 SRAM clock pins are
detached before the tree and hung on it afterwards, each macro through a clock buffer of its own,
from the ungated clock net above the registers that drive its inputs. Slew on data nets is then
repaired to 100 ps, setup with a 20 ps margin, and hold with a 10 ps margin at both corners.

Two earlier tries of the same stage failed and were stopped:

- The first try tapped the four entry SRAMs onto the gated clock of the walker's fill stage, because
  the search for an ungated net inverted the gate test. The script now marks every net below a clock
  gate as gated.
- The second try hung all eight staging macros straight on one leaf net. The load and wire put their
  clock pins about 1.5 ns late, which gave −1,074 ps setup and −1,481 ps hold
  (``u_staging.u_bank[7].u_macro/waddr_in[0]``). Each macro now has a BUFx8 beside its clock pin.

SRAM clock leads
----------------

The plan asks for about 40 ps. The tap is chosen from the clock nets on the path up from the
registers' leaf net, once with the target and once more allowing for the tap-to-pin delay measured
on the first choice. The levels of the tree lie 30 to 100 ps apart, so the leads are coarse.

.. list-table::
   :header-rows: 1

   * - Macros
     - Input registers at (ps)
     - Lead at the clock pin (ps)
   * - Entry SRAMs 0 to 3
     - 459
     - 77 to 92 (their registers are behind the fill-stage clock gate, so the tap must be above it)
   * - Tag SRAMs 0 to 3
     - 494
     - −42 to −12
   * - Staging macros 0 to 7
     - 493
     - 78 to 140
   * - Park SRAMs 0 and 1
     - 495 to 501
     - +23 and −52

Timing
------

.. code-block:: text

   worst slack max -136.6        (SS, after the tree, before repair)
   worst slack min -123.4
   [INFO RSZ-0038] Inserted 8329 buffers in 4638 nets.      (data nets to 100 ps)
   [INFO RSZ-0032] Inserted 92 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   timing ss: setup WNS -7.5 ps, TNS -8.0 ps, hold WNS -14.0 ps
   timing ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -39.7 ps

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS setup TNS (ns)
     - FF hold WNS (ps)
     - Cell area (um²)
   * - Run 09, ideal clocks
     - +21.9
     - 0
     - −10.2
     - 18,479
   * - This run, tree built, before repair
     - −136.6
     - −77.2
     - −123.4
     - not read
   * - This run, after repair
     - −7.5 (``l2_req_ready``)
     - −0.008
     - −39.7
     - 20,326

The remaining setup misses are the ``l2_req_ready`` output and one tracker flop. The hold misses
at FF are 131 intake port registers (worst −15.3 ps), 12 walker replay registers (−39.7 ps, from
the line buffers), 11 pass-through registers and a few others. Hold repair stopped with these left,
because the buffers that they need would break setup. They are left to the repair at global
routing. The clock skew report gives 408 ps of setup skew and 169 ps of hold skew for ``clk``,
both between a register and a clock gate's clock pin, whose arrival is early by design.

The SLVT share is 18.9% and the design area 29,870 um² (56%).

Not checked here: port register arrivals against the mean (the sign-off ``clocks`` check measures
them), clock-pin slew, routing.
