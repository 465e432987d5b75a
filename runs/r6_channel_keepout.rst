SRAM channels kept empty
========================

Run r6 is the first whole ``make signoff`` from a clean clone (commit
a2fb901, 8 threads). It carries the fixes for run r5's open sign-off items.

Causes and fixes
----------------

Every one of run r5's 15 slew pins lay on a net with a cell in an SRAM
channel. The channels had a soft blockage, which the global placer ignores
and the detailed placer and the repair commands may fill, and 2,335 cells
sat in them after placement, 2,856 after routing (256 AO222 and 256 AO221 of
the read multiplexer, 170 read-data flip-flops, 1,978 buffers). Between two
rows of SRAM pins on M4 such a net had no way out of the channel but down
it and under the SRAM row on M2 and M3:

.. code-block:: text

   net2952  wire2961/Y (143.964, 132.84) -> wire2960/A (187.92, 131.76)
            routed down to y = 75 um and back up, about 150 um
   slew at wire2960/A: 59.5 ps with placement parasitics, 357.2 ps with the routed SPEF

The channels are now hard blockages with no rows. The blockage alone did
not hold: global placement left 444 cells in the channels and detailed
placement then failed (``DPL-0036``), so the taps stage removes the 1,560
row pieces in the channels with their end caps. The floorplan check now
fails on a soft channel blockage or a cell in a channel, and was seen to
fail on run r5's placement (2,335 cells in the five channels). It reads
the detailed placement in CI, because global placement still lets a few
cells overlap a channel.

With the channels empty, the wire-length placer put part of the read
multiplexer in the free strip west of the SRAM row (``_115247_`` at x =
30.8 um, y = 172.8 um, with inputs from SRAMs at x = 59, 103 and 190 um),
and ``memory.select_macro`` to ``memory.read_data`` missed setup after
legalizing. Trials at 6 threads on the same netlist, stages floorplan to
place (scratch build):

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS at place (ps)
     - TNS (ns)
     - Cells
   * - soft channels (run r5)
     - +3.6
     - 0
     - 86,887
   * - empty channels, wire length
     - -80.5
     - -0.711
     - 86,880
   * - same, second setup repair after legalizing
     - -39.2
     - -0.251
     - 86,882
   * - empty channels, timing-driven, second repair
     - 0.0
     - 0
     - 83,724

Global placement is now timing-driven (8 minutes against 1.5) and the place
stage repairs setup once more after legalizing.

The two scan-enable leaves at 34 loads came from the tree stage, whose
clock-gate clones join the scan-enable leaf of their registers. The scan
restitch now splits any leaf over 32 into two buffers on the same parent.
The hold miss from ``scan_in[6]`` was on a path that the hold stage had
repaired to its 15 ps margin, so the hold stage now gives the input ports
15 ps more.

The first clean run stopped in the scan restitch, where the legalizer could
not place one repair buffer (``DPL-0036`` on ``wire10813``): repair had put
it over the SRAM row, and with no rows in the channels the nearest site lay
beyond the legalizer's default reach of 100 rows (27 um). Every stage now
legalizes with a reach of 100 x 90 um, and run r6 started again from a clean
clone of commit a2fb901.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r5
     - Run r6
   * - global placement (s)
     - 75
     - 913 (timing-driven)
   * - placed cells, WNS (ps)
     - 86,887, +3.6
     - 83,722, +0.4
   * - WNS after the tree stage (ps)
     - +11.4
     - -136.1
   * - scan-enable leaves split
     -
     - 2
   * - hold buffers
     - 5,284
     - 5,275
   * - cells, utilization at global routing
     - 94,465, 55.8%
     - 92,045, 54.9%
   * - global routing overflow, wire length
     - 0, 1.068 m
     - 0, 1.150 m
   * - setup WNS, TNS after global routing repair
     - -7.1 ps, -0.007 ns
     - -82.0 ps, -0.736 ns
   * - detailed routing: passes, time, peak memory
     - 7, 57 min, 36.8 GB
     - 8, 72 min, 36.8 GB
   * - ECO swaps to LVT (setup), to RVT (hold)
     - 37, 1
     - 350, 2

