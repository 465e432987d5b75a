Placed timing closed to the plan's margin
=========================================

Run p3 is ``make place`` on the RTL of the commit that closes placed timing
to -32.5 ps, 8 threads. Synthesis gave 80,646 cells (12,893 um2 counted at
scan flip-flop area, with 14,045 um2 of SRAM), so the floorplan made a core of
278.856 x 185.760 um inside a die of 281.016 x 187.920 um.

Three RTL changes answered the worst paths of run p2:

.. list-table::
   :header-rows: 1

   * - Path
     - p2 (ps)
     - p3 (ps)
     - Change
   * - ``memory.read_data`` to ``adder_tree.root_sum``
     - -189.6
     - +180
     - bias word registered beside the root, loaded a cycle later
   * - lane product to ``adder_tree.groups[g].sum``
     - -112
     - +171
     - carry-save pair registered, final add in the next stage (one more
       tree cycle; the frame went from 1,457 to 1,458 cycles)
   * - ``gru.operand_b`` to ``gru.product_low``
     - -53
     - +1.7
     - Booth digits registered ahead of the multiply

.. code-block:: text

   place: 85188 cells, 13614 um2 of cells, utilization 53.8%, WNS -32.5 ps, TNS -78 ps
   Startpoint: softmax.reciprocal[11]$_DFF_P_ | Endpoint: softmax.product_high[24]$_DFF_P_ | -32.45
   Startpoint: softmax.reciprocal[11]$_DFF_P_ | Endpoint: softmax.product_high[23]$_DFF_P_ | -23.21
   Startpoint: softmax.reciprocal[11]$_DFF_P_ | Endpoint: softmax.product_high[22]$_DFF_P_ | -8.34
   Startpoint: softmax.exponent[0][2]$_SDFF_PP0_ | Endpoint: softmax.sum[23]$_SDFF_PP0_ | -5.62

All nine failing endpoints are in the softmax probability multiply and the
exponent sum. A Booth-recoded reciprocal was tried on the same flow and gave
-45.0 ps, because the exponent-to-sum path then got worse, so it was not
kept. Splitting the 17x8 multiply or registering its operands beside the
multiplier is the next step.

Stage times on 8 threads: synthesis 171 s, floorplan 11 s, taps 9 s, power
grid 9 s, scan swap 14 s, global placement 104 s, scan stitching 17 s,
repair and detailed placement 167 s.

Run p4 repeats ``make place`` on the RTL of commit 0089544 with its
requantizer fix, which the bench needed (an undefined Booth digit). It gives
80,825 cells at synthesis, a core of 279.018 x 185.760 um in a die of
281.178 x 187.920 um, and:

.. code-block:: text

   place: 85354 cells, 13623 um2 of cells, utilization 53.8%, WNS -30.8 ps, TNS -76 ps
   Startpoint: softmax.reciprocal[11]$_DFF_P_ | Endpoint: softmax.product_high[24]$_DFF_P_ | -30.82
   Startpoint: sequencer.prob_index[5]$_DFF_P_ | Endpoint: softmax.read_even[3]$_DFF_P_ | -5.34

Not checked in these runs: hold, the clock tree, routing, IR drop.
