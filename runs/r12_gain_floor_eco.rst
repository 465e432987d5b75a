Release 1.1: the gain floor ECO, placed for timing
==================================================

Runs r12 and r13 are the layout ECO of release 1.1 on run r10's final
database, with the same patch as run r11 and a new placement stage. Run
r11 had routed cleanly but missed setup at SS by 383 ps. Run r12 met setup
and hold at both corners (+12.7 ps at SS, +9.6 ps of hold at FF, sign-off's
figures), routed 2,347 nets to zero router violations with every other
net's wires kept, and was the first ECO database to go through the
sign-off command. It failed there in six groups. Run r13 repeats it with the
fixes for four of them. The stages ran in steps at 8 threads.

.. image:: r13_eco_cells.png
   :width: 450

The picture shows the ECO's cells (``eco/cells_picture.py`` on the placed
DEF): flip-flops and clock gates in red, other cells in blue and drawn
larger than they are, the SRAM row in grey. The GAIN_FLOOR register and its
read-back sit beside the control port on the west edge, the frame-start
copy in the sequencer's area, and the second copy between it and the four
clamps, which sit beside the beat register and the output FIFO in the
south-east.

What was wrong in run r11
-------------------------

The worst path of run r11 ran from the second floor copy through a clamp
to the output register, and three things made it slow.

- The new flip-flops started at the core's centre and were moved eight
  times to the mean of the pins on their nets. Clock, scan and copy nets
  pulled as hard as the data, so the clamps ended some 50 um north-west of
  the beat register that feeds them, and the second copy midway between
  them and its clock gate in the sequencer.
- The 15 flip-flops of the second copy hung on the tail-copy gate's own
  net, which had no clone with room. The gate sat in the sequencer, so the
  net crossed half the core with 200 ps of slew, and the copy launched
  114 ps late.
- Every new gate kept the Vt and drive that synthesis gave it, apart from
  gates with more than five loads. The clamp is 9 to 13 gates deep, and the
  path from the beat register to the FIFO had 393.8 ps of slack in release
  1.0.

Changes
-------

Each change was judged at placement, with placement estimates on every net
at SS, before the next run. These are trial figures, not stage reports:

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup, estimated
   * - run r11's placement
     - -282 ps
   * - flip-flops pulled by data only, clamp cones settled in 60 passes, a
       clone of the tail-copy gate beside the copy
     - -177 ps
   * - the clone's clock from a leaf as deep as its original's
     - -142 ps
   * - new gates sized for their load and taken to SLVT, the clone's enable
       buffered at its driver
     - +53 ps

The placement stage (``eco/place.tcl``) now works as follows.

- Clock, scan-enable and scan-data pins do not pull a new cell, nor does a
  D input that another new flip-flop drives. Each copy of the floor
  therefore lies by what it drives, and the clamps by the beat register.
  Sixty passes let a cone of ten new gates settle between its released
  ends.
- New flip-flops whose gate has no leaf with room within 20 um get a clone
  of the gate among them, as the clock tree stage makes clones. Its clock
  comes from the nearest leaf at the depth of the original gate's leaf, and
  its enable through a buffer beside the enable's driver, which keeps the
  long wire off the released gates. Two clones were made, for the two
  copies.
- New gates are sized for their estimated load, one drive step for each
  3 fF, and the combinational ones are SLVT. They add 0.9% to the SLVT
  share, which is 891 of 95,030 cells.
- The new flip-flops of one clock leaf form one run of a scan chain, so a
  hold buffer is needed only at each end of a run. That cut the hold buffers
  from 26 to 8.

The timing stage (``eco/timing.tcl``) mends hold at SS as well as at FF. A
hold miss at a flip-flop behind a new clock gate takes that gate one Vt
faster, where its flip-flops have 30 ps of setup slack. In the slow
session that swap left the session's own figures hundreds of ps off (-523 ps
where a new session on the same cells read +12.1 ps on the same paths). The
slow corner's figures are therefore read in a session of their own on the
final database.

