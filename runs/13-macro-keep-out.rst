Run 13: the layout rebuilt with a 6 um macro keep-out, and SRAM pins off the tracks
===================================================================================

The RTL is the freeze (4776422). The only change from run 11 is the keep-out around the macros,
6 um instead of 2 um, which run 12 called for. It moves the tag SRAMs 8 um south and keeps cells,
core straps and the SRAM clock buffers farther from the SRAM pin edges.

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS setup TNS (ns)
     - FF hold WNS (ps)
     - Hold buffers
     - Design area (um²)
   * - This run, placement after setup repair (ideal clocks)
     - +20.8
     - 0
     - −8.6
     - 0
     - not read
   * - Run 11, after the clock tree and repair
     - −3.0
     - −0.005
     - −10.7
     - 902
     - 29,764
   * - This run, after the clock tree, before repair
     - −227.8
     - −21.0
     - −143.5
     - 0
     - not read
   * - This run, after the clock tree and repair
     - −2.0
     - −0.004
     - −29.4
     - 186
     - 30,170

Hold repair inserted 186 buffers and stopped with RSZ-0064, leaving 5 walker replay registers
(worst −29.4 ps at ``u_walker.vd_replay_entry[13]``, from the line buffers), 60 intake port
registers (−18.3 ps) and 46 pass-through registers (−4.0 ps) among 144 endpoints at FF. The SLVT
share is 18.4%.

.. list-table::
   :header-rows: 1

   * - Macros
     - Lead of the clock pin over the input registers (ps)
   * - Entry SRAMs 0 to 3
     - 94 to 132
   * - Tag SRAMs 0 to 3
     - −18 to −7
   * - Staging macros 0 to 7
     - −21 to 52
   * - Park SRAMs 0 and 1
     - +48 and −18

Global routing again had no overflow (1,989 mm of wire). Detailed routing stopped in its first pass
exactly as in run 12, with 24 DRT-0255 errors in the same worker boxes, so the keep-out was not the
cause:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_lookup_u_entry_1__u_macro_clock_net in
   worker of routeBox ( 79800 199500 ) ( 83790 203490 ).
   Error: detail_route.tcl, 9 DRT-0255

Reading the pin and track positions from the database gave the cause. M4 tracks lie at
y = 12 + 48k nm, and the SRAM pins are 24 nm tall on a 48 nm pitch. With the macros snapped only
to the rows, the pin centres of the entry SRAMs sat 30 nm off the tracks, those of the tag SRAMs
18 nm off and those of the staging macros 24 nm off, so no M4 wire on a track touches a pin and
each pin can only be reached by a via from M5. Only the park SRAMs had their pins on the tracks.
``flow/macros.py`` now raises each macro by whole rows until its pins sit on M4 tracks (entry SRAMs
by 7 rows, tag SRAMs by 1, staging macros by 4), which keeps the site grid. The next run rebuilds the
layout with that.

.. list-table::
   :header-rows: 1

   * - Macros
     - Pin centre off the M4 tracks (nm)
     - Failing worker boxes in runs 12 and 13
   * - Entry SRAMs
     - 30
     - entry 0, 1 and 2 (entry 3 routed)
   * - Tag SRAMs
     - 18
     - none named, but beside the failing entry boxes
   * - Staging macros
     - 24
     - bank 3
   * - Park SRAMs
     - 0
     - none
