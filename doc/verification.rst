Challis-TSVAD verification
==========================

The design is checked against a bit-exact Python model (``model/``), written
from the specification before the RTL. The model writes the test cases in
``tests/cases/``: the memory image, the register values, the input frames and
the expected output beats of each case, from ``rst_n`` on. Its own
self-check (``python3 model/test_model.py``) compares the softmax and the GRU
with floating point and checks that the committed cases equal what the
generator writes.

The top-level testbench (``tb/tsvad_tb.sv``) was written from the
specification and the interface, without the RTL. It drives the block as the
SoC and its software would: it loads every SRAM row through the memory
window, writes the registers, streams frames and compares every output beat
with the case. It never looks inside the design. The lane assertions in the
RTL show every lane register held while its stall copy is high, so a run
with stalls also checks the freeze.

Runs
----

Each run is one entry of ``plusargs`` in ``design.json`` and ends with
``BENCH PASS`` only if all its checks passed. Together the eleven runs take
about 37 s of simulation in the sign-off build.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - 24 frames with input always valid and output always ready, bit-exact;
       prints ``FIGURE frame_cycles``, the largest gap between the last
       output beats of consecutive frames, and fails above 1,600
     - throughput, function
   * - ``hop``
     - single frames with idle gaps of 50 to 600 cycles (a real 10 ms hop is
       too long to simulate); each frame's last output beat within 1,600
       cycles of its last input beat; STATUS between frames
     - plan review R1
   * - ``stall``
     - random gaps on the input, random output holds, random delays on every
       AXI4-Lite channel, register traffic alongside; bit-exact; fails unless
       the engine was stalled at least once
     - stall and freeze
   * - ``reset_core``
     - rst_n at the minimum length at random points of the traffic, during a
       stall, in each cycle around a window read and write, and an access in
       the first cycle after it ends
     - R4, R5, R6
   * - ``reset_cfg``
     - cfg_rst_n alone at random points, around a frame start in both
       cfg_clk phases, and around window accesses; the frame in flight
       finishes bit-exact
     - S3, S4
   * - ``reset_both``
     - both resets together, as above
     - R4, R6, S4
   * - ``malformed``
     - frames of 7, 9 and other lengths between good frames: dropped,
       FRAME_DROPPED and irq, drop count, later frames bit-exact
     - R5
   * - ``softmax`` (cases one_slot, dominant, ring)
     - one valid slot, one score dominant by more than 17 powers of two, and
       all 128 slots valid with equal scores
     - R3
   * - ``registers``
     - reset values, read and write of every register, byte strobes, RW1C,
       SLVERR for unlisted offsets and for window accesses while enabled or
       busy, window read-back, MEM above 9, the interrupt, FRAME_COUNT and
       STATUS, scales and ENROLL_VALID written during a frame, a read and a
       write accepted at one edge
     - S2, S3

Every run also checks that ``cfg_clk_en`` alternates, that the control
outputs are known after reset, and that no stream beat is withdrawn before
it is taken.

Not covered yet
---------------

- No run holds the output FIFO at exactly the almost-full mark as a frame
  ends, with the engine then disabled and the window used (plan review S1).
- Mutants: the bench catches all 30 drawn over the modules and 16 of 20 in
  control logic. The survivors are a lost reset in a softmax slot's
  clock-gate enable, the window flag of an SRAM wrapper held high through
  rst_n, a pair's write request stuck on, and the softmax request-activity
  enable stuck on. Each needs a test that shows it.
- Coverage and the gate-level runs have not been made on the whole design.

Own checks
----------

``scripts/checks.mk`` holds the project's checks of what the sign-off does
not measure: a four-state reset simulation in Icarus (no control output
unknown after reset), the SLVT share, the reserved M7 tracks, the stall and
broadcast nets at SS, and the clock tree figures. Each has a target that
plants a fault in a scratch copy and passes only when the check fails on it.
