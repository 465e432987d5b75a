Placement of the first netlist
==============================

Both runs take the flow from synthesis through floorplan, taps, power grid,
scan swap, global placement, scan stitching, repair and detailed placement
(``make place``), and report at the slow corner with ideal clocks.

Run p1 placed an earlier netlist, whose lanes multiplied with a plain
array. It ended at WNS -319.3 ps with the lane product as
the worst path, and with every stall load hung on one register: Yosys had
merged the twelve stall copies, because a ``keep`` on the signal alone does
not stop it. The lane was rewritten with Booth digits registered ahead of the
multiplier, and each stall copy got a ``keep`` on its own always block. Global placement
stayed without timing drive: on this design it took 882 s against 84 s and
gained about 40 ps after repair, for 14% more cells.

Run p2 placed that netlist:

.. code-block:: text

   place: 88038 cells, 13832 um2 of cells, utilization 54.1%, WNS -189.6 ps, TNS -3039 ps
   core 279.504 x 185.760 um, die 281.664 x 187.920 um
   scan: 15,527 flip-flops in 8 chains of 1,940 and 1,941

The worst paths all start in registers and lie in the RTL:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``memory.read_data[3]`` to ``adder_tree.root_sum[31]``
     - -189.6
     - the bias word from the SRAM read register is muxed into a 32-bit add
       in the same cycle, after about 190 ps of wire to the centre
   * - lane ``product`` to ``adder_tree.groups[g].sum``
     - -112
     - eight 25-bit products through carry save and the final add in one
       cycle
   * - ``gru.operand_b`` to ``gru.product_low``
     - -53
     - an 8x17 multiply in one cycle
   * - softmax ``read_even`` to ``product_high``
     - -17
     - the probability multiply
   * - ``memory`` pair select to ``read_data``
     - -9
     - read multiplexer

The fixes go into the RTL: a register for the bias word beside the root, the
group sum split after the carry-save stage, and Booth digits ahead of the GRU
multiply. The frame schedule has room for the extra tree cycle.

Not checked in these runs: hold, the clock tree, routing, IR drop.
