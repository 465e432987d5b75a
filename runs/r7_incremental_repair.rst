Repair on incremental routes
============================

Run r7 is run r5's flow with the two fixes that run r6 showed working (the
scan-enable split and the input hold guard), a new repair scheme at global
routing and a slew swap in the ECO. It was built at 8 threads on a new
machine from an empty ``build/`` with the scripts of commit f48a765.

Cause
-----

Run r5's sign-off found 15 pins over the library's 320 ps of slew at SS.
Its own global-routing report had already listed 10, with the parasitics
of the last route (worst ``memory.read_data[26]$_DFF_P_/SI`` at 371.9 ps).
The global-routing stage repaired on the first route's parasitics, then
routed the whole design again, and no later stage looks at slew. The nets
of the read multiplexer, whose cells sit in the SRAM channels, take
different paths from one whole route to the next, so a repair made for one
route does not hold for the next.

On this machine the stages through the hold repair repeated run r5's
(86,887 cells and +3.6 ps after placement, +11.4 ps after the tree), but
the global route did not: one read multiplexer net
(``_115265_`` to ``memory.read_data[168]``) took a long detour and the
stage ended at -171.0 ps.

Trials
------

All on the same hold database, with the same slow-corner view. The first
two ran alone at 8 threads, the other three side by side at 7 threads, so
their times are longer than alone.

.. list-table::
   :header-rows: 1

   * - Repair scheme at global routing
     - WNS (ps)
     - TNS (ns)
     - Slew pins over 320 ps
     - Time (min)
   * - repair, whole second route (run r5's flow)
     - -171.0
     - -0.415
     - 9 (worst 479.5 ps)
     - 15
   * - same, then up to three rounds of design repair and whole route
     - -213.6
     - -0.954
     - 11, 4, 10 after the rounds
     - 38
   * - whole routes resistance-aware, 5% of nets timing-critical
     - -0.6
     - -0.001
     - 11 (worst 541.4 ps)
     - 22
   * - design and timing repair, each followed by an incremental route
     - +9.4
     - 0
     - 31 (worst 526.7 ps)
     - 12
   * - same, two rounds
     - +10.1
     - 0
     - 2 (worst 361.6 ps)
     - 15

.. code-block:: text

   global_route_unrepaired: 94438 cells, 14729 um2 of cells, utilization 55.7%, WNS -259.6 ps, TNS -2489 ps
   global_route: round 1, design repair, 32 slew pins over, WNS -197.6 ps
   global_route: round 1, timing repair, 31 slew pins over, WNS 9.4 ps
   global_route: round 2, design repair, 2 slew pins over, WNS -21.4 ps
   global_route: round 2, timing repair, 2 slew pins over, WNS 10.1 ps

The incremental router reroutes only the nets that a repair changed, so the
second design repair sees the wires that the first one's buffers got, and
nothing else moves. Run r5's first attempt at an incremental route had
stopped with a wrapped edge usage (``GRT-0229``); it did not recur here.
The stage now runs two rounds. The run at 8 threads in ``make signoff``
gave the same figures as the trial.

The two pins left (``wire9689/A`` at 361.6 ps, ``_115336_/C`` at
328.0 ps) are for the ECO: the driver of every net with a pin over 288 ps
(90% of the limit) goes from RVT to LVT, which has the same footprint and a
stronger output, before the timing swaps.

Routing and ECO
---------------

Detailed routing ended with no violations after seven passes in 59 minutes
(27,671, 3,639, 2,403, 51, 1, 1, 0), with a peak of 36.3 GB. The routed
stage report gives -7.6 ps at SS, against -46.0 ps on run r5.

.. code-block:: text

   detail_route: 0 violations left
   eco: 1 drivers to LVT for slew over 288 ps
   eco: 0 cells to RVT for hold, 18 to LVT for setup
   eco: 1 pins over the library's slew limit after the swaps

The one pin left, ``wire9689/A``, is on a net whose driver is already LVT
(``_115301_``, an AO222x2 of the read multiplexer at (100.9, 179.6) um in
the W1 channel). Its load, a BUFx10 at (137.3, 144.5) um, is 71 um away,
but the route runs about 227 um, mostly on M5 to M7 over the SRAM row. The
ECO cannot move the cell or the wire. A scratch probe on the final database
with the ECO's parasitics made the driver SLVT (375.0 ps, no change) and
then the load LVT (375.5 ps), so the wire's own resistance and capacitance
set this slew, and only a new route or a buffer on the net can fix it.

Sign-off
--------

``make signoff`` ran the whole sign-off on the final database (43 minutes
at ``-j 8``) and then the project's checks. The slack check failed only on
its pending row, which now had nothing under it, and the rebuilt check on
the views of run r5, which run r7's replace:

.. code-block:: text

   PASS  slack        setup/func/SS: 0.000385 ns, sequencer.prob_index[5]$_SDFF_PP0_/QN to softmax.read_even[12]$_DFF_P_/D
                      hold/func/FF: 0.005724 ns, softmax.store[22].value_inverted[8]$_DFF_P_/QN to softmax.store[70].value_inverted[16]$_DFF_P_/SI
   OPEN  electrical   slew/func/SS: 1 pins over; worst wire9689/A 0.375 ns (at most 0.32), the same in shift
                      fanout/shift/SS: worst scan_en_tree_0_207/Y 32 (at most 32)
   PASS  ir           drop/VDD 1.3269 % (at most 2), drop/VSS 1.2529 %
   PASS  power        73.68 mW on the workload at TT
   PASS  rtl, equiv, gatesim, drc, lvs, routing, clocks, mutants, coverage, record
   SIGNOFF FAIL challis_tsvad (not signed off): 27 passed; failed: slack, rebuilt; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r5
     - Run r7
   * - setup WNS at SS (sign-off)
     - +1.0 ps
     - +0.4 ps
   * - hold WNS (sign-off, worst corner)
     - -4.5 ps at FF
     - +5.7 ps at FF
   * - pins over 320 ps slew at SS, TT, FF
     - 15, 2, 2
     - 1, 0, 0
   * - fanout over 32 (shift)
     - 2
     - 0
   * - IR drop VDD, VSS
     - 1.22%, 1.20%
     - 1.33%, 1.25%
   * - power at TT
     - 73.65 mW
     - 73.68 mW
   * - cells, utilization (final)
     - 94,465, 55.8%
     - 94,780, 55.8%
   * - routed wire (sign-off)
     - 0.855 m
     - 0.855 m
   * - stall and broadcast worst slack
     - 146.8 ps
     - 145.0 ps

Every own check passed on the final database: SLVT 0 of 94,780 cells, no
metal on the 1,471 reserved M7 tracks, stall and broadcast worst slack
145.0 ps with fanout 11, scan shift of 3,032 bits through all eight chains,
clock insertion 346.5 to 399.6 ps at SS (skew 53.1 ps), and the four-state
reset run. The RTL comparison passed, so run r6's failure there came with
that run's placement changes, whose cause is still not known. The stage times
add up to about 2 hours 40 minutes: 16 minutes through the hold repair,
16 for global routing, 69 for detailed routing, 5 for the ECO and final
stages, 43 for sign-off and 9 for the project's checks. This run was made
in steps, with pauses between them, not as one ``make signoff``.

The slack row is gone from the pending list, and the electrical row now
holds the one slew pin. The views in ``views/`` are run r7's.

With the views and the pending list updated, the whole sign-off ran again
on the same database with ``--record`` (46 minutes at ``-j 8``), and
``runs/signoff.csv`` now holds run r7's figures:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
   SIGNOFF OPEN challis_tsvad (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record