.. code-block:: text

   eco_place: 2 clock gates cloned beside their new flip-flops
   eco_place: chains after 1986 1986 1987 1986 2001 2002 2001 1987, 8 hold buffers on shift steps between clock leaves
   eco_place: 913 new gates sized for their loads
   eco_place: 925 cells added, 1287 nets touched

Routing
-------

The route stage is unchanged. The first attempt routed 2,341 nets (the
1,287 touched, and 1,054 released nets with M1 or M2 wires over new cells)
and ended with 23 violations after 16 passes (2,885, 728, 490, 53, 36, 27,
25, ...). They lay at six places, one of them the spot on the west edge
that also stopped run r11, and named six held nets. The second attempt
routed those six from the start and reached zero violations.

.. code-block:: text

   eco_route: 2347 nets routed, 0 without wiring, 0 violations left
   eco_route took 1521 s
   held_wires: 94082 nets held, 2347 touched
   nets_rerouted 2409

``eco/held_wires.py`` found every one of the 94,082 held nets' wiring equal
to release 1.0's. Of the routed nets, 17 came back exactly as released and
79 were removed with their gates.

Timing on the routed wires
--------------------------

Stage reports, one corner a session, on the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r10, sign-off)
     - Run r11, timing stage
     - Run r12, routed
     - Run r12, after 11 Vt swaps
   * - setup WNS at SS
     - +20.6 ps
     - -383.2 ps
     - -5.4 ps
     - +12.7 ps
   * - hold WNS at SS
     -
     -
     - -6.7 ps
     - +28.0 ps
   * - hold WNS at FF
     - +10.0 ps
     - -19.7 ps
     - +6.3 ps
     - +9.6 ps

The slow session made 6 setup swaps and 2 hold swaps (the two new clock
gates of the GAIN_FLOOR register, whose scan-in steps missed hold at SS by
4.2 ps), and the fast session 3 hold swaps. The worst setup path is still
from the second copy through a clamp to ``stream_out.m_axis_tdata[40]``.

.. code-block:: text

   eco_timing_slow: 567772 cells, 28130 um2 of cells, utilization 81.2%, WNS 12.7 ps, TNS 0 ps, hold WNS 28.0 ps
   eco_timing_fast: 567772 cells, 28130 um2 of cells, utilization 81.2%, WNS 255.5 ps, TNS 0 ps, hold WNS 9.6 ps

(The stage reports count filler cells; the design has 95,030 cells without
them.)

Sign-off of run r12
-------------------

``signoff run signoff/challis_tsvad_eco.toml`` (8 jobs, 44 minutes) on run
r12's database, with the views of release 1.1 built from it:

.. code-block:: text

   SIGNOFF FAIL challis_tsvad_eco (not signed off): 25 passed; failed: routing, drc, lvs, clocks, electrical, record; not applicable: antenna, levels, faults
   figures: ... setup_slack_ns=0.012659 hold_slack_ns=0.009645 timed_endpoints=88394 ...

