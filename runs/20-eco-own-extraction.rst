Run 20: the ECO again, with extraction in a session of its own
===============================================================

Run 20 repeats run 19's ECO and final stages on the same routed database (run 19's detailed
routing of RTL commit 7fee166), with the flow of commit 6a7038b, in which the routed layout
is extracted by ``flow/extract.tcl`` before the ECO session starts (commit c824f06). The
stages ran from the Makefile with their stamps held (``make -o``) into a folder of their own,
as run 19's did.

Router patches
--------------

.. list-table::
   :header-rows: 1

   * - RECT patches in
     - Run 19
     - Run 20
   * - The routed database (DEF written from it)
     - 293,763
     - 293,763
   * - The ECO's patched DEF
     - 1,870
     - 291,691
   * - The final DEF
     - not counted
     - 294,353

The patched DEF now keeps the patches of every net that the ECO left alone, and the final
DEF has those of the rerouted nets too.

ECO and final timing
--------------------

The repair repeated run 19's to the figure (setup −66.2 to +5.0 ps, hold −40.0 to −38.1 ps,
232 cells changed, 483 nets destroyed). The extraction step took 143 s and 1.0 GB, and the
ECO session 524 s and 6.7 GB. The held-wiring route took 2,543 s at a 28.6 GB peak and left
10 violations (run 19: 8). On the final stage's own extraction:

.. code-block:: text

   timing ss: setup WNS -35.3 ps, TNS -874.7 ps, hold WNS 0.0 ps
   timing ff: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -38.1 ps

Sign-off drc and lvs
--------------------

``signoff run signoff/parakeet.toml -D rev=a0r --only drc,lvs`` read run 20's final layout
(1,256 s on four jobs):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
     - Run 20
   * - drc V1.M2.EN.2
     - 38,048
     - 0
   * - drc M3.S.6, M2.S.6
     - 4,251, 789
     - 83, 36
   * - drc M4.S.2, M5.S.2, M2.S.2, V1.S.3
     - 20, 0, 4, 27
     - 10, 6, 0, 0
   * - drc and lvs gds/wires
     - 23 wire ends
     - pass
   * - lvs shorts
     - 4
     - 3

.. code-block:: text

   fail shorts: 3 shorts: _047775_ to net16369, _064817_ to net16408, _112222_ to net14323
   fail rule/M3.S.6: 83 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (217.14, 94.60) in parakeet, (217.18, 94.29) in parakeet, (224.16, 88.12) in parakeet and 80 more
   SIGNOFF FAIL parakeet-a0r (not signed off): 0 passed; failed: drc, lvs; not run: ...

Keeping the patches clears the enclosure misses and most of the spacing ones, and the 23 wire
ends. What is left clusters around the ECO's rerouted nets, such as the M3 misses near
(217, 94) um, and the shorts are again held-wiring violations that the ECO's route left
(10 here). The held wiring that the router sees is built from each net's paths, and whether
it carries the patches as obstacles was not checked, so it may account for part of the rest.

Not run
-------

The whole sign-off run, the routing check, and the own checks on this layout.
