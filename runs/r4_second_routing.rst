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

Detailed routing converged this time, but slowly, and at the time of this
record it had not ended. Its passes at 8 threads:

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

Peak memory was 40.8 GB. Pass 1 ran beside the CI trial and the own
clock-tree check for part of its time, which explains some of its 70
minutes. After pass 3 the router's "guides tiles" passes run mostly on one
thread, and pass 11, the first "stubborn tiles" pass, covers the whole die
again (20% in 7 minutes) for the last 4 violations. The pass limit of 64
cannot be changed on a running router, so the run is left to end, and the
ECO, GDS, views and sign-off stages had not been reached when this record
was written.

Two things follow for the next run. First, the end of detailed routing
needs a bound: the few violations left after pass 8 are cheaper to repair
in the ECO stage's incremental route than in dozens of full passes, so
``droute_end_iteration`` should stop the router once it has settled.
Second, the clock tree is the root of most of the remaining timing work.
Core registers are clocked between 238 and 587 ps at SS (349 ps of skew,
own check ``clock_tree`` on this run's global routing database), so hold
needs buffers where the tree is late and setup loses the skew where it is
early. The tree builder leaves gated branches unbalanced when the gated
nets are listed for it. A trial without that list, on the same placement,
let the builder trace through the gates itself, but setup skew stayed at
308.6 ps (``report_clock_skew``, latest register
``operand_file.x_pointer[1]`` at 605.6 ps), so that alone is not the fix.
