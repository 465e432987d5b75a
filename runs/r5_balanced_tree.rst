Balanced clock tree and fixed power grid
========================================

Run r5 starts from synthesis with the changes that run r4's sign-off asked
for. It ran in its own build at 8 threads: the stages up to global routing
at commit ef9142b, where we judged it, and detailed routing, the ECO, the
final database and the GDS at commit 81abebe, in the last hour of the
session.

What changed, and why
---------------------

- Sign-off's RTL comparison matched 365 registers wrongly in run r4.
  Synthesis had inferred the GRU's state chains, the embedding rows and the
  context halves as memories and widened their words, so names such as
  ``operand_file.x_row[0][100]`` no longer meant the RTL's bits. The three
  arrays are now packed vectors. The comparison then proves every register
  (``signoff run --only rtl`` on the floorplan database, 139 s).
- The outline was recomputed from each netlist's area. It is now the
  freeze size, 280.206 x 185.760 um of core.
- ``scan_en`` was timed in the functional mode, which made all 15,285 scan
  flip-flops port registers for sign-off's port skew (45.5 ps at SS). The
  functional constraints now hold it low and the shift mode times it.
- The clock tree splits every gate into local copies below one balanced
  tree (plan, "Clock tree").
- The power grid gets its 53 VSS risers back (plan, "Power and routing").
- The ECO swaps threshold voltages only, since its detailed route could not
  run here (record r4e), and hold is repaired before routing with 15 ps
  of margin.

Two more changes came from this run's own first attempt, which got as far
as global routing:

- With the packed chains, ABC mapped the whole GRU as one block with a
  worst path of 1,159 ps (1,021 ps in run r4's netlist), and the partial
  product missed setup by 136 ps after the tree
  (``gru.booth_one[0]$_DFF_P_ -> gru.product_low[24]$_DFF_P_``). Each
  byte's partial product is now a module of its own, which ABC maps apart
  at 809 ps, as it does the lane's multiplier.
- The scan-enable tree stopped at eleven buffers on the port. With
  ``scan_en`` constant in the functional constraints, repair_design no longer
  buffered that net, and it had 1,263 ps of slew. The tree now ends in one
  buffer.

The first attempt's repair also stopped in the incremental global router:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (333, 102) usage=65534 limit=3400

A usage of 65,534 is an unsigned value that went below zero, not
congestion. The stage now repairs on the first route's parasitics and routes
the whole design again (816 s in all).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r4
     - Run r5
   * - ideal-clock WNS at the floorplan (ps)
     - +71.2
     - +163.5
   * - placed cells, WNS (ps)
     - 86,910, -7.1
     - 86,887, +3.6
   * - register clock arrival at SS after the tree (ps, placement parasitics)
     - 212.7 to 527.7
     - 350.7 to 394.8
   * - clock gates, tree buffers
     - 401, 2,834
     - 1,835, 447
   * - WNS after the tree stage (ps)
     - -13.3
     - +11.4
   * - hold buffers (margin)
     - 3,535 (5 ps)
     - 5,284 (15 ps)
   * - cells, utilization at global routing
     - 93,684, 55.7%
     - 94,465, 55.8%
   * - global routing overflow, wire length
     - 0, 1.057 m
     - 0, 1.068 m
   * - setup WNS, TNS after global routing repair
     - -33.0 ps, -0.129 ns
     - -7.1 ps, -0.007 ns
   * - hold WNS after global routing (hold view)
     - -72.6 ps
     - +4.8 ps

The clock arrivals come from a scratch report on the tree stage's database
with placement parasitics (every register and SRAM clock pin, the mean of
early and late arrival); run r4's are from the same report on its tree. The
one path that still misses setup at global routing runs from
``memory.select_macro[3]`` to ``memory.read_data[126]``, across the SRAM
row. In run r4 the read-data registers were clocked some 250 ps late,
which hid this path and caused the hold misses into the same registers.

A trial of the router's first pass alone on this database (6 threads,
scratch script) took 22.3 minutes and left 27,995 violations, with a peak
of 33.7 GB; run r4's first pass had taken 46 minutes at 8 threads for
31,772. Its memory grew with the share of the die covered (11.7 GB at 10%,
21.0 GB at 20%), as the stopped ECO route's had. A second trial with the
decaps and filler placed first, as the flow then did, ran about 20% slower
to 30% with the same violations, so filler now follows routing.

