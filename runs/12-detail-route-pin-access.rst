Run 12: first global and detailed routing
=========================================

Global routing of run 11's clock-tree database (RTL 4776422, 154,000 instances) converged with no
overflow after the extra iterations, and found no antenna violation (the kit states no rules):

.. code-block:: text

   M2     762364    408545    53.59%    0 / 0 / 0
   M4    1221728    621478    50.87%    0 / 0 / 0
   Total 6906862   2669420    38.65%    0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1833320 um

An earlier try of the stage repaired slew and timing on global-route parasitics. Each repeater was
routed again at once, and the slew repair alone had not finished after 25 minutes, with setup at
−211 ps WNS over 3,118 endpoints before repair. The stage now routes only, and timing repair is
left to the clock tree stage and an ECO on the routed database.

Detailed routing then stopped in its first pass, 35 minutes in, after pin access (7 minutes 50
seconds on eight threads):

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_lookup_u_entry_1__u_macro_clock_net in
   worker of routeBox ( 79800 199500 ) ( 83790 203490 ).
   Failed to find a path between pin and source aps: ( 320 433 3 ) (Idx) / ( 79956 200250 ) (coords)
   Error: detail_route.tcl, 9 DRT-0255

All 24 failing nets end on an SRAM pin (read data, clock) or pass next to one, at the pin edges of
the entry, tag and staging macros. The fakeram pins sit on every M4 track along one edge (518
pins at 0.048 um on a 46.8 um edge of the entry SRAMs), so each needs its own escape, and the
flow gave the macros a keep-out of only 2 um, where the platform's default halo is 10 um. Repair
buffers and tap cells stood 2 um from the pins, and the first M7 and M8 straps cross the same
corner.

The fix is a 6 um keep-out around every macro (``MACRO_HALO``), which also keeps the core grid's
straps and the SRAM clock buffers farther from the pins. The entry, staging and park macros keep
their positions, and the tag SRAMs move 8 um south, because they stand two keep-outs below the
entry SRAMs. The layout is rebuilt from the floorplan in run 13.

Not reached in this run: detailed routing, fill, extraction, the GDS and the sign-off run.
