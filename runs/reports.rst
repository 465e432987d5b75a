Report excerpts of run r7
=========================

These are short excerpts of three reports that the specification asks for,
all from run r7 (scripts of commit f48a765, final database
``build/flow/final.odb`` with the ECO parasitics ``build/flow/eco.spef``).
The next closing run replaces them.

Stall and broadcast nets
------------------------

``make stall_broadcast CHECK_SPEF=build/flow/eco.spef`` times the stall
copies and the broadcast registers at SS with propagated clocks. The table
rows below are those of run r7's own check (``build/checks/stall_broadcast.rpt``).
The summary lines were added to the script afterwards, and the script was run
again on the same database and parasitics (about 90 seconds at 4
threads). It gave the same rows and the same verdict, with these summary
lines. Times are in
ps. Arrivals at a lane, an SRAM or a unit are the latest over its endpoints.

.. code-block:: text

   source               registers drivers max_fanout  loads endpoints worst_slack       units earliest   latest  spread
   stall_core                   1      12          6     16       242       145.0     4 units    787.4   1056.0   268.6
   stall_groups[0]              1       6          9     15       108       236.1     8 lanes    626.2    893.0   266.8
   stall_groups[1]              1       4         11     12       100       302.1     8 lanes    610.6    817.9   207.3
   stall_groups[2]              1       4         11     12        94       348.8     8 lanes    604.5    792.1   187.6
   stall_groups[3]              1       5         11     12        83       346.9     8 lanes    630.5    778.2   147.7
   stall_gru                    1       9          8     15       440       205.1     3 units    826.0    926.2   100.2
   stall_pairs[0]               1       4          4      5         4       580.7     2 SRAMs    574.6    609.8    35.2
   stall_pairs[1]               1       4          4      5         4       546.7     2 SRAMs    632.4    652.2    19.9
   stall_pairs[2]               1       3          4      5         4       562.0     2 SRAMs    606.5    631.9    25.4
   stall_pairs[3]               1       6          6      7        26       350.6     3 units    590.4    792.7   202.3
   stall_pairs[4]               1       4          6      7        47       168.0     3 units    710.6    997.9   287.3
   stall_softmax                1       5         10     18       594       259.5     1 units    851.3    851.3     0.0
   broadcast_root              17      59          4     85        68       634.4    4 copies    528.3    546.0    17.7
   broadcast_copy[0]           17      51          8    153       136       414.5     8 lanes    760.5    789.2    28.7
   broadcast_copy[1]           17      68          6    153       136       490.0     8 lanes    593.2    703.7   110.5
   broadcast_copy[2]           17      65          8    153       136       485.2     8 lanes    628.1    706.9    78.8
   broadcast_copy[3]           17      49          9    169       152       455.9     8 lanes    629.1    718.6    89.5

   Summary
     stall to lanes           32 of 32 lanes, latest arrival 604.5 (lane 23) to 893.0 (lane 5), spread 288.5, worst slack 236.1
     broadcast to lanes       32 of 32 lanes, latest arrival 593.2 (lane 9) to 789.2 (lane 4), spread 196.0, worst slack 414.5
     stall to SRAM enables    10 of 10 SRAM chip enables (ce_in), latest arrival 574.6 (W0 east) to 721.1 (V east), spread 146.5, worst slack 477.3
     stall to softmax         594 endpoints, latest arrival 851.3, worst slack 259.5
     stall group copies       4 of 4 copies, latest arrival 778.2 (stall_groups[3]) to 893.0 (stall_groups[0]), spread 114.8, worst slack 236.1
     broadcast group copies   4 of 4 copies, latest arrival 703.7 (broadcast_copy[1]) to 789.2 (broadcast_copy[0]), spread 85.5, worst slack 414.5
     broadcast root           latest arrival at the copies 528.3 to 546.0, spread 17.7
     fanout                   largest 11 (stall_groups[1]), limit 32 for every driver

   CHECK stall_broadcast PASS worst slack 145.0 ps, largest fanout 11 (limit 32), 12 stall copies, final.odb

The worst stall path (145.0 ps) is from ``stall_core`` in the sequencer.
The stall reaches the 32 lanes up to 288.5 ps apart, and lane group 0 gets
it last. Every driver stays well inside the fanout limit. The slack at the SRAM chip enables rests on the
typical-only SRAM view and is an estimate.

The check's bad case (``make stall_broadcast_bad``) hangs every stall load
on ``stall_core`` in a copy of the database. It was run with the new
summary, and the check failed as it should, on the fanout, the slack and the
eleven copies left without a path:

.. code-block:: text

   CHECK stall_broadcast FAIL worst slack -269.1 ps, largest fanout 132 (limit 32), 12 stall copies; stall_core fanout 132; stall_core slack -269.1 ps; no timed path from stall_groups[0]; no timed path from stall_groups[1]; no timed path from stall_groups[2], stall_broadcast.odb

Randomized stall
----------------

The bench run ``+test=stall +seed=3 +frames=16`` of run r7's recorded
sign-off (``build/signoff/record/bench/run.test=stall,seed=3,frames=16.log``)
prints:

.. code-block:: text

   case workload: 24 frames, running 16
   stall episodes: 3
   BENCH PASS
   SIGNOFF clock core_clk 0.909000 140697

The run drives random gaps on the input, random delays on every AXI4-Lite
channel and an output that is held, trickled and burst, with register
traffic alongside. BENCH PASS means that every output beat of the 16 frames
matched the model bit for bit, over 140,697 core_clk cycles. The three
stall episodes are output holds that
left a backlog of three frames, which the output FIFO cannot hold without
stalling the engine. The gate-level runs of the same test on the synthesized
and the final netlist passed too, from four start states each.

The log gives no count of stalled cycles in which every lane register was
checked frozen. The freeze is checked by the lane assertions in the RTL,
which are compiled into this build and stop the run at the first lane
register that changes while its stall copy is high, but they count nothing.
So run r7 shows that no asserted lane register changed while its stall
copy was high, but not how many stalled cycles were checked. The gate-level runs have no such assertions.

Scan chains
-----------

``make scan_shift`` traced the chains in run r7's final database, wrote its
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
