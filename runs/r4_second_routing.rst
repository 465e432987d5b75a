Second routing run
==================

Run r4 takes run r3's placed and clock tree databases (the same RTL and
scripts up to ``cts``, commit 99bfb3a) through the stages that changed
after it: the scan restitch, hold repair in a view without ``cfg_clk``, and
global routing with larger adjustments on the pin layers. It ran in the
working build at commit 2127fb9, 8 threads.

Three changes came from run r3's record:

- The chains are stitched again after the tree, leaf by leaf. Steps between
  two leaves fell from 10,022 to 2,254 of 15,883.
- Hold is repaired with both corners loaded but without ``cfg_clk``, whose
  registers then take ``core_clk`` through their gate (the plan's clock tree
  section says why), and with a margin of 5 ps in place of 15. Before
  repair, 1,598 endpoints missed hold by more than the margin, and 3,535
  buffers were inserted, against 11,187 in run r3.
- Global routing keeps 50% of M2, 40% of M3, 30% of M4 and 15% of M5 to M7
  free, in place of 25% everywhere.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r3
     - Run r4
   * - cells after hold repair
     - 101,100
     - 93,378
   * - hold buffers
     - 11,187
     - 3,535
   * - global routing time (s)
     - 983
     - 276
   * - M2 / M3 demand at global routing
     - 363,603 / 459,672
     - 269,726 / 374,274
   * - setup WNS after global routing repair (ps)
     - -84.0
     - -33.0
   * - setup TNS after global routing repair (ns)
     - -0.208
     - -0.129
   * - cells at global routing
     - 101,541
     - 93,684
   * - violations after pass 0 / 1 / 2
     - 36,853 / 6,518 / 5,017
     - 31,772 / 4,962 / 3,753

Global routing had no overflow. The worst setup paths after its repair are
in the GRU's multiply and add, whose launching registers are clocked about
70 ps after the capturing ones:

.. code-block:: text

   global_route: 93684 cells, 14728 um2 of cells, utilization 55.7%, WNS -33.0 ps, TNS -129 ps
   gru.product_c[0]$_DFF_P_ -> gru.sum[17]$_DFF_P_          -32.95
   gru.operand_b[2]$_DFF_P_ -> gru.product_high[24]$_DFF_P_ -30.01

With global-routing parasitics, the read-data registers behind the memory's
read gate are clocked up to 660 ps at SS, some 350 ps after the SRAMs
that feed them, and their hold paths from the SRAMs miss by up to 72.6 ps
at the slow corner (``memory.pairs[3].macros[1].sram.macro`` to
``memory.read_data[163]``). The placement estimate had put that tail near
590 ps, so the hold stage saw no miss there.

Detailed routing ended with no violations after its eleventh pass, in
18,417 s (5.1 hours) at 8 threads, with a peak of 40.8 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0
     - 31,772
     - 46
   * - 1
     - 4,962
     - 70
   * - 2
     - 3,753
     - 42
   * - 3
     - 258
     - 26
   * - 4
     - 80
     - 17
   * - 5 to 7
     - 27, 23, 16
     - 34, 14, 11
   * - 8 to 10
     - 4, 4, 4
     - 7, 5, 4
   * - 11
     - 0
     - 21

Pass 1 ran beside the CI trial and the own clock-tree check for part of its
time, which explains some of its 70 minutes. From pass 5 the router's
"guides tiles" passes run mostly on one thread, and pass 11, a "stubborn
tiles" pass, covered the whole die again for the last 4 violations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   detail_route: 238191 cells, 36565 um2 of cells, utilization 97.7%, WNS -7.0 ps, TNS -16 ps

(The stage report counts filler and decap cells there; the design has
93,684 cells and 55.7% utilization without them.)

