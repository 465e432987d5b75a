Runs
====

One row for each run that decided something. Setup timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, on
ideal clocks up to placement and propagated clocks after the tree. Hold is
at the fast corner read alone. Cells count everything but taps and filler.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - s1
     - synthesis
     - 132,816
     -
     -
     -
     -
     -
     - 16,149
     - `First synthesis and LANES <s1_first_synthesis.rst>`_
   * - p1
     - detailed placement
     - 96,909
     - -319.3
     - -1,986
     -
     -
     -
     - 13,787
     - `Placement of the first netlist <p1_p2_placement.rst>`_
   * - p2
     - detailed placement
     - 88,038
     - -189.6
     - -3.0
     -
     -
     -
     - 13,832
     - `Placement of the first netlist <p1_p2_placement.rst>`_
   * - p3
     - detailed placement
     - 85,188
     - -32.5
     - -0.078
     -
     -
     -
     - 13,614
     - `Placed timing closed to the plan's margin <p3_placement.rst>`_
   * - p4
     - detailed placement
     - 85,354
     - -30.8
     - -0.076
     -
     -
     -
     - 13,623
     - `Placed timing closed to the plan's margin <p3_placement.rst>`_
   * - c1
     - global routing
     - 97,160
     - -62.9
     - -0.762
     -
     - 0
     -
     - 15,169
     - `Clock tree and hold repair <c1_c2_clock_tree.rst>`_
   * - c2
     - global routing
     - 106,120
     - -26.2
     - -0.123
     - -49.2 (after hold repair)
     - 0
     -
     - 15,640
     - `Clock tree and hold repair <c1_c2_clock_tree.rst>`_
   * - r3
     - detailed routing, stopped with 5,017 violations after its third pass
     - 101,541
     - -84.0 (global routing)
     - -0.208
     -
     - 0
     - 5,017 router violations
     - 15,323
     - `First routed run <r3_first_routing.rst>`_
   * - r4
     - detailed routing, no violations; ECO not finished
     - 93,684
     - -7.0 (sign-off, routed)
     - -0.016
     - -52.9 at FF, -90.7 at SS (sign-off, routed)
     - 0
     - 0 router violations
     - 14,728
     - `Second routing run <r4_second_routing.rst>`_
   * - r4e
     - run r4's routing after the threshold-voltage ECO: final database, GDS, views, sign-off
     - 93,684
     - -1.0 (sign-off)
     - -0.001
     - -13.3 at FF, -71.3 at SS (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes
     - 14,728
     - `ECO, final database and sign-off of run r4 <r4e_eco_signoff.rst>`_
   * - r5
     - final database, GDS, views, whole sign-off (25 pass; slack and electrical open)
     - 94,465
     - +1.0 (sign-off)
     - 0
     - -4.5 at FF, +4.8 at SS (sign-off)
     - 0
     - 0 router violations after 7 passes; sign-off DRC passes
     - 14,763
     - `Balanced clock tree and fixed power grid <r5_balanced_tree.rst>`_
   * - r6
     - whole ``make signoff`` from a clean clone, SRAM channels empty (24 pass; slack, electrical open; rtl failed)
     - 92,045
     - -63.4 (sign-off)
     - -0.270
     - +5.1 (sign-off)
     - 0
     - 0 router violations after 8 passes; sign-off DRC passes
     - 14,422
     - `SRAM channels kept empty <r6_channel_keepout.rst>`_
   * - r7
     - whole sign-off, repair on incremental routes (27 pass; electrical open, 1 slew pin)
     - 94,780
     - +0.4 (sign-off)
     - 0
     - +5.7 at FF (sign-off)
     - 0
     - 0 router violations after 7 passes; sign-off DRC passes
     - 14,798
     - `Repair on incremental routes <r7_incremental_repair.rst>`_
   * - r7e
     - run r7's routing with the ECO of commit 055891b (SLVT to a 20 ps setup margin): final database, views; sign-off without the bench, coverage, mutants, routing, IR, DRC, clock and SDC checks (stopped for memory)
     - 94,780
     - +20.4 (sign-off)
     - 0
     - +10.2 at FF (sign-off)
     - 0
     - 0 router violations (run r7's routing)
     - 14,798
     - `SLVT setup margin and the last slew pin <r8_slvt_eco.rst>`_
   * - r8
     - ``make signoff`` from a clean clone of commit 055891b, stopped in the second pass of detailed routing for run r9; run r7's figures exactly through global routing
     - 94,780
     - +10.1 (global routing)
     - 0
     -
     - 0
     -
     - 14,798
     - `SLVT setup margin and the last slew pin <r8_slvt_eco.rst>`_
   * - r9
     - SRAM band kept empty, built in steps: GDS, views, whole sign-off (28 pass; electrical failed only on run r7's stale pending row), then again with ``--record``: SIGNOFF PASS, 29 checks
     - 94,184
     - +20.6 (sign-off)
     - 0
     - +10.0 at FF (sign-off)
     - 0
     - 0 router violations after 7 passes; sign-off DRC passes
     - 14,743
     - `SRAM band kept empty, routed <r9_sram_band.rst>`_
   * - r10
     - release run: ``make signoff`` from a clean clone of commit 029be44, SIGNOFF PASS with 28 checks and every own check; run r9 repeated to the last digit; then ``--release`` on its build: SIGNOFF PASS, 30 checks
     - 94,184
     - +20.6 (sign-off)
     - 0
     - +10.0 at FF (sign-off)
     - 0
     - 0 router violations after 7 passes; sign-off DRC passes
     - 14,743
     - `Release 1.0: the clean run <r10_release.rst>`_
   * - r11
     - release 1.1 layout ECO on run r10's database, in steps: patch, placement (939 cells added, 79 removed, none moved), routing of 2,583 nets with every other net held to 0 violations (93,860 held nets unchanged), timing stage; sign-off not run
     - 95,044 (routed)
     - -383.2 (timing stage, after Vt swaps)
     -
     - -19.7 at FF (timing stage)
     - 0 (global route of every net)
     - 0 router violations after 16 passes
     - 14,837 (placed)
     - `Release 1.1: the gain floor ECO, first layout runs <r11_gain_floor_eco.rst>`_
   * - r12
     - release 1.1 layout ECO placed for timing (clock-gate clones, data-only pulls, SLVT new gates sized for load), 925 cells added, 2,347 nets routed with every other net held; sign-off FAIL in routing, drc (270 corner-spacing markers between routed and held nets), lvs (one well without tap), clocks, electrical, record
     - 95,030
     - +12.7 (sign-off)
     - 0
     - +9.6 at FF (sign-off)
     - 0 (global route of every net)
     - 0 router violations after 2 attempts; 270 markers by sign-off's checker, 116 in the deck's sampled windows
     - 14,839
     - `Release 1.1: the gain floor ECO, placed for timing <r12_gain_floor_eco.rst>`_
   * - r13
     - run r12 with buffers for new loads on released nets, ICGx5 new clock gates and removed gates' sites filled: 930 cells added, 2,356 nets routed with every other net held; sign-off FAIL in routing and drc only (corner spacing between routed and held nets, pending), every own check passes
     - 95,035
     - +16.8 (sign-off)
     - 0
     - +7.5 at FF (sign-off)
     - 0 (global route of every net)
     - 0 router violations after 2 attempts; 292 markers by sign-off's checker, 120 in the deck's sampled windows
     - 14,840
     - `Release 1.1: the gain floor ECO, placed for timing <r12_gain_floor_eco.rst>`_
   * - r14
     - run r13 with tracks beside held clock wires kept free, incremental route attempts that keep every routed net and the held nets named by violations or by the router's checker as regular wiring, and Vt swaps also of released cells on touched nets; stage reports only, sign-off not run
     - 95,035
     - +21.1 (stage)
     - 0
     - +10.0 at FF (stage)
     - 0 (global route of every net)
     - 0 router violations after 5 attempts; 7 corner-spacing markers of the router's checker left (290, 17, 7 over the attempts)
     - 14,840
     - `Release 1.1: the gain floor ECO, placed for timing <r12_gain_floor_eco.rst>`_
   * - r15
     - run r14 with the checker's tile-edge markers left out, markers between any two nets counted where one is the ECO's, kept nets guided along their wires: 2,640 nets routed in five attempts with every other net held; SIGNOFF OPEN: routing (5 corner-spacing markers on the checker's tile edges) and drc (3 of them) pending, every own check passes
     - 95,035
     - +21.1 (sign-off)
     - 0
     - +9.975 at FF (sign-off)
     - 0 (global route of every net)
     - 0 router violations; markers of the stage's check 290, 17, 4, 1, 0; 5 corner-spacing markers by sign-off's checker
     - 14,840
     - `Release 1.1: the gain floor ECO, placed for timing <r12_gain_floor_eco.rst>`_
   * - r16
     - run r15 with the route's markers checked on two global grids and the launch flip-flops of released paths under 10.5 ps of hold at FF taken one Vt slower where setup allows: 2,646 nets routed in five attempts with every other net held; SIGNOFF PASS, every own check passes (built in steps, not a clean run)
     - 95,035
     - +21.1 (sign-off)
     - 0
     - +10.6 at FF (sign-off)
     - 0 (global route of every net)
     - 0 router violations; markers of the stage's check 295, 18, 4, 1, 0; none by sign-off or the deck
     - 14,840
     - `Release 1.1: the gain floor ECO, placed for timing <r12_gain_floor_eco.rst>`_
   * - r17
     - one ``make -j2 signoff`` from a clean clone of commit 26596bc, both releases: release 1.0 equal to run r10, the ECO equal to run r16; SIGNOFF PASS on both configurations, every own check passes on both databases, and the ECO configuration's ``--release`` pass gives SIGNOFF PASS (the release run of 1.1)
     - 95,035
     - +21.1 (sign-off)
     - 0
     - +10.6 at FF (sign-off)
     - 0 (global route of every net)
     - 0 router violations; markers of the stage's check 295, 18, 4, 1, 0; none by sign-off or the deck
     - 14,840
     - `Release 1.1: the gain floor ECO, placed for timing <r12_gain_floor_eco.rst>`_
   * - r18
     - release 1.1.1: the release flow on the mended RTL with the gain floor (commit f7b4550), from an empty build folder in two steps, to the views; every own check passes; sign-off not run
     - 95,283
     - +23.8 (stage)
     - 0
     - +10.0 at FF (stage)
     - 0
     - 0 router violations after 7 passes
     - 14,848 (at global routing)
     - `Release 1.1.1: interrupt events at rst_n, laid out anew <r18_r19_event_holders.rst>`_
   * - r19
     - one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 111ec18: final DEF equal to run r18's; SIGNOFF PASS (29 checks), every own check passes; then ``--release`` on its build gives SIGNOFF PASS (30 checks, record compared)
     - 95,283
     - +23.8 (sign-off)
     - 0
     - +10.0 at FF (sign-off)
     - 0
     - 0 router violations after 7 passes; none by sign-off or the deck (111 of 551 windows)
     - 14,848
     - `Release 1.1.1: interrupt events at rst_n, laid out anew <r18_r19_event_holders.rst>`_
