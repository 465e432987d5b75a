Release 1.0: the clean run
==========================

Run r10 is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit 029be44 into an empty build folder, at 8 threads on this machine
(15 cores, 48 GB), followed by ``signoff run signoff/challis_tsvad.toml
--release`` on the same build. Commit 029be44 is the release commit of
Release 1.0. It carries the flow of run r9 unchanged, and a view script
that writes the timing models with cfg_clk folded into core_clk, whose
models were committed from run r9's database before the run started.

Result
------

``make signoff`` exited 0 after 2 hours 44 minutes:

.. code-block:: text

   SIGNOFF PASS challis_tsvad: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   CHECK reset_xcheck PASS 21 control bits known for 256 cycles after rst_n 8 and cfg_rst_n 4 cycles, RTL (9 concurrent assertions left to the main bench)
   CHECK slvt_share PASS 14 of 94184 cells SLVT, 0.01% (limit 28%), final.odb
   CHECK m7_tracks PASS 1471 tracks, 0 shapes on them or signals above M7, 95579 routed signal nets, final.odb
   CHECK lef_tracks PASS 1471 of 1471 reserved tracks open, 2941 of 2941 other tracks obstructed, 0 findings, challis_tsvad.lef
   CHECK stall_broadcast PASS worst slack 118.4 ps, largest fanout 11 (limit 32), 12 stall copies, final.odb
   CHECK clock_tree PASS utilization 55.5%, core_clk at SS: insertion 302.8 to 361.0 ps, skew 58.2 ps, worst clock slew 82.4 ps, no clock-path slew limit in the SDC, final.odb
   CHECK scan_shift PASS 8 chains of 1986 to 1987 flops (15891 in all) each shift 3032 bits through, final.odb

The lock check was not applicable in this pass because the clone had no
copy of the locked limits beside it. The release pass below compared it.
The record check was not applicable because ``--record`` wrote the
figures. The file it wrote equals the committed ``runs/signoff.csv`` of run
r9 line for line.

The release pass, ``signoff run signoff/challis_tsvad.toml --release`` on
the same build (``build/signoff/release``), exited 0 after 40 minutes 47
seconds at ``-j 8`` (12.5 GB peak). It compared the lock and the record
as well:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=1462 bench_frame_latency=1517 synth_cells=82301 die_area_um2=53062 core_area_um2=52051 cell_area_um2=14743 wire_length_um=9.8115e+05 power_mw=73.838 period_ns=0.909 setup_slack_ns=0.020641 hold_slack_ns=0.010033 timed_endpoints=88157 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS challis_tsvad: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open: the pending list is empty, and no check failed in
either pass.

Repeat of run r9
----------------

Every stage summary line matched run r9's, from the scan swap (15,891
flip-flops) through placement (WNS -1.9 ps), the tree (+9.8 ps), hold repair
(94,095 cells), global routing (94,184 cells, +10.2 ps, no slew pin, no
overflow) and detailed routing (26,931, 3,653, 2,061, 39, 5, 2, 0
violations) to the ECO (6 cells to RVT, 109 to LVT and 11 to SLVT, WNS
+20.6 ps, hold +10.0 ps), whose swap list is byte for byte run r9's. Of the
92 figures in the sign-off report, 91 equal run r9's. The other is the
RTL simulation time (31.3 s against 29.4 s). The committed LEF, Liberty,
SDC and UPF equal the built ones exactly, the netlist equals run r9's, the
SPEF differs only in its date line, and the GDS differs only in the time
stamps of its library and cell headers (compared record by record). The
own checks' reports equal run r9's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r9 (stepwise)
     - Run r10 (clean)
   * - setup WNS func, SS / TT / FF
     - +20.6 / +178.2 / +250.5 ps
     - +20.6 / +178.2 / +250.5 ps
   * - setup WNS shift, SS / TT / FF
     - +3,574.4 / +3,702.4 / +3,774.0 ps
     - +3,574.4 / +3,702.4 / +3,774.0 ps
   * - hold WNS, both modes, SS / TT / FF
     - +28.0 / +19.3 / +10.0 ps
     - +28.0 / +19.3 / +10.0 ps
   * - worst slew at SS, capacitance, fanout
     - 303.5 ps, 11.0 fF, 25 func / 32 shift
     - the same
   * - IR drop VDD, VSS
     - 1.00%, 0.96%
     - 1.00%, 0.96%
   * - power at TT on the workload
     - 73.84 mW
     - 73.84 mW
   * - cells routed, SLVT
     - 94,184, 14
     - 94,184, 14
   * - routed wire, vias
     - 0.981 m, 1,048,529
     - 0.981 m, 1,048,529

Stage times and memory
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan
     - 4 min 51 s
   * - taps through hold repair
     - 11 min 22 s
   * - global routing
     - 8 min 21 s
   * - detailed routing (7 passes)
     - 76 min 21 s
   * - ECO, final stage, GDS
     - 4 min 27 s
   * - views
     - 6 min 29 s
   * - sign-off (``-j 8``)
     - 41 min 5 s
   * - own checks
     - 10 min 51 s
   * - whole ``make signoff``
     - 2 h 44 min 12 s
   * - ``signoff run --release``
     - 40 min 47 s

The largest process was detailed routing, at 36.2 GB resident (``time -v``
on make; the router's own peak is 35.3 GB, as in run r9). The router
counted 67 minutes 51 seconds and 8 hours 13 minutes of CPU time against
60 minutes 53 seconds and 7 hours 25 minutes in run r9, for the same passes
and the same result. Nothing else of the project ran beside it. In the
first 18 minutes, CI ran on another clone beside synthesis and placement.

What was not checked
--------------------

The antenna check is not applicable, since the kit has no antenna rules,
and DRC is judged on the 111 of the die's 551 windows that the command
draws. LVS traces metal and vias to the cells' pins, since the kit has no
LVS deck. The SRAM views are typical only, so every figure of a path
through an SRAM is an estimate. No timing-model check at the top was run
beyond loading both models in ``sta``.
