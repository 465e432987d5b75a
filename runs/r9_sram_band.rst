SRAM band kept empty, routed
============================

Run r9 is the flow with the SRAM band kept empty of cells (commit 882bb41)
taken to GDS, views and the whole sign-off, at 8 threads on this machine.
The stages through the views ran by ``make -o build/flow/synth.v -o
build/flow/floorplan.odb views`` on the build folder of runs r7 and r7e,
whose netlist and floorplan are this flow's (the synthesis and floorplan
scripts have not changed since), and every later stage ran anew. The ECO,
the final stage and the views then ran again with the ECO of commit
41882b6 (``make -o build/flow/detail_route.odb views``). Later commits
change only comments in ``flow/taps.tcl`` and ``flow/floorplan.tcl``.

Routing
-------

Placement, the tree, hold repair and global routing gave the figures of the
4-thread trial exactly (run record "SLVT setup margin and the last slew
pin"): WNS -1.9 ps placed, +9.8 ps after the tree, 94,184 cells and +10.2 ps
at global routing with no slew pin over the limit and no overflow. Detailed
routing ended clean after seven passes in 61 minutes at a peak of 35.3 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26931.
   [INFO DRT-0199]   Number of violations = 3653.
   [INFO DRT-0199]   Number of violations = 2061.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   detail_route: 570179 cells, 28138 um2 of cells, utilization 81.2%, WNS 0.1 ps, TNS 0 ps, hold WNS 28.0 ps

(The stage report counts filler in its cells and utilization.)

The last slew pin
-----------------

One pin was over the library's 320 ps at SS after routing:
``_115365_/C`` at 332.3 ps, on the net from the AO222x2 ``_115364_`` at
(103.2, 98.6) um to the AO221x1 ``_115365_`` at (220.6, 101.5) um, both
read multiplexer cells in the rows just under the SRAM row. Its route still
rises into the band for part of its 117 um span (M6 guides of 75 um), the
case that the review of the band keep-out raised (B1). Its driver was
already LVT. A probe on the routed database with the ECO's parasitics gave
303.5 ps with the driver in SLVT, so the ECO now takes the driver of such a
net one Vt faster, RVT to LVT as before, or LVT to SLVT where the driver
keeps 20 ps of hold slack:

.. code-block:: text

   eco: 7 drivers one Vt faster for slew over 288 ps
   eco: 6 cells to RVT for hold, 109 to LVT and 11 to SLVT for setup
   eco: 0 pins over the library's slew limit after the swaps
   eco: 570179 cells, 28138 um2 of cells, utilization 81.2%, WNS 20.6 ps, TNS 0 ps, hold WNS 10.0 ps

Run r7's record said that an SLVT driver did not change its pin
(375.0 ps). That probe was not repeated, and this one disagrees with it.