Detailed routing, ECO and timing
--------------------------------

With the filler placed after it, detailed routing ended with no violations
after seven passes in 57 minutes (3,911 s for the stage), with a peak of
36.8 GB, against 5.1 hours for run r4:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0, 1, 2
     - 27,995, 3,817, 2,629
     - 17.5, 20.8, 11.5
   * - 3, 4, 5
     - 60, 4, 4
     - 5.2, 0.3, 0.1
   * - 6
     - 0
     - 1.7

.. code-block:: text

   detail_route: 0 violations left
   eco: 1 cells to RVT for hold, 37 to LVT for setup

The stage report of the routed database gives WNS -46.0 ps at SS, all but
two paths within 7 ps, and all on the paths from ``memory.select_macro[3]``
across the SRAM row to ``memory.read_data[126]`` and ``[127]``. The ECO's
swaps left one of them failing.

A sign-off look at the final database (``signoff run --only
slack,clocks,electrical``, extraction of its own) found:

- setup met in both modes at SS, TT and FF, so the misses above do not
  stand with sign-off's extraction;
- hold +4.8 ps at SS, and -0.6 ps at TT and -4.5 ps at FF on one endpoint
  in both modes (``scan_in[6]`` to ``csr.write_word[13]$_DFF_P_/SI``),
  against -71.3 ps at SS on run r4e;
- 15 pins over the library's 320 ps slew at SS (worst ``_115252_/C`` at
  381.7 ps and ``memory.read_data[26]$_DFF_P_/SI`` at 372.9 ps), 2 at TT
  and FF, and two leaf buffers of the scan-enable tree driving 34 loads
  against 32 in the shift mode, where ``scan_en`` is no longer constant;
- the scan outputs' port buffers pass.

- the clock check passes: every register at a port lies within 45.5 ps
  of the mean arrival in the functional mode and within 250 ps in shift,
  with sharp clock edges (run r4e: 266.2 ps over the limit's 45.5).

.. code-block:: text

   figures: period_ns=0.909 setup_slack_ns=0.000969 hold_slack_ns=-0.004543

Whole sign-off
--------------

In the next session the views were written from run r5's final database
(``make views``) and the whole sign-off ran on it with ``--record`` at
``-j 8`` in 46 minutes (commit d4cf5e1's configuration), followed by
``make checks`` on the final database and ``eco.spef``.

.. code-block:: text

   PASS  ir           drop/VDD 1.2203 % (at most 2), 8.54 mV at memory.read_gate.gate_17
                      drop/VSS 1.1971 % (at most 2), 8.38 mV at memory.pairs[1].macros[0].sram.clock_buffer
   PASS  power        73.65 mW on the run test=workload, mode func, corner TT
   PASS  drc          ran 258 rules (111 of 551 windows)
   PASS  lvs, routing (0 of 95827 nets open, 0 shorts), gatesim, rtl, equiv, mutants, coverage
   SIGNOFF FAIL challis_tsvad (not signed off): 25 passed; failed: ir, rebuilt; open: slack, electrical

The ir check failed only on its pending row, which still gave run r4e's
75.35%: both rails now pass at 1.22% and 1.20%, so the grid fix stands on
run r5's own routing and power. The rebuilt check failed because the
committed views were run r4e's; run r5's views replace them. Slack and
electrical are as in the look above. Every own check passes on the final
database: SLVT 0 of 94,465 cells, no metal on the 1,471 reserved M7 tracks,
stall and broadcast worst slack 146.8 ps with fanout 11, scan shift of
3,032 bits through all eight chains, clock insertion 346.8 to 407.1 ps at
SS (skew 60.3 ps), and the four-state reset run.

The 15 slew pins all sit on nets with a cell in an SRAM channel. The
channels had a soft blockage, and the placer and repair put 2,856 cells
there (read multiplexer, read-data flip-flops, buffers). Such a net could
not leave the channel on M4 between the two pin edges, so the router took
it down the channel and under the SRAM row on M2 and M3; ``net2952`` runs
about 150 um for a 45 um span. As placed, the worst of these pins had
110.5 ps of slew, and after routing 381.7 ps. Run r6 keeps the channels
empty.
