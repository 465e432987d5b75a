Release 1.1.1: interrupt events at rst_n, laid out anew
=======================================================

Cause
-----

In releases 1.0 and 1.1, IRQ_STATUS could lose FRAME_DONE or FRAME_DROPPED
when ``rst_n`` followed the event by one cycle. The control registers hold
each core_clk event pulse in a flip-flop (``done_held``, ``drop_held``)
until the cfg_clk acknowledge has sampled it, but the registered core reset
cleared the holders at once. The pulses come from registers of the
sequencer and the input stream that see the same registered reset, so the
last pulse before a reset is high in the first cycle of the reset. Its
holder was then cleared at the next edge, or never set at all, and
cfg_clk saw it only when that one cycle ended on a cfg_clk edge. The reset
sweep of ``reset_core`` reset the core only after the presence beat had
left, and compared no cfg_clk phases, so it passed.

Fix
---

``tsvad_csr`` (commit f7b4550) delays the core reset by two core_clk
cycles for the holders and clears them only while the reset and its
delayed copy are both high, from the third cycle of the reset on. A pulse
in the reset's first cycle is then held for two cycles, which always
include a cfg_clk edge, and the holders still reach 0 within every reset of
the minimum length, so the four-state reset check keeps every control
output known (``make reset_xcheck``: 21 control bits known for 256 cycles).
The two delay flip-flops sit behind the holders' clock gate, whose enable
also takes them, so they return to 0 after the reset.

The new bench run ``reset_events`` (verification plan, "Events at rst_n")
fails 8 checks on the holders of commit 277afbb, in exactly the cases
above, and passes on the mended ones.

The fix is in release 1.0's RTL, which release 1.1 carries. Rather than
two ECOs, one on each routed database, the tree now holds release 1.1's
function directly (``eco/gain_floor.patch`` applied, commit 277afbb), and
the release flow lays it out anew. Its scripts, constraints and outline are
those of release 1.0 unchanged.

Run r18, built in steps
-----------------------

Run r18 is the release flow on commit f7b4550's RTL, from an empty build
folder at 8 threads, by ``make global_route`` and then ``make views``. Its
hand-off views were committed (commit 111ec18) for run r19 to reproduce.

.. code-block:: text

   synth: 83,169 cells
   scan_swap: 15938 flip-flops swapped
   place: 87861 cells, 13828 um2 of cells, utilization 53.7%, WNS -0.4 ps, TNS -0 ps, hold WNS 18.3 ps
   cts: 89993 cells, 14458 um2 of cells, utilization 54.9%, WNS 9.8 ps, TNS 0 ps, hold WNS -42.2 ps
   hold: 95205 cells, 14837 um2 of cells, utilization 55.6%, WNS 0.4 ps, TNS 0 ps, hold WNS 13.7 ps
   global_route: 95283 cells, 14848 um2 of cells, utilization 55.7%, WNS 10.2 ps, TNS 0 ps, hold WNS 37.4 ps
   [INFO DRT-0199]   Number of violations = 26851.
   [INFO DRT-0199]   Number of violations = 3345.
   [INFO DRT-0199]   Number of violations = 2273.
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   detail_route: 567709 cells, 28138 um2 of cells, utilization 81.2%, WNS -12.2 ps, TNS -84 ps, hold WNS 32.4 ps
   eco: 6 drivers one Vt faster for slew over 288 ps
   eco: 5 cells to RVT for hold, 195 to LVT and 123 to SLVT for setup
   eco: 0 pins over the library's slew limit after the swaps
   eco: 567709 cells, 28138 um2 of cells, utilization 81.2%, WNS 23.8 ps, TNS 0 ps, hold WNS 10.0 ps

(The routed stage reports count filler in their cells and utilization.)
Detailed routing took 61 minutes at a peak of 35.1 GB. The pin placer put
every pin exactly where release 1.0 has it: the 270 signal pins of the
floorplan database equal those of release 1.0's abstract, and the built
LEF equals release 1.0's line for line.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r9)
     - Release 1.1.1 (run r18)
   * - cells at synthesis
     - 82,301
     - 83,169
   * - flip-flops
     - 15,891
     - 15,938
   * - setup WNS placed, after the tree, at global routing
     - -1.9, +9.8, +10.2 ps
     - -0.4, +9.8, +10.2 ps
   * - cells at global routing, overflow
     - 94,184, none
     - 95,283, none
   * - setup WNS after detailed routing
     - +0.1 ps
     - -12.2 ps
   * - ECO swaps: hold to RVT, setup to LVT, to SLVT
     - 6, 109, 11
     - 5, 195, 123
   * - setup and hold WNS after the ECO
     - +20.6 ps, +10.0 ps
     - +23.8 ps, +10.0 ps

The detailed route lost 22 ps on this netlist against 10 ps on release
1.0's, and the ECO's setup rounds took it back to the 20 ps margin with
more swaps, 124 SLVT cells in all (0.13% of the cells).

The own checks on run r18's final database (``make checks``) all passed,
the four-state reset check included:

.. code-block:: text

   CHECK slvt_share PASS 124 of 95283 cells SLVT, 0.13% (limit 28%), final.odb
   CHECK m7_tracks PASS 1471 tracks, 0 shapes on them or signals above M7, 96678 routed signal nets, final.odb
   CHECK lef_tracks PASS 1471 of 1471 reserved tracks open, 2941 of 2941 other tracks obstructed, 0 findings, challis_tsvad.lef
   CHECK stall_broadcast PASS worst slack 167.8 ps, largest fanout 11 (limit 32), 12 stall copies, final.odb
   CHECK clock_tree PASS utilization 55.7%, core_clk at SS: insertion 303.1 to 362.8 ps, skew 59.6 ps, worst clock slew 79.3 ps, no clock-path slew limit in the SDC, final.odb
   CHECK scan_shift PASS 8 chains of 1992 to 1993 flops (15938 in all) each shift 3032 bits through, final.odb

Sign-off was not run on run r18's build.

Run r19, the clean run
----------------------

Run r19 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 111ec18 into an empty build folder, at 8 threads. It took 2 hours 7
minutes (7,601 s): 1 hour 16 minutes for the stages, of which detailed
routing took 56 minutes (3,336 s), 38 minutes of sign-off, and 13 minutes
for the GDS, the views and the own checks. Every stage printed the same
figures as in run r18, the final DEF equals run r18's byte for byte, and
the views built equal those committed from run r18.

.. code-block:: text

   detail_route: 0 violations left
   eco: 5 cells to RVT for hold, 195 to LVT and 123 to SLVT for setup
   eco: 567709 cells, 28138 um2 of cells, utilization 81.2%, WNS 23.8 ps, TNS 0 ps, hold WNS 10.0 ps
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS challis_tsvad: 29 passed; not applicable: frozen, antenna, levels, faults, record
   CHECK reset_xcheck PASS 21 control bits known for 256 cycles after rst_n 8 and cfg_rst_n 4 cycles, RTL (9 concurrent assertions left to the main bench)
   CHECK slvt_share PASS 124 of 95283 cells SLVT, 0.13% (limit 28%), final.odb
   CHECK m7_tracks PASS 1471 tracks, 0 shapes on them or signals above M7, 96678 routed signal nets, final.odb
   CHECK lef_tracks PASS 1471 of 1471 reserved tracks open, 2941 of 2941 other tracks obstructed, 0 findings, challis_tsvad.lef
   CHECK stall_broadcast PASS worst slack 167.8 ps, largest fanout 11 (limit 32), 12 stall copies, final.odb
   CHECK clock_tree PASS utilization 55.7%, core_clk at SS: insertion 303.1 to 362.8 ps, skew 59.6 ps, worst clock slew 79.3 ps, no clock-path slew limit in the SDC, final.odb
   CHECK scan_shift PASS 8 chains of 1992 to 1993 flops (15938 in all) each shift 3032 bits through, final.odb
   make rc=0 took 7601 s

The clone stood beside the locked limits, so the lock check compared them
(2 of 2 files equal). Sign-off's figures against release 1.0's (run r10)
and release 1.1's (run r17):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r10)
     - Release 1.1 (r17)
     - Release 1.1.1 (r19)
   * - setup WNS at SS
     - +20.6 ps
     - +21.1 ps
     - +23.8 ps
   * - hold WNS at SS, TT, FF
     - +28.0, +19.3, +10.0 ps
     - +28.0, n/a, +10.6 ps
     - +32.4, +19.6, +10.0 ps
   * - worst slew at SS (limit 320 ps)
     - 303.5 ps
     - n/a
     - 287.6 ps
   * - power on the workload at TT
     - 73.84 mW
     - 74.01 mW
     - 74.07 mW
   * - IR drop VDD, VSS
     - 1.00%, 0.96%
     - 1.00%
     - 1.00%, 0.97%
   * - cells routed, SLVT
     - 94,184, 14
     - 95,035, 893
     - 95,283, 124
   * - port skew at SS, core_clk and cfg_clk
     - 13.7, 9.4 ps
     - n/a
     - 16.0, 8.6 ps
   * - bench runs, mutants caught (all, control)
     - 8 runs, 30 of 30, 17 of 20
     - 8 runs, 30 of 30, 17 of 20
     - 9 runs, 30 of 30, 17 of 20

(n/a: not taken from that run's record.)

The record that run r19 wrote went with its clone, since only the build
folder was kept. It was written again by ``signoff run
signoff/challis_tsvad.toml --record`` on run r19's build from a fresh clone
of the same commit, which gave SIGNOFF PASS with the same 29 checks and figures; it is
committed as ``runs/signoff.csv`` in commit ee12fbc. Then ``signoff run
signoff/challis_tsvad.toml --release`` on the same build, from a clone of
commit ee12fbc, passed in 31 minutes:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS challis_tsvad: 30 passed; not applicable: frozen, antenna, levels, faults

Not run here: a top-level timing of release 1.1.1's models, and a peak
memory measurement of run r19 (run r18's detailed route peaked at 35.1 GB).
