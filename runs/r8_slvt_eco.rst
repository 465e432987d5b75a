SLVT setup margin and the last slew pin
=======================================

The flow of commit 055891b is run r7's through detailed routing, with two
changes after it: the ECO now swaps to SLVT for a setup margin, and the
hand-off views leave the reserved M7 tracks open and carry standalone
constraints. Three trials went after run r7's last slew pin and its 0.4 ps
of setup margin, all on run r7's own databases at 6 threads. Run r7e is run
r7's routed database taken through this ECO, the final stage and the views
at 8 threads, and its views are the ones committed in 055891b. Run r8 is a
whole ``make signoff`` from a clean clone of that commit.

Setup and hold margin
---------------------

Run r7 met setup at SS by 0.4 ps (``sequencer.prob_index[5]`` to
``softmax.read_even[12]``, the 128-entry score read select) and hold at FF
by 5.7 ps. Every cell on such a path was LVT already, so the old ECO, which
only swapped RVT to LVT, had nothing left to give. The ECO now works to a
margin of 20 ps: it swaps RVT to LVT on every path under 20 ps, then LVT to
SLVT on the cells of the paths still under it whose own hold slack is at
least 20 ps, and it repairs hold to 10 ps instead of 5. SLVT has the same
footprint, so no wire moves. On run r7's routed database:

.. code-block:: text

   eco: min round 0, 13 endpoints under 10 ps, 13 cells L to R
   eco: max round 0, 20 endpoints under 20 ps, 46 cells R to L
   eco: max round 0, 5 endpoints under 20 ps, 56 cells L to SL
   eco: 13 cells to RVT for hold, 127 to LVT and 56 to SLVT for setup

.. list-table::
   :header-rows: 1

   * - Sign-off on run r7's routed database
     - Old ECO (run r7)
     - ECO with SLVT
   * - setup WNS at SS
     - +0.4 ps
     - +20.4 ps
   * - hold WNS at FF
     - +5.7 ps
     - +10.2 ps
   * - SLVT cells
     - 0
     - 56 of 94,780

The one endpoint that the ECO's own report leaves under 20 ps is ``scan_en``
to the clock gates, which the flow's hold view leaves free; the sign-off
shift mode times it.

The slew pin
------------

``wire9689/A`` reads 375.0 ps at SS against the library's 320 ps. Its
driver ``_115301_`` (AO222x2, LVT) is a read multiplexer cell at the north
end of the W1 channel, and its one load, a BUFx10 that repair put in the K
channel, lies 71 um away. Over the SRAM row only
M5 to M7 are free and M6 is the one horizontal layer, shared with the
straps, so the route runs about 227 um. Run r7's record showed that neither
an SLVT driver nor an LVT load changes the figure.

A buffer beside the driver, routed on the routed database. The three nets
with a pin over 288 ps each got a BUFx12f beside the driver, with the
fillers removed, every other cell locked, and the wires of the six touched
nets destroyed before an incremental global route. The detailed router,
started in a fresh session on that database, did not keep the routed nets:
it ran pin access on all 55,587 groups (8 minutes), assigned tracks to
474,785 vertical and 363,069 horizontal wires, as the full route of run r7
did (474,872 and 363,133), and its first pass reached 10% in 2 minutes 11
seconds at 18.6 GB, the pace of a whole route. It was stopped there. A
whole reroute costs the hour of a detailed route and moves every other net,
so the flow does not route after the ECO.

The same buffer at global routing. After the two repair rounds the routed
estimate showed two pins over 320 ps (``wire9689/A`` at 361.6 ps,
``_115336_/C`` at 328.0 ps) and three nets over 288 ps. A BUFx12f went
beside each of their drivers, and the changed nets were routed again
incrementally:

.. code-block:: text

   global_route: round 2, timing repair, 2 slew pins over, WNS 10.1 ps
   global_route: 3 detour buffers, 11 slew pins over, WNS -19.9 ps

``wire9689/A`` rose to 415.4 ps and ``_115342_/C`` reached 601.2 ps: the
channels are full, legalizing the buffers moved the read multiplexer cells
around them, and those nets took new detours over the
row. This was rejected.