Setup, hold, equivalence, the bench on the patched RTL and the netlist,
mutants, coverage, crossings, the frozen table, the goals (925 cells added,
79 removed, none moved, 2,400 nets routed again by sign-off's count), IR drop, power and the
rebuilt views passed. The failures and their causes:

.. list-table::
   :header-rows: 1

   * - Group
     - What sign-off found
     - Cause
     - Fix
   * - electrical
     - fanout 61 and 40 (at most 32) on ``hold5994/Y`` and ``_080016_/Y``,
       and slew up to 459 ps at SS (at most 320) on 62 pins of the first
     - the patch hangs the 98 multiplexers after the clamps on both nets of
       the released ``gru.out_last`` register, an x2 buffer and an x4
       inverter, and the stage sizes only new drivers
     - run r13: new loads on a released net of more than 24 loads go behind
       new buffers, at most 20 to each (5 buffers)
   * - clocks
     - clock slew 75.6 ps at TT (at most 60) at the 8 flip-flops of one byte
       of the GAIN_FLOOR register
     - its new clock gate kept synthesis's ICGx1
     - run r13: new clock gates are the tree's gate cell, ICGx5, as the
       clock tree stage makes them
   * - lvs
     - one n-well reaches no tap, at (16.875, 98.55) um
     - the sites of the 79 removed gates were left empty, and one gap cut
       a row's well
     - run r13: the sites of removed gates that no new cell takes get
       one-site fillers of the gate's Vt (523)
   * - routing, drc
     - 270 corner-spacing markers of the router's own checker on M2 to M4,
       and 116 of the deck in the windows that it ran on (M2.S.6, M3.S.6,
       20 nm corner to corner)
     - every marker lies between a routed net and a held one. The router
       reported zero violations, so it does not judge corner spacing
       against the special wiring that holds the released nets
     - open (below)
   * - record
     - no row for the ECO configuration in ``runs/signoff.csv``
     - the configuration has not been run with ``--record``
     - open
   * - own check scan_shift
     - "chains of 1986 to 2002 flops, more than one flop apart"
     - the check held the ECO to release 1.0's bar of one flop, where the
       plan allows the ECO's chains 1% apart
     - ``scripts/scan_shift.py --balance-percent 1`` in ``make
       eco-checks``: passes at 1% (16 flops apart, 19 allowed) and fails at
       0.5% on the same database

The other own checks passed on run r12's database: SLVT share (891 of
95,030 cells, 0.94%), M7 tracks, the abstract's tracks, stall and
broadcast (worst slack 109.0 ps, fanout at most 11), clock tree (core_clk
insertion 306.7 to 363.9 ps, skew 57.2 ps) and the four-state reset run of
the patched RTL. Run r10's database passes the router's checker with the
same version of the sign-off command, so the corner-spacing markers come
from the ECO's routing.

Run r13
-------

Run r13 is run r12 with four fixes: the buffers for new loads on released
nets, the tree's gate cell for new clock gates, fillers in the sites of
removed gates, and the 1% balance in the own scan check. The placement and
everything after it ran again.

.. code-block:: text

   eco_place: 2 clock gates cloned beside their new flip-flops
   eco_place: 5 buffers for new loads on released nets
   eco_place: chains after 1986 1986 1987 1986 2001 2002 2001 1987, 8 hold buffers on shift steps between clock leaves
   eco_place: 475995 fillers, 472090 back in place, 3905 displaced by new cells, 1153 one-site fillers added, 523 of them where removed gates stood
   eco_place: 930 cells added, 1293 nets touched

The first route attempt (1,057 released nets over new cells with the
1,293 touched) ended at 28 violations and named six held nets. The second,
with those six, went 2,754, 601, 484, 46, 0 and took 20 minutes.

.. code-block:: text

   eco_route: 2356 nets routed, 0 without wiring, 0 violations left
   held_wires: 94078 nets held, 2356 touched
   nets_rerouted 2423

