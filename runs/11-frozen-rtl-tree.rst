Run 11: the frozen RTL from synthesis through the clock tree
============================================================

The four-state reset simulation (``make check-reset-x``) failed on the RTL of ced1588 when rst_n was
released before the register bridge's flops had taken their reset:

.. code-block:: text

   FAIL l2_req_ready, rst_n released first: unknown from cycle 11

The core synchronized the bridge's unknown request and started an access. Commit 4776422 gates the
synchronized request with reg_rst_n, synchronized into the core domain, and the check then passed in
both release orders, as did the bench (16 of 16 items). That commit is the RTL freeze. This run
rebuilt everything from it with ``make cts``, in 31 minutes on eight threads. Synthesis gives
123,154 cells (run 09: 123,106).

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS setup TNS (ns)
     - FF hold WNS (ps)
     - Hold buffers
     - Cell area (um²)
   * - Run 10 (ced1588), after repair
     - −7.5
     - −0.008
     - −39.7
     - 92
     - 20,326
   * - This run, tree built, before repair
     - −75.7
     - −4.0
     - −92.6
     - 0
     - not read
   * - This run, after repair
     - −3.0 (``scan_out[14]``)
     - −0.005
     - −10.7
     - 902
     - 20,220

Hold repair now ran to its end (no RSZ-0064) and left 139 intake port registers at FF, worst
−10.7 ps at ``u_intake.port_entry[93]``, whose data comes from an input port at 0 ps minimum
delay. The SLVT share is 18.7%, and the design area is 29,764 um² (56%).

.. list-table::
   :header-rows: 1

   * - Macros
     - Lead of the clock pin over the input registers (ps)
   * - Entry SRAMs 0 to 3
     - 85 to 123
   * - Tag SRAMs 0 to 3
     - 16 to 65
   * - Staging macros 0 to 7
     - 0 to 16
   * - Park SRAMs 0 and 1
     - −12 and +16

The leads differ from run 10's because the tree is rebuilt on a new placement. They stay coarse,
because the candidate taps are whole levels of the tree apart.
