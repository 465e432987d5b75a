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

Sign-off
--------

The views went into ``views/`` before the sign-off, so that it compares
what it rebuilt with them. The first whole run (``-j 8``, 42 minutes,
``--record``) passed 28 checks and failed electrical only on its pending
row, which named run r7's slew pin and had nothing under it any more:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row challis_tsvad:electrical: remove the row
   SIGNOFF FAIL challis_tsvad (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

The row was removed, and the whole sign-off ran again on the same database
with ``--record`` (``build/signoff/r9b``, 49 minutes at ``-j 7`` beside a
CI run), and ``runs/signoff.csv`` holds its figures:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS challis_tsvad: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r7
     - Run r9
   * - setup WNS at SS, TT, FF (func)
     - +0.4, +144.8, +214.1 ps
     - +20.6, +178.2, +250.5 ps
   * - hold WNS at SS, TT, FF (both modes)
     - +13.9, +11.3, +5.7 ps
     - +28.0, +19.3, +10.0 ps
   * - worst slew at SS
     - 375.0 ps (1 pin over 320)
     - 303.5 ps
   * - IR drop VDD, VSS
     - 1.33%, 1.25%
     - 1.00%, 0.96%
   * - power at TT on the workload
     - 73.68 mW
     - 73.84 mW
   * - cells routed, SLVT
     - 94,780, 0
     - 94,184, 14
   * - routed wire (sign-off)
     - 0.855 m
     - 0.981 m
   * - stall and broadcast worst slack, lane spread of the stall
     - 145.0 ps, 288.5 ps
     - 118.4 ps, 205.7 ps
   * - clock skew at SS (insertion)
     - 53.1 ps (346.5 to 399.6)
     - 58.2 ps (302.8 to 361.0)

Every own check passed on the final database (``make checks``, 11
minutes): the four-state reset run, SLVT 14 of 94,184 cells, no metal on the
1,471 reserved M7 tracks, all of them open in the LEF, the stall and
broadcast report, the clock tree, and the scan shift of 3,032 bits through
each of the eight chains.

The routed wire grew by 15%, because the read data now runs from the pins
down the channels to cells below the row. Run r9 was built in steps, as
said above, and not by one ``make signoff`` from a clean clone.