With the swaps of run r7 and the two trials above, three attempts have
missed this pin. It stays listed with its cause. A fix has to keep the
read multiplexer out of the SRAM row altogether, so that each pair's read
data runs down its own channel and is selected below the row, where every
layer is free. That is a placement change with a new floorplan check, and it
was not tried in this run.

Run r7e
-------

``make -o build/flow/detail_route.odb views`` on run r7's build folder ran
the new ECO (4 minutes, the same 194 swaps as the trial), the final stage
and the views. The sign-off on it ran at ``-j 6`` beside run r8 and was
stopped when run r8's detailed route began, so that both would fit in
memory. What had finished:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  electrical   17 of 19 items passed
           fail slew/func/SS: 1 pins over; worst wire9689/A 0.375 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  gatesim      16 of 16 items passed

Also passed: lock, size, structure, design, equivalence, placement,
crossings, grid, parasitics, corners and macros. Not run: bench, coverage,
mutants, routing, IR drop, DRC, clocks, SDC and the record.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +20.4
     - +144.8
     - +212.7
   * - setup, shift
     - +3,630.3
     - +3,739.7
     - +3,798.2
   * - hold, func and shift
     - +23.4
     - +15.6
     - +10.2

``make slvt_share`` on the final database: 56 of 94,780 cells SLVT
(0.06%).

Run r8
------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 055891b
at 8 threads repeated run r7's stages exactly: +3.6 ps after placement,
+11.4 ps after the tree, and at global routing 94,780 cells, +10.1 ps and
the same two slew pins. It was stopped in the second pass of its detailed
route, once the trial below showed the cause of the slew pin removed, so
that the machine's memory could go to a run with that fix. Its outcome
would have been run r7e's.

The SRAM band kept empty
------------------------

The read multiplexer sat among the SRAM read-data pins because the band of
the SRAM row still had rows in its channels. With every row piece above the bottom of the row removed (2,205
pieces with their 4,726 taps and end caps), the same netlist was taken
through global routing at 4 threads:

.. code-block:: text

   taps: 2205 row pieces and 4726 taps taken out of the SRAM band above y = 101.84 um
   place: 86991 cells, 13747 um2 of cells, utilization 53.6%, WNS -1.9 ps, TNS -8 ps
   hold: 94095 cells, 14731 um2 of cells, utilization 55.4%, WNS -1.2 ps, hold WNS 14.2 ps
   global_route_unrepaired: 94095 cells, WNS -62.9 ps, TNS -3083 ps
   global_route: round 1, design repair, 0 slew pins over, WNS -62.9 ps
   global_route: round 1, timing repair, 2 slew pins over, WNS 4.2 ps
   global_route: round 2, design repair, 0 slew pins over, WNS 4.2 ps
   global_route: round 2, timing repair, 0 slew pins over, WNS 10.2 ps

The stage reports hold at SS (+34.8 ps); at FF the same database holds by
+9.4 ps (run r7's flow: +1.1 ps).

.. list-table::
   :header-rows: 1

   * - Global routing
     - Run r7
     - Band empty
   * - slew pins over 320 ps, first route before repair
     - 32 after the first design repair
     - 0 after the first design repair
   * - WNS before repair
     - -259.6 ps
     - -62.9 ps
   * - slew pins over 320 ps after both rounds
     - 2
     - 0
   * - WNS after both rounds
     - +10.1 ps
     - +10.2 ps
   * - cells
     - 94,780
     - 94,184
   * - overflow
     - 0
     - 0
   * - global route wire length
     - 1,055,560 um
     - 1,166,336 um
   * - stage time
     - 16 minutes at 8 threads
     - 8 minutes at 4 threads

The 2,205 pieces are the rows of the strips west and east of the SRAM row
and of the five channels, 315 rows each (the pairs abut one another). The
floorplan check now fails on a row or a cell in the band. It was seen to
fail on run r7's placement, which has 2,205 row pieces and 9,670 cells in
the band, and to pass on the trial's. The taps stage of commit 882bb41 makes this the flow.