After the tree the worst paths are the SRAM reads:
``memory.pairs[4].macros[1].sram.macro`` to ``memory.read_data[159]``
(-136.1 ps) and ``memory.select_macro[1]`` to ``memory.read_data[166]``.
The register and SRAM clock arrivals are as balanced as in run r5 (SRAM
clock pins 400.4 to 415.9 ps, read-data registers 380.9 to 406.3 ps, latest
arrival with placement parasitics), so the loss is in the data path: the
read multiplexer's two levels now sit apart, and one path has 225 ps in a
single repeated wire between them. The global-routing repair reached
-24.2 ps on the first route's parasitics and -82.0 ps after the whole design
was routed again. A scratch trial of a second repair and a third route on
the same database reached +10.7 ps before and -91.3 ps after that route, so
it was not taken. The wire grows by 8% because nets now go round the
channels.

Sign-off
--------

``make signoff`` ran the whole sign-off on the final database (46 minutes
at ``-j 8``, no ``--record``):

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.063362 ns, memory.select_macro[1]$_DFF_P_/QN to
                      memory.read_data[164]$_DFF_P_/D; 6 of 35043 endpoints miss, by 0.2703 ns in all
   OPEN  electrical   slew/func/SS: 63 pins over; worst scan_en_tree_2_8/A 0.7442 ns (at most 0.32)
   FAIL  rtl          1336 of 15877 registers' next states differ from the RTL
   PASS  ir, drc, lvs, routing, power, gatesim, equiv, clocks, mutants, coverage
   SIGNOFF FAIL challis_tsvad (not signed off): 24 passed; failed: rtl, rebuilt, record; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r5
     - Run r6
   * - setup WNS at SS (sign-off)
     - +1.0 ps
     - -63.4 ps (6 endpoints, func)
   * - hold WNS (sign-off, worst corner)
     - -4.5 ps at FF
     - +5.1 ps
   * - pins over 320 ps slew at SS, TT, FF
     - 15, 2, 2
     - 63, 42, 35
   * - fanout over 32 (shift)
     - 2
     - 0
   * - IR drop VDD, VSS
     - 1.22%, 1.20%
     - 1.03%, 1.09%
   * - power at TT
     - 73.65 mW
     - 73.77 mW
   * - routed wire (sign-off)
     - 0.855 m
     - 0.960 m
   * - stall and broadcast worst slack
     - 146.8 ps
     - 81.8 ps

The input hold guard and the scan-enable split did what they were for:
hold is met at every corner and mode, and no driver is over 32 loads. The
empty channels did not. With no room at the SRAM pins, placement put part
of the read multiplexer and its buffers in the strips west and east of the
SRAM row, so their nets cross the die: ``_115216_`` at (29.6, 170.1) um
drives ``wire10570`` at (98.7, 101.8), and ``place8239`` at (22.7, 135.3)
drives ``place8238`` at (103.6, 98.3). The worst slew pin is the input of
a scan-enable tree buffer in the east strip, ``scan_en_tree_2_8`` at
(250.9, 178.7), whose driver at (130.3, 100.2) feeds nine buffers over
the die (744.2 ps). The read paths lost 63 ps. The RTL
comparison reported 1,336 registers (``requant.step[0]``,
``gru.input_band[0]`` among them) as unmatched or differing, though
gate-level simulation and equivalence passed and the same registers exist
in the netlist by name; run r5 had none. The cause was not found. The
rebuilt check compared run r6's views with run r5's committed ones, and
the record check its figures with run r5's, so both failed as expected.

Every own check passed on run r6's final database: SLVT 0 of 92,045 cells,
no metal on the 1,471 reserved M7 tracks, stall and broadcast worst slack
81.8 ps with fanout 13, scan shift of 3,032 bits through all eight chains,
clock insertion 355.1 to 419.1 ps at SS (skew 64.0 ps), and the four-state
reset run. The whole ``make signoff`` took 3 hours 9 minutes and failed, as
it must while sign-off fails.

The placement scripts went back to run r5's in the next commit; the
scan-enable split and the input hold guard stay.