Timing stage reports (one corner a session, the stage's own extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r13, routed
     - Run r13, after 7 Vt swaps
   * - setup WNS at SS
     - -0.4 ps
     - +16.8 ps
   * - hold WNS at SS
     - +28.0 ps
     - +28.0 ps
   * - hold WNS at FF
     - +4.3 ps
     - +7.5 ps

The goals were set from these stages before sign-off: at most 930 cells
added, 79 removed, none moved and 2,435 nets routed again (the 2,356 routed
and the 79 removed).

Sign-off of run r13
-------------------

``signoff run signoff/challis_tsvad_eco.toml --record`` (8 jobs, about 40
minutes) on run r13's database, with the views of release 1.1 built from
it and committed in ``views/1.1``:

.. code-block:: text

   SIGNOFF FAIL challis_tsvad_eco (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, levels, faults, record
   figures: ... setup_slack_ns=0.016791 hold_slack_ns=0.007456 timed_endpoints=88394 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r10)
     - Release 1.1 (run r13)
   * - setup WNS at SS
     - +20.6 ps
     - +16.8 ps
   * - hold WNS at FF
     - +10.0 ps
     - +7.5 ps
   * - cells (placed, without fillers and taps)
     - 94,184
     - 95,035
   * - cells added, removed, moved (goals 930, 79, 0)
     -
     - 930, 79, 0
   * - nets routed again (goal 2,435)
     -
     - 2,414
   * - IR drop, power
     - 1.00%, 73.8 mW
     - 1.00%, 74.0 mW
   * - SLVT share
     - 14 cells
     - 894 cells, 0.94%
   * - corner-spacing markers, router's checker and deck
     - 0, 0
     - 292, 120

Electrical, clocks and lvs pass now, as do timing in both modes at SS,
TT and FF, equivalence, the frozen table, the goals, the bench, gate-level
simulation, mutants (30 of 30; 17 of 20 in control) and coverage. The
record wrote the ECO's first row of figures to ``runs/signoff.csv``. Every
own check passes on run r13's database: scan shift through all eight
chains (1,986 to 2,002 flip-flops, at the plan's 1%), SLVT share, M7
tracks, the abstract's tracks, stall and broadcast (worst slack 108.3 ps),
clock tree (skew 56.9 ps, worst clock slew 82.4 ps) and the four-state
reset run of the patched RTL.

The two failures are one fault. All 292 markers of the router's checker
lie between a net that the ECO routed and a released net held as special
wiring in the route session, and the deck finds the same kind in the 111
of the die's 551 windows that it ran on (26 on M2, 94 on M3). The router reported zero violations, so in that session it
does not judge corner spacing against special wiring. Both items stand in
``signoff/pending``. The repair still to be made is a route of the places
that the markers name with the nets there as regular wiring, and a new
sign-off.

Run r14
-------

Run r14 attacks both faults of run r13 and its two short margins (+16.8 ps
setup at SS and +7.5 ps hold at FF, against release 1.0's +20 ps and
+10 ps). It starts from run r13's placement, which did not change. It was
built with ``make -o build/flow/final.odb build/eco/flow/final.odb`` at
8 threads; its sign-off has not been run.

Two of run r13's worst paths had lost slack without a new cell on them.
On ``softmax.read_even[1]`` to ``softmax.partial[2][20]`` the launch clock
came 4.2 ps later than in release 1.0, because the M4 trunk
``clknet_1_1_0_core_clk_root`` had gained 2.1 fF (4.4 to 6.5 fF), 1.9 fF
of it from ``eco_net_58`` on the next track. The route session now
obstructs the tracks on both sides of every held clock wire on M4 to M7
(20,076 strips), in that session only. The worst path of run r13,
``gru.beat[2].lane_data[3]`` through a clamp to
``stream_out.m_axis_tdata[40]``, had only SLVT new cells left, and its
first released cell, the inverter ``_077522_`` on a touched net, was RVT.
On run r13's database, that inverter at LVT gave +24.0 ps and at SLVT
+28.6 ps. The timing stage now swaps released cells with a pin on a
touched net as well (1,502 cells, released clock cells excluded), and
aims at +23 ps of setup and +13 ps of hold.

The router's checker (``drt::check_drc``) runs in ``eco/markers.tcl`` on
each spliced attempt, with every net as regular wiring, over the area of
the rerouted wires (about six minutes). Each held net that a marker pairs
with a routed net is kept, with its released wires, as regular wiring in
the next attempt. The first try of this on run r13's flow routed each
attempt afresh, and the markers only fell from 286 to 151 in two
attempts, while 212 of the 277 kept nets kept their released wires exactly.
So an attempt after the first now starts from the last spliced DEF and
keeps every routed net's wires too, and the router changes a wire only
where a rule fails:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets kept as regular wiring
     - Router violations
     - Markers between routed and held wires
   * - 1 (fresh)
     - 0
     - 25, naming 5 held nets
     -
   * - 2
     - 2,355
     - 0
     - 290 (277 held nets)
   * - 3
     - 2,632
     - 4, naming 1 held net
     -
   * - 4
     - 2,633
     - 0
     - 17 (15 held nets)
   * - 5
     - 2,648
     - 0
     - 7 (7 held nets)

An incremental attempt took 17 to 21 minutes, about as long as a fresh
one. The stage allows five attempts, so run r14 was spliced with the 7
markers left. ``eco/held_wires.py`` found the wiring of the other 93,786
nets equal to release 1.0's:

.. code-block:: text

   nets_rerouted 2686
   held_wires: 93786 nets held, 2648 touched

Timing stage reports, one corner a session:

.. code-block:: text

   eco_timing_slow_before: ... WNS -1.1 ps, TNS -2 ps, hold WNS 28.0 ps
   eco_timing_fast_before: ... WNS 254.1 ps, TNS 0 ps, hold WNS 4.4 ps
   eco_timing_fast: ... WNS 254.1 ps, TNS 0 ps, hold WNS 10.0 ps
   eco_timing_slow: ... WNS 21.1 ps, TNS 0 ps, hold WNS 28.0 ps

The slow session made 10 swaps and the fast one 7; seven endpoints stay
under +23 ps of setup with no cell left that the stage may swap.

Not run on run r14: the sign-off command, the own checks, the GDS and the
views. The goal on nets routed again (2,435) was set from run r13 and is
below run r14's 2,686, so it must be set again from the plan before run
r14 or its successor is signed off. The next step is more route attempts
(the markers went 290, 17, 7), then sign-off.

Run r15
-------

Run r15 is run r14's route loop with the router checker's false markers
left out and the kept nets held nearer their wires. It starts from the
same placement and was built with ``make -o build/flow/final.odb
build/eco/flow/final.odb`` at 8 threads.

Run r14's last spliced DEF was checked again before the run. The checker
works in tiles of seven global cells (3.99 um), and every one of the 98
two-net markers between two released wires, which release 1.0 also has
and which its sign-off passed, lay within 0.011 um of a tile edge. So did
12 of the 19 two-net markers on ECO wires. The other 7 are the corner
markers against held nets that run r14 counted, and lie 0.024 um or more
from an edge. ``eco/markers.tcl`` now leaves out markers within 0.015 um
of a tile edge and counts every other marker that pairs an ECO net with
any net, so a marker between two ECO nets now counts too. Two more
changes went into the route session. A kept net's guides also hold the
global cells that its wires cross, because a released net's global route
need not follow its detailed wires. A keep-out strip beside a clock wire
is left out where a kept wire already crosses it.

A cheaper kind of attempt was tried on run r14's DEF first. It held the
ECO's earlier wires too and rerouted only the 684 nets of the markers and
those within 0.5 um of them. It took 30 minutes, about as long as a full
attempt. It had 565 violations after its first pass and left 13, and it
changed the wiring of 135 released nets. It was not kept.

Two things stopped run r15 on the way, and each was mended in the flow.
The kept-net guides were first written over the global guides file, so
attempt 2 found no guides. The file was written again by the guides
stage, and the loop went on from attempt 2 by the same commands. Attempt
3 then stopped ten minutes in with ``DRT-1231`` (the SE pin of
``gru.chains[2].entry[466]`` had no access point), on a scan-enable net
kept from attempt 2. An attempt that stops so now runs again with that
pin's net laid afresh, and attempt 3 was run again that way.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets kept as regular wiring
     - Router violations
     - Markers on ECO nets (tile edges left out)
     - Time
   * - 1 (fresh)
     - 0
     - 25
     - 290 (281 corner spacing)
     - 28 min
   * - 2
     - 2,623
     - 4
     - 17 (13 corner spacing)
     - 19 min
   * - 3
     - 2,636, one net laid afresh
     - 0
     - 4 (corner spacing)
     - 19 min
   * - 4
     - 2,639
     - 0
     - 1 (corner spacing)
     - 17 min
   * - 5
     - 2,640
     - 0
     - 0
     - 12 min

The route stage took about two hours over five attempts. Its wires on
every other net are release 1.0's:

.. code-block:: text

   nets_rerouted 2690
   nets removed with their gates: 79
   touched nets routed as released: 29
   held_wires: 93794 nets held, 2640 touched

The timing stage then made 10 swaps at SS and 7 at FF, as in run r14:

.. code-block:: text

   eco_timing_slow_before: ... WNS -1.1 ps, TNS -2 ps, hold WNS 28.0 ps
   eco_timing_fast_before: ... WNS 254.1 ps, TNS 0 ps, hold WNS 4.2 ps
   eco_timing_fast: ... WNS 254.1 ps, TNS 0 ps, hold WNS 10.0 ps
   eco_timing_slow: ... WNS 21.1 ps, TNS 0 ps, hold WNS 28.0 ps

Sign-off of run r15 (``signoff run signoff/challis_tsvad_eco.toml -j 8``,
with the goal on nets routed again set to 2,719 from the route stage's
2,640 nets and the 79 removed ones before the run) passed lock, rebuilt,
size, structure, design, bench, equiv, placement, grid, frozen,
crossings, coverage, macros, parasitics, electrical, slack, corners, lvs,
exceptions, constrained, clocks, sdc, power, gatesim, ir and mutants.
Routing was open on 5 corner-spacing markers:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 2 ... _007093_ and _009076_ at 230.928 27.945 um,
        _020038_ and _020153_ at 214.445 43.875 um
   fail rules/Corner_Spacing/M3: 3 ... _004501_ and _005542_ at 42.939 87.780 um,
        _005503_ and net5445 at 27.927 86.430 um, _005643_ and eco_net_782 at 60.903 91.770 um

Each pairs a net of the ECO with a held net, and each lies within 0.015 um
of a tile edge of the route stage's checker (27.93, 43.89, 87.78 and
91.77 um are multiples of 3.99 um), so ``eco/markers.tcl`` left all five
out as false. The sign-off command runs the same checker with the false
tile-edge markers removed and keeps these, so the rule in the stage is
wrong: markers on the ECO's nets at tile edges must count as well. The
deck (drc) found 3 of them, at 230.93 27.95 (M2.S.6), 27.93 86.43 and
60.90 91.77 um (M3.S.6), in the 111 of 551 windows that it ran on. The
verdict was SIGNOFF OPEN (28 groups passed, routing and drc open on the
pending list).

The sign-off's worst slack, both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +21.1 ps
     - +28.0 ps
   * - TT
     - +178.6 ps
     - +19.3 ps
   * - FF
     - +250.6 ps
     - +9.975 ps

Hold at FF is 0.025 ps short of release 1.0's +10 ps. Its worst path,
``lane_array.groups[2].lanes[6].lane.query_high[4]`` to the same register
of lane 5, is a released path with no touched cell, which had +10.033 ps
in release 1.0 (run r9's sign-off); it lost 0.06 ps to the new wires
around it.

Own checks on run r15's database: scan shift (8 chains of 1,986 to 2,002
flip-flops, each shifting 3,032 bits through), four-state reset, SLVT
share (893 of 95,035 cells, 0.94%), M7 tracks, LEF tracks, stall and
broadcast, and clock tree (insertion 304.1 to 361.4 ps, skew 57.4 ps,
worst clock slew 82.4 ps) all pass. The views of release 1.1 were built
from run r15: the LEF, Liberty and UPF equal run r13's, and the SDC of
both modes name other clock-tree sinks as reference pins.

After the sign-off, ``eco/markers.tcl`` was changed to run the checker a
second time on a grid of 0.6 um global cells, whose tile edges lie
elsewhere, and to count a marker on a tile edge of the first check where
the second check finds it too. On run r15's spliced DEF it then found
exactly sign-off's five markers. The second check alone also reported 7
markers that sign-off did not (3 end-of-line keep-outs and 4 corner
spacings, about 0.2 um from its own tile edges), which are not counted.
The route has not been run again with this check.

Not run on run r15: a route with the corrected check, a clean ``make
signoff`` of both releases, and the ``--release`` pass. Hold at FF is
0.025 ps short of the +10 ps target on a released path.

Run r16
-------

Run r16 is run r15 with two changes to the flow, built from the same
placement with ``make -o build/flow/final.odb build/eco/flow/final.odb`` at
8 threads (scripts of commit af2e3a3).

The route stage counts markers on the tile edges of its checker where the
second check on a 0.6 um grid finds them too (commit cab890e), so the five
markers that sign-off found on run r15 are now seen by the stage.

The timing stage mends the hold shortfall of run r15. That path is a
released one, ``lane_array.groups[2].lanes[6].lane.query_high[4]`` to the
same register of lane 5, with no touched cell on it. It lost 0.06 ps to the
parasitics of the new wires near it, and no swap of a touched cell can give
it back. The fast session now reads every endpoint under 10.5 ps of hold
and takes its launch flip-flop one Vt slower (L to R, the same footprint),
where the slow session's setup slack at that flip-flop's output is at least
30 ps. The slow session writes those slacks to
``build/eco/flow/flop_setup.txt``. On run r15's routed database this gave
hold +10.622 ps at FF and setup +21.069 ps at SS in sign-off's timing group
(``--only timing``), against +9.975 and +21.1 ps. The ECO's configuration
got goals on the released margins (setup at least +20 ps at SS, hold at
least +10 ps at FF, both modes), and its goal on nets routed again became
2,900, which allows for the up to 471 held nets that markers can name
besides the 2,350 new and touched nets and the 79 removed ones (run r15
routed 290 more than the first attempt).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Router violations
     - Markers on ECO nets (both grids)
     - Route time
   * - 1 (fresh)
     - 2,350
     - 25
     - 295 (286 corner spacing, 6 end-of-line keep-out, 2 metal spacing,
       1 end-of-line spacing)
     - 22.4 min
   * - 2
     - 2,628
     - 4
     - 18 (14 corner spacing)
     - 14.9 min
   * - 3
     - 2,643, one net laid afresh after ``DRT-1231``
     - 0
     - 4 (corner spacing)
     - 15.3 min
   * - 4
     - 2,645
     - 0
     - 1 (corner spacing)
     - 14.5 min
   * - 5
     - 2,646
     - 0
     - 0
     - 10.2 min

Each marker check took about 7 minutes more and peaked at 39 GB, so the
route stage took about two hours. Attempt 3 stopped on the SE pin of
``gru.chains[2].entry[466]`` as in run r15, and ran again without a hand
step. ``eco/held_wires.py`` then read:

.. code-block:: text

   nets_rerouted 2693
   nets removed with their gates: 79
   touched nets routed as released: 32
   held_wires: 93788 nets held, 2646 touched

The timing stage made 10 swaps at SS, and 7 swaps and 4 launch flip-flops
at FF:

.. code-block:: text

   eco_timing_slow_before: ... WNS -1.1 ps, TNS -2 ps, hold WNS 28.0 ps
   eco_timing_fast_before: ... WNS 254.1 ps, TNS 0 ps, hold WNS 4.2 ps
   eco_timing: launch flip-flop lane_array.groups\[2\].lanes\[6\].lane.query_high\[4\]$_DFF_P_ to SDFHx1_ASAP7_75t_R
   eco_timing: launch flip-flop lane_array.groups\[2\].lanes\[6\].lane.query_high\[5\]$_DFF_P_ to SDFHx1_ASAP7_75t_R
   eco_timing: launch flip-flop softmax.store\[33\].value_inverted\[12\]$_DFF_P_ to SDFHx1_ASAP7_75t_R
   eco_timing: launch flip-flop lane_array.groups\[3\].lanes\[4\].lane.query_high\[6\]$_DFF_P_ to SDFHx1_ASAP7_75t_R
   eco_timing_fast: ... WNS 254.1 ps, TNS 0 ps, hold WNS 10.6 ps
   eco_timing_slow: ... WNS 21.1 ps, TNS 0 ps, hold WNS 28.0 ps

The views built from run r16 (``make eco-views``) are byte for byte those
of run r15 in ``views/1.1``.

Sign-off of run r16 (``signoff run signoff/challis_tsvad_eco.toml -j 6
--record``, configuration of commit 26596bc with an empty pending list)
gave SIGNOFF PASS, with 30 checks passed and antenna, levels, faults and
record not applicable. Routing and drc found no marker, and the goals
read 930 cells added, 79 removed, 0 moved and 2,685 nets routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r10)
     - Run r15
     - Run r16
   * - setup at SS
     - +20.6 ps
     - +21.1 ps
     - +21.1 ps
   * - hold at FF
     - +10.0 ps (+10.033 ps)
     - +9.975 ps
     - +10.6 ps (+10.622 ps)
   * - router and deck markers
     - none
     - 5 and 3
     - none
   * - IR drop
     - 1.00%
     - pass
     - 1.00%
   * - power on the workload at TT
     - 73.84 mW
     - 74.01 mW
     - 74.01 mW

