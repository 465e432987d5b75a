First routed run
================

Run r3 is ``make signoff`` in a clean clone of commit 99bfb3a, 8 threads:
the RTL of the softmax pipeline change (commit 9ed39ce) and the flow from
synthesis through the clock tree, hold repair and global routing into
detailed routing, where it was stopped (below).

Synthesis gave 82,399 cells, 15,891 of them scan flip-flops, so the
floorplan made a core of 280.206 x 185.760 um inside a die of 282.366 x
187.920 um (13,020 um2 of cells and 14,045 um2 of SRAM at 52%). The chains
are 1,986 and 1,987 flip-flops long.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Time (s)
   * - place
     - 86,910
     - 53.8%
     - -7.1 (ideal clocks)
     - -18
     - 110
   * - cts
     - 89,911
     - 55.1%
     - -13.3
     - -21
     - 221
   * - hold
     - 101,100
     - 56.7%
     - -18.7
     - -297
     - 225
   * - global_route
     - 101,541
     - 56.8%
     - -84.0
     - -208
     - 1,509

Global routing ended with no overflow (M2 at 37% of its capacity, 25% over
all layers). Its worst setup path is the end of scan chain 7 into
``scan_out[7]``: the chain takes the top band of the core, next to the SRAM
row, so it ends some 180 um from its pin on the south edge, and its last
flip-flop, ``memory.read_data[138]``, is clocked 280 ps after the mean:

.. code-block:: text

   global_route: 101541 cells, 15323 um2 of cells, utilization 56.8%, WNS -84.0 ps, TNS -208 ps
   memory.read_data[138]$_DFF_P_/CLK  672.06 (clock network delay)
   memory.read_data[138]$_DFF_P_ -> wire3346 -> wire3342 -> wire3341 -> output305 -> scan_out[7]  -84.05
   gru.product_c[0]$_DFF_P_ -> gru.sum[17]$_DFF_P_  -30.41

The 256 read-data registers sit behind one clock gate and run along the whole
SRAM row, and their subtree clocks them up to 280 ps after the other
registers. Cloning that gate by area was tried on the placed database of this
run: 69 gate copies moved the bulk of the registers later (300 to 550 ps
against 300 to 450) without removing the late tail, so the change was not
kept.

Detailed routing did not finish. Each of its first three passes covered
the whole die and took 41 to 54 minutes at 8 threads, with up to 42.5 GB of
memory, and the violations fell slowly:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
     - Peak memory (GB)
   * - 0
     - 36,853
     - 41
     - 38.0
   * - 1
     - 6,518
     - 54
     - 42.4
   * - 2
     - 5,017
     - 43
     - 42.5

Almost all of them are on M2 and M3, and most are end-of-line keep-outs and
spacing between wires that reach cell pins:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5017.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   EOL                  0    316      0     77      0     89      0      7      0      5      0
   Metal Spacing       18    118      0    828      0    192      0     36      0     14      0
   Short                0    232      9    176      0     82      0      9      1      6      0
   eolKeepOut           0   1530      0    277      0    338      0     36      0     24      0

At that rate the router would have needed several more hours, so the run was
stopped in its fourth pass, and the ECO stages, GDS, views and the sign-off
run of ``make signoff`` were not reached. M7 carried 15,278 um of the 873,133
um of wire, and the global router had left M2 at 37% of its capacity; the
pin layers are crowded while the upper ones stay nearly empty. Two causes
can be acted on before the next run: the 11,187 hold buffers (10% of the
cells, most of them on scan inputs, which the restitch below addresses), and
the routing adjustment of 0.25 on every layer, which lets the global router
load M2 and M3 up to the pin access that the detailed router then cannot
find.

Of the 11,187 hold buffers at global routing, 7,830 drive a scan input
directly and 895 a data input; most of the other 2,462 sit inside chains
that end at a scan input. The chains are stitched by placement before the
tree, so consecutive flip-flops often hang on different gated branches, and
each step between a branch clocked early and one clocked late needs hold
delay. Stitching the chains again after the tree, in the order of the
gated branches, is the change this points to.

That restitch is now the stage ``scan_restitch``, between the tree and hold
repair. On run r3's clock tree database it cut the chain steps between two
leaves from 10,022 to 2,254 of 15,883, and the traced chains stayed whole
(``scripts/scan_shift.tcl``: 8 whole chains, no fault). The first trial
left the step from one leaf to the next unbuffered, and one scan net of
46 fF slowed a functional path to -179.8 ps, so the stage now ends with
``repair_design``. With that, hold repair on the same database gave:

.. list-table::
   :header-rows: 1

   * - After hold repair
     - Run r3
     - With the restitch
   * - endpoints failing hold before repair
     - 9,980
     - 4,283
   * - cells
     - 101,100
     - 97,224
   * - setup WNS (ps)
     - -18.7
     - -51.7
   * - setup TNS (ns)
     - -0.30
     - -1.75

The worst setup paths after the restitch run from core_clk registers into
cfg_clk ones (``stream_in.frame_ready`` to ``csr.window_state``, -47.2 ps),
which the two-corner hold repair pads for the false misses that the shared
cfg_clk latency shows. It saves some 3,900 cells of routing load for a worse
setup start, and no run has yet taken it through routing.

``runs/layout.png`` is run r3's database at global routing, drawn by
``scripts/layout_picture.py``: cell and SRAM outlines and the channel
blockages, no wires. The clock buffers of the SRAMs and some hold buffers
sit in the channels, whose blockages are soft.