The ECO stage did not run to its end. The resizer stopped on the routed
database three times: with the incremental global router started
(RSZ-0074, "found route to 1 pins, expected 3"), with the extracted
parasitics read and then placement estimates (EST-0104, "inconsistent
parasitics state"), and with placement estimates alone (EST-0104 again).
A fourth trial, with parasitics extracted in the ECO session itself, ran:
setup showed no violation in that session, and hold repair took 769
failing endpoints down to -8.1 ps with 162 buffers. Its route then took
guides for every net from a whole global route, and the router counted
1,353,676 violations by 30% of its first pass, 15 minutes in, so it was
stopped. The stage now keeps the incremental global router for the nets
that changed. A last trial of that, up to the detailed route, passed the
repair again and ended the incremental global route with some congestion
(GRT-0116), which the stage now allows; its detailed route has not run. No timing repair has therefore been made after routing, and
the final, GDS and views stages were not reached from ``make signoff``.

Sign-off was run on the routed database itself (``make
build/flow/detail_route.gds``, then ``signoff run -D stage=detail_route``,
4 jobs). Placement, macros, grid, routing, LVS (traced connectivity, since
the kit has no LVS deck), antenna (the kit has no rules), equivalence,
crossings, parasitics, corners, power, the constraint checks, size, design,
coverage and bench passed. The misses:

.. code-block:: text

   fail setup/func/SS: -0.007002 ns, sequencer.prob_index[5] to softmax.read_even[10]; 4 of 49855 endpoints miss
   fail hold/func/SS: -0.090673 ns, scan_en to memory.read_data[172]/SE; 72 of 49855 endpoints miss
   fail hold/func/FF: -0.052935 ns, scan_en to memory.read_data[172]/SE; 101 of 49855 endpoints miss
   fail hold/shift/SS: -0.083547 ns, memory.pairs[2].macros[1].sram.macro/rd_out[33] to memory.read_data[161]/D
   fail port_skew/func/SS/core_clk: 0.26652 ns (at most 0.04545), memory.read_data[137]/CLK at 0.5931, mean 0.3266
   fail drop/VSS: 75.355 % (at most 2), 527 mV at memory.pairs[2].macros[1].sram.macro
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   fail registers: 365 of 15902 registers' next states differ from the RTL: gru.chains[0].entry[1][0] ...

Worst slack by mode and corner in that run (ns), and its other figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -0.007
     - 0.136
     - 0.202
     - -0.091
     - -0.069
     - -0.053
   * - shift
     - 3.545
     - 3.693
     - 3.774
     - -0.084
     - -0.024
     - -0.025

.. code-block:: text

   power_mw=71.857 (macros 51.1, clock 6.2, leakage 1.4) ir_drop_pct=75.355
   clock_latency_ns=0.383 clock_skew_ns=0.396 port_skew_ns=0.267 clock_slew_ps=44.5
   die_area_um2=53062 core_area_um2=52051 cell_area_um2=14728 wire_length_um=8.523e+05

The hold and port-skew misses all come back to the read-data registers,
which the routed clock tree clocks at up to 637 ps at SS against 213 ps for
the earliest register (own check ``clock_tree`` on this database: 424.2 ps
of skew). The VSS drop is at the east SRAM of the W2 pair, whose ground pins
reach the grid only through a thin path while its VDD pins are well joined.
The register mismatch in the GRU's chains has not been traced yet.

The project's own checks all pass on this database: scan shift through all
8 chains (3,032 bits each), the four-state reset simulation, SLVT 0 of
93,684 cells, the 1,471 reserved M7 tracks empty with 94,236 routed signal
nets, and the stall and broadcast nets (worst slack 265.0 ps, largest
fanout 11).

Three things follow for the next run. First, the ECO needs a resizer set-up
that works on a routed database. Second, the end of detailed routing could
be bounded: the last 4 violations took four passes and 37 minutes. Third,
the clock tree is the root of most of the remaining timing work.
Core registers are clocked between 238 and 587 ps at SS (349 ps of skew,
own check ``clock_tree`` on this run's global routing database), so hold
needs buffers where the tree is late and setup loses the skew where it is
early. The tree builder leaves gated branches unbalanced when the gated
nets are listed for it. A trial without that list, on the same placement,
let the builder trace through the gates itself, but setup skew stayed at
308.6 ps (``report_clock_skew``, latest register
``operand_file.x_pointer[1]`` at 605.6 ps), so that alone is not the fix.