Own checks on run r16's database all pass: scan shift (8 chains of 1,986
to 2,002 flip-flops, 3,032 bits through each), four-state reset, SLVT share
(893 of 95,035 cells, 0.94%), M7 tracks, LEF tracks, stall and broadcast
(worst slack 107.3 ps, largest fanout 11), and clock tree (insertion
304.1 to 361.4 ps, skew 57.4 ps, worst clock slew 82.4 ps).

Not run on run r16: a clean ``make signoff`` of both releases, and the
``--release`` pass, which need the five hours of one clean run.

Run r17, the clean run
----------------------

Run r17 is the release run of 1.1: ``make -j2 signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit 26596bc into an empty
build folder at 8 threads, then ``signoff run
signoff/challis_tsvad_eco.toml --release`` on the same build. The make
took 5 hours 14 minutes, with a peak of 39.1 GiB in the route stage's
marker check:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - release 1.0: synthesis to global route
     - 18 min
   * - release 1.0: detailed route and extraction
     - 55 min
   * - release 1.0: ECO, final stage, GDS and views
     - 6 min
   * - release 1.0: sign-off and own checks
     - 44 min
   * - ECO: placement and guides
     - 8 min
   * - ECO: route, five attempts with their marker checks
     - 2 h 18 min
   * - ECO: timing, GDS, sign-off, views and own checks
     - 45 min

