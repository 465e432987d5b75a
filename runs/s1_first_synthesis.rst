First synthesis and LANES
=========================

The first synthesis of the whole design at LANES = 32 (Yosys, slow-corner
LVT and RVT Liberty, ABC with an area-oriented script) gave 132,816 cells,
16,149 um2 of standard cells and 13,802 um2 of SRAM. The lanes were most of
it:

.. code-block:: text

   module                       instances     cells     area_um2
   tsvad_lane                          32     74432       8225.9
   tsvad_softmax                        1      9459       1454.8
   tsvad_requant                        1      8563        943.3
   tsvad_gru                            1      7983       1228.0
   tsvad_adder_tree                     1     10160       1142.3
   total                                     132816      29950.9

Each lane came to about 2,300 cells, where the plan assumed about 530. Two
changes followed: the lane now registers its weight byte as
four radix-4 Booth digits, so the product is four partial products in carry
save, and synthesis balances logic for delay with gate sizing. The same RTL
family then gave 82,263 cells (11,780 um2) in run p2, with 1,158 cells a lane.

LANES stays at 32. The rule is to come nearest 50,000 cells within 24 to 32
lanes, but to go below 32 only if the frame still fits 1,600 cycles. At 24
lanes each projection, GRU and gain pass takes a third more cycles, which
gives about 2,100 cycles a frame, so 24 is not allowed. At 32 the bench
measures 1,457 cycles a frame (bench run ``workload``).

The count of about 82,000 cells is 65% above the 50,000 estimate and below
the locked ceiling (100,000 planned, checked at 1.5 times). The main reasons
are the ASAP7 flip-flop, which has only an inverted output and so brings an
inverter with most of the 15,500 flip-flops, and the GRU and softmax state
(4,850 flip-flops), which the plan estimated at 3,700.
