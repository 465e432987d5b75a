SRAM channels kept empty
========================

Run r6 is the first whole ``make signoff`` from a clean clone (commit
9fa7a44, 8 threads). It carries the fixes for run r5's open sign-off items.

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