Release 1.0's final DEF equals run r10's, and its sign-off figures are run
r10's to the last digit (SIGNOFF PASS, 29 checks). The ECO's placement,
guides, spliced DEF and final DEF equal run r16's, and so did every route
attempt's counts (2,350, 2,628, 2,643, 2,645 and 2,646 nets; 25, 4, 0, 0
and 0 violations; 295, 18, 4, 1 and 0 markers). Attempt 3 stopped on
``DRT-1231`` and ran again with the pin's net laid afresh, with no hand
step. The ECO configuration gave SIGNOFF PASS with 30 checks, every own
check passed on both final databases, and ``runs/signoff.csv`` came out
as recorded from run r16. The views built equal those in ``views/`` and
``views/1.1``.

.. code-block:: text

   SIGNOFF PASS challis_tsvad: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS challis_tsvad_eco: 30 passed; not applicable: antenna, levels, faults, record
   CHECK scan_shift PASS 8 chains of 1986 to 2002 flops (15936 in all) each shift 3032 bits through, final.odb
   make exit 0 after 18858 s
   SIGNOFF PASS challis_tsvad_eco: 31 passed; not applicable: antenna, levels, faults

The ``--release`` pass took 30 minutes and compared the record as well.
Not run in run r17: the ``--release`` pass of release 1.0's configuration,
which run r10 gave and whose inputs run r17 rebuilt unchanged.
