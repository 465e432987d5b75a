Report excerpts of run r10
==========================

These are short excerpts of three reports that the specification asks for,
on the final database of the release run r10 (run record "Release 1.0: the
clean run": ``build/flow/final.odb`` with the ECO parasitics
``build/flow/eco.spef``, and the run's sign-off bench logs in
``build/signoff/full``). Run r10 repeated run r9, and each report below
equals run r9's line for line, apart from tool run times and the source
paths in the bench log.

Stall and broadcast nets
------------------------

``make stall_broadcast CHECK_SPEF=build/flow/eco.spef`` times the stall
copies and the broadcast registers at SS with propagated clocks
(``build/checks/stall_broadcast.rpt``). Times are in ps. Arrivals at a lane,
an SRAM or a unit are the latest over its endpoints.

.. code-block:: text

   source               registers drivers max_fanout  loads endpoints worst_slack       units earliest   latest  spread
   stall_core                   1       8          6     16       237       118.4     4 units    699.9   1037.9   338.0
   stall_groups[0]              1       6          9     15       105       284.8     8 lanes    621.5    801.4   179.9
   stall_groups[1]              1       4         11     12       104       370.9     8 lanes    643.9    735.0    91.1
   stall_groups[2]              1       5         11     12        91       264.2     8 lanes    697.2    827.2   130.0
   stall_groups[3]              1       4         11     12        88       299.1     8 lanes    663.3    795.2   131.9
   stall_gru                    1       6          8     15       467       119.2     3 units    798.4    975.6   177.2
   stall_pairs[0]               1       7          4      5         4       493.2     2 SRAMs    606.0    664.1    58.1
   stall_pairs[1]               1       3          4      5         4       539.6     2 SRAMs    629.4    633.8     4.4
   stall_pairs[2]               1       4          4      5         4       574.4     2 SRAMs    567.1    575.6     8.5
   stall_pairs[3]               1       3          6      7        21       430.7     3 units    627.1    700.4    73.3
   stall_pairs[4]               1       6          4      7        37       196.1     3 units    676.3    888.7   212.4
   stall_softmax                1       6         10     18       644       268.3     1 units    834.8    834.8     0.0
   broadcast_root              17      69          4     85        68       585.1    4 copies    533.9    548.9    15.1
   broadcast_copy[0]           17      72          7    153       136       528.1     8 lanes    553.1    634.6    81.5
   broadcast_copy[1]           17      59          8    153       136       529.9     8 lanes    591.9    637.2    45.3
   broadcast_copy[2]           17      35          8    153       136       442.5     8 lanes    588.7    711.3   122.7
   broadcast_copy[3]           17      43          9    169       152       515.7     8 lanes    594.4    641.6    47.2

   Summary
     stall to lanes           32 of 32 lanes, latest arrival 621.5 (lane 7) to 827.2 (lane 17), spread 205.7, worst slack 264.2
     broadcast to lanes       32 of 32 lanes, latest arrival 553.1 (lane 7) to 711.3 (lane 17), spread 158.2, worst slack 442.5
     stall to SRAM enables    10 of 10 SRAM chip enables (ce_in), latest arrival 567.1 (W2 west) to 700.8 (V east), spread 133.7, worst slack 440.0
     stall to softmax         644 endpoints, latest arrival 834.8, worst slack 268.3
     stall group copies       4 of 4 copies, latest arrival 735.0 (stall_groups[1]) to 827.2 (stall_groups[2]), spread 92.2, worst slack 264.2
     broadcast group copies   4 of 4 copies, latest arrival 634.6 (broadcast_copy[0]) to 711.3 (broadcast_copy[2]), spread 76.7, worst slack 442.5
     broadcast root           latest arrival at the copies 533.9 to 548.9, spread 15.0
     fanout                   largest 11 (stall_groups[1]), limit 32 for every driver

   CHECK stall_broadcast PASS worst slack 118.4 ps, largest fanout 11 (limit 32), 12 stall copies, final.odb

The worst stall path (118.4 ps) is from ``stall_core`` in the sequencer.
The stall reaches the 32 lanes up to 205.7 ps apart (run r7: 288.5 ps), and
the broadcast 158.2 ps apart. Every driver stays well inside the fanout
limit. The slack at the SRAM chip enables rests on the
typical-only SRAM view and is an estimate.

The check's bad case (``make stall_broadcast_bad``) hangs every stall load
on ``stall_core`` in a copy of the database. It was run on run r7's
database with the summary lines, and the check failed as it should, on the fanout, the slack and the
eleven copies left without a path:

.. code-block:: text

   CHECK stall_broadcast FAIL worst slack -269.1 ps, largest fanout 132 (limit 32), 12 stall copies; stall_core fanout 132; stall_core slack -269.1 ps; no timed path from stall_groups[0]; no timed path from stall_groups[1]; no timed path from stall_groups[2], stall_broadcast.odb

Randomized stall
----------------

The bench run ``+test=stall +seed=3 +frames=16`` of run r10's sign-off
(``build/signoff/full/bench/run.test=stall,seed=3,frames=16.log``) prints:

.. code-block:: text

   case workload: 24 frames, running 16
   stall episodes: 3
   stalled cycles shown at the ports, each checked by the lane assertions: 20565
   BENCH PASS
   SIGNOFF clock core_clk 0.909000 140697

The run drives random gaps on the input, random delays on every AXI4-Lite
channel and an output that is held, trickled and burst, with register
traffic alongside. BENCH PASS means that every output beat of the 16 frames
matched the model bit for bit, over 140,697 core_clk cycles. The three
stall episodes are output holds that left a backlog of three frames, which
the output FIFO cannot hold without stalling the engine.

The bench cannot see the stall itself, so it counts the cycles in which the
ports prove the engine stalled: a FRAME_COUNT read during an output hold
that shows 20 or more computed beats not taken with the next frame waiting,
or a count that has not moved for longer than a frame may take. In each of
those 20,565 cycles the lane assertions in the RTL, compiled into this build,
checked every lane register against its stall copy, and none changed. The
count is a lower bound: a scratch build that recorded the stall signal itself
found 23,242 stalled cycles in this run, and every counted cycle among them.
The gate-level runs have no such assertions.

Scan chains
-----------

``make scan_shift`` traced the chains in run r10's final database, wrote its
netlist and shifted a pattern through every chain in Verilator
(``build/checks/scan_shift.log``):

.. code-block:: text

   chain 0 length 1986 inverted 0: 3032 bits as expected
   chain 1 length 1986 inverted 0: 3032 bits as expected
   chain 2 length 1987 inverted 1: 3032 bits as expected
   chain 3 length 1986 inverted 0: 3032 bits as expected
   chain 4 length 1986 inverted 0: 3032 bits as expected
   chain 5 length 1987 inverted 1: 3032 bits as expected
   chain 6 length 1986 inverted 0: 3032 bits as expected
   chain 7 length 1987 inverted 1: 3032 bits as expected
   DONE 5019 cycles, 0 chains failed
   CHECK scan_shift PASS 8 chains of 1986 to 1987 flops (15891 in all) each shift 3032 bits through, final.odb

The eight chains differ by one flip-flop at most. A chain of odd length
returns its input inverted, because the ASAP7 scan flip-flop has only an
inverted output.
