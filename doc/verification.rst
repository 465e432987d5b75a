Challis-TSVAD verification
==========================

The design is checked against a bit-exact Python model (``model/``), written
from the specification before the RTL. The model writes the test cases in
``tests/cases/``: the memory image, the register values, the input frames and
the expected output beats of each case, from ``rst_n`` on. Its own
self-check (``python3 model/test_model.py``) compares the softmax and the GRU
with floating point, checks the gain floor on the committed workload case,
and checks that the committed cases equal what the generator writes.

The top-level testbench (``tb/tsvad_tb.sv``) was written from the
specification and *Challis-TSVAD interface* alone, without the RTL or the
model's source. It drives the block as the SoC and its software would, and
never looks inside the design. The lane assertions in the RTL show every lane
register held while its stall copy is high, so every run that stalls the
engine also checks the freeze.

How the bench works
-------------------

``core_clk`` runs at ``+period_ns`` (sign-off adds 0.909). The bench drives
``cfg_clk_en`` high in every second ``core_clk`` cycle, as the SoC clock
controller does, and builds its own copy of ``cfg_clk`` from it with a latch
and an AND, like the block's clock gate. Every input changes on the falling
edge of ``core_clk`` and every output is sampled on the rising edge, so no
check depends on the order of events inside a time step. ``scan_en`` and
``scan_in`` stay low.

Each run resets both domains at their minimum lengths (8 ``core_clk`` and 4
``cfg_clk`` cycles), then loads the memories through the window as a driver
would: every row of MEM 0 to 5, and the key and value rows of the enrollment
slots that the case marks valid. Rows of slots that are not valid are left
as they are, so the engine must ignore what they hold. The registers are
written next and ENABLE last.

The AXI4-Lite master has one process for writes and one for reads. Requests
queue up in order, and the next address and data are presented while a
response is awaited. The input stream is a queue of beats, and the output
stream is compared beat by beat with the case, ``tlast`` included.

These checks run throughout every run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - ``cfg_clk_en``
     - It alternates in every cycle (an assertion, since timing is only
       signed off for that pattern).
   * - Output stream
     - Every beat equals the case. A beat is never withdrawn or changed
       before it is taken, except at ``rst_n``.
   * - Streams during ``rst_n``
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low from the cycle after
       the first edge that samples ``rst_n`` low until the edge that samples
       it high.
   * - AXI4-Lite during ``cfg_rst_n``
     - No address or data is accepted at any edge while the registered
       ``cfg_rst_n`` is applied. No response is held from the next cycle on,
       and ``irq`` is low.
   * - AXI4-Lite handshakes
     - Write address and data are accepted at the same edge. A response
       comes only for an accepted request and stays unchanged until taken.
   * - Known outputs
     - The control outputs, ``scan_out`` and every valid beat are not X
       after reset. Verilator is two-state, so the four-state reset
       simulation in Icarus is what shows X.
   * - Watchdog
     - A run fails past its cycle limit, a request not accepted or answered
       within 4,000 ``cfg_clk`` cycles, or a frame not out in time.

Runs
----

Each run is one entry of ``plusargs`` in ``design.json``:

.. code-block:: text

   +test=workload
   +test=hop +seed=2
   +test=stall +seed=3 +frames=16
   +test=reset_core +seed=5
   +test=reset_cfg +seed=7
   +test=softmax +case=one_slot
   +test=softmax +case=dominant
   +test=registers +seed=17
   +test=reset_events

``+case`` picks the case in ``tests/cases/`` (ring for ``workload``,
workload for the others) and ``+frames`` runs only the first frames of it.
The parts can also be run alone as ``+test=malformed``, ``+test=reset_both``
and ``+test=floor``. A run stops after 20 failed checks, or after
``+errors=N``.
A run prints ``BENCH PASS`` last only if all its checks passed, and
``BENCH FAIL`` with the time, the cycle and the expected and actual values
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - Case ring, 100 frames with the input always valid (except for the
       hold of each last beat under "Gain floor") and the output always
       ready, bit-exact. All 128 slots are valid with equal scores,
       and the ring of recent frames fills and wraps. GAIN_FLOOR changes
       for every frame (see "Gain floor"). Prints
       ``FIGURE frame_cycles``, the largest gap between the last output
       beats of consecutive frames, and fails above 1,600. Ends with
       FRAME_COUNT, RING_FILL = 96, FRAME_DONE and ``irq``.
     - throughput; R2, R3, R9; E1
   * - ``hop``
     - Twelve single frames with idle gaps of 50 to 600 cycles. A real hop
       of 10 ms is far too long to simulate, and a few hundred cycles
       already let the engine go idle. Each frame's last output beat must
       leave within 1,600 cycles of its last input beat; prints
       ``FIGURE frame_latency``. STATUS and RING_FILL between frames.
       Then, after ``rst_n``, malformed frames of 7, 9, 1, 15, 16, 21 and 4
       beats between good ones, one at a time and then back to back with a
       backlog and with gaps on both streams: each is dropped, sets
       FRAME_DROPPED and ``irq`` and counts in FRAME_COUNT, and the good
       frames stay bit-exact.
     - R1, R5
   * - ``stall``
     - Random gaps on the input, random delays on every AXI4-Lite channel
       (valid and ready), and an output that alternates long holds, a
       trickle near the almost-full mark and bursts. Register reads and
       writes run alongside the frames, and GAIN_FLOOR changes for every
       frame. Bit-exact; fails unless a hold left
       a backlog of three frames, which the output FIFO cannot hold without
       stalling the engine. Prints the number of stalled cycles that the
       ports show (see "Stalled cycles" below).
     - stall and freeze
   * - ``reset_core``
     - ``rst_n`` alone, then both resets together, each at its minimum
       length: at random points of the traffic (frame position, FIFO levels,
       output holds, both ``cfg_clk`` phases), during a stall, in each cycle
       around a window write and a window read, around a register write and
       read, and in each cycle around a frame's last output beat. After each
       reset the case starts again from frame 0, the first beat waits at the
       port, FRAME_COUNT and RING_FILL are 0 and the registers are kept (or
       at their reset values when ``cfg_rst_n`` was applied too). A long
       ``rst_n`` shows CORE_RESET and refuses a window write. GAIN_FLOOR
       holds a floor of 2,000 to 30,000 throughout.
     - R4, R5, R6, S4
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone at random points with register traffic in flight,
       during a stall, in each cycle around a frame start for both
       ``cfg_clk`` phases, around window and register accesses. Every
       register returns to its reset value, the frame in flight finishes
       bit-exact with its copied scales and floor, no other frame starts
       until ENABLE is set again, and FRAME_DONE still works afterwards.
     - S3, S4
   * - ``softmax`` (case one_slot)
     - No enrollment slot valid, so the first frame after ``rst_n`` has a
       single valid slot and p = 65,532, the largest the Newton step gives.
       Bit-exact.
     - R3
   * - ``softmax`` (case dominant)
     - One slot's score far above all others. Bit-exact.
     - R3
   * - ``registers``
     - Reset values, read and write of every register, byte strobes, RW1C,
       ``addr[1:0]`` ignored, SLVERR and a read of 0 for unlisted offsets,
       writes to read-only registers, window read-back of rows, WIN_CMD with
       low strobes, MEM above 9, WIN_CMD while enabled and while busy, a
       write and a read of one register accepted at one edge, each channel
       completing while the other's response is held, FRAME_READY, BUSY and
       IDLE, the interrupt with IRQ_ENABLE, FRAME_COUNT, ENABLE cleared
       during a frame, scales and ENROLL_VALID written during a frame, the
       output FIFO reaching its almost-full mark as a frame ends, and
       FRAME_DONE cleared in each cycle around its event. Then GAIN_FLOOR
       (see "Gain floor").
     - S1, S2, S3; E1, E3
   * - ``reset_events``
     - ``rst_n`` first sampled low at each edge from a frame drop to four
       edges after it, and from four edges before to four edges after the
       edge that takes the presence beat, in both ``cfg_clk`` phases. See
       "Events at rst_n".
     - interrupt events

Together the nine runs took 30.6 s in the sign-off bench check of commit
a82218f, with a layout run beside it. Each run
spends about 75 us of simulated time loading the memories, since every
AXI4-Lite write takes four ``cfg_clk`` cycles and a row takes five writes.
The load is most of the time of the short runs, so related checks share a
run.

Stalled cycles
~~~~~~~~~~~~~~

The lane assertions check every lane register in each cycle in which its
stall copy is high, but the bench cannot see the stall itself. In the
``stall`` run it therefore counts only the cycles in which the interface
leaves the engine no choice but to stall, and prints that count as
``stalled cycles shown at the ports``. It is a lower bound.

The proof comes from FRAME_COUNT reads taken during an output hold, while
the next frame is already wholly in the input FIFO. The engine must be
stalled in two cases:

- A read shows that the computed frames leave 20 or more beats untaken, so
  the next frame runs into the almost-full mark as soon as it starts. The
  count starts 8 cycles after the edge that accepted the read, to cover the
  registered flag, the frame start and the stall copies.
- Two reads in the same hold return the same count more than 1,608 cycles
  apart. A frame takes at most 1,600 cycles, so the engine has been stalled
  since 1,608 cycles after the first of them.

In both cases the count ends at the next beat taken, because until then the
FIFO cannot drain and the stall cannot drop. For example, a hold that
begins with 14 beats of frame 0 taken and frames 1 and 2 waiting lets
frame 1 finish at exactly 20 beats, and frame 2 then stalls in its first
cycles, so a FRAME_COUNT read of 2 proves the stall.

Where requests meet
-------------------

Every row of the table "Where requests meet" in *Challis-TSVAD interface* has
a check:

.. list-table::
   :header-rows: 1
   :widths: 45 25

   * - Case
     - Run
   * - Write and read of one register accepted in one cycle
     - ``registers``
   * - Write and read channels independent, address and data together
     - ``registers``, every run
   * - WIN_CMD while enabled, busy or in ``rst_n``
     - ``registers``, ``reset_core``
   * - CTRL.ENABLE cleared during a frame
     - ``registers``
   * - SCALE, GAIN_FLOOR or ENROLL_VALID written during a frame
     - ``registers``, ``workload``, ``stall``
   * - GAIN_FLOOR written with some byte strobes low
     - ``registers``
   * - Output FIFO almost full while a frame runs
     - ``stall``, ``registers``
   * - Output FIFO almost full while the engine is idle
     - ``registers``
   * - IRQ_STATUS bit cleared in the cycle its event occurs
     - ``registers``
   * - ``rst_n`` asserted, during a window access
     - ``reset_core``, ``reset_events``
   * - ``cfg_rst_n`` asserted, during a window write
     - ``reset_cfg``, ``reset_core``
   * - Both resets together
     - ``reset_core``
   * - First access after a reset ends
     - ``reset_core``, ``reset_cfg``

Where the interface leaves a choice to the design, the bench accepts either
outcome and checks only what must hold:

- A window access whose request is taken within 4 ``core_clk`` edges of the
  first edge that samples ``rst_n`` low may see the reset or not, since the
  block captures the pin in a register and the control port moves on
  ``cfg_clk`` edges. Taken later and before the reset ends, it must get
  SLVERR and change nothing. A response formed 4 edges or more into the
  reset must be SLVERR. A write answered SLVERR leaves its row wholly old or
  wholly new, and a read answered SLVERR leaves WIN_DATA as it was.
- A request taken after the edge that samples the reset high must be
  handled normally: OKAY and the right data.
- When fewer than 20 beats are waiting as a frame produces its output, the
  output FIFO must let the frame end. With more, the frame may stall on its
  last beats; the window must then refuse access until it ends.
- Once a frame's last beat has left the block, a following ``rst_n`` must
  not lose its FRAME_DONE. Whether a frame whose presence beat is still in
  the output FIFO counts as done is not seen at the ports, so there the
  bench requires only that both ``cfg_clk`` phases agree and that a later
  reset never loses a bit that an earlier one kept.

Events at rst_n
---------------

IRQ_STATUS must record every frame-done and frame-dropped event up to and
including the first edge that samples ``rst_n`` low, in either ``cfg_clk``
phase. The run ``reset_events`` drops a 2-beat frame and a 10-beat frame
(tlast late) with the input FIFO empty, so the edge that takes the tlast is
known in advance, and samples ``rst_n`` low first at that edge and at each
of the four after it. For FRAME_DONE a calibration frame in each phase gives
the edge T that takes the presence beat, and the reset is then first
sampled at T - 4 to T + 4. Each reset is 8 cycles long, and 40 cycles after
it IRQ_STATUS and ``irq`` are checked, with IRQ_ENABLE set for the bit.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sweep
     - Holders cleared at the first reset edge (commit 277afbb)
     - From the third reset cycle (commit f7b4550)
   * - FRAME_DROPPED, 2 or 10 beats, drop on a ``cfg_clk`` edge
     - lost at offset 0, set at 1 to 4
     - set at 0 to 4
   * - FRAME_DROPPED, 2 or 10 beats, drop between ``cfg_clk`` edges
     - lost at 0 and 1, set at 2 to 4
     - set at 0 to 4
   * - FRAME_DONE, T on a ``cfg_clk`` edge
     - set at 1 to 4, lost at 0
     - set at -1 to 4
   * - FRAME_DONE, T between ``cfg_clk`` edges
     - set at 0 to 4
     - set at -1 to 4

On the older holders the run ends BENCH FAIL with 8 failed checks, while
``reset_core``, ``reset_cfg``, ``registers`` and ``hop`` pass on them. The
run passes on the current RTL with seeds 1, 2 and 3. It checks ``irq`` only
40 cycles after the reset, uses only the minimum ``rst_n`` length without
``cfg_rst_n``, and keeps the output always ready.

Results and open points
-----------------------

With the current RTL every run passes. The figures below come from the
sign-off of run r19, the clean ``make signoff`` of commit 111ec18, whose
bench, coverage, mutant and gate-level checks ran this testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - ``frame_cycles``
     - 1,462
     - 1,600
   * - ``frame_latency`` (run ``hop``)
     - 1,517
     - 1,600
   * - stalled cycles shown at the ports (run ``stall``, seed 3)
     - 30,808 in 3 episodes
     - none
   * - line coverage
     - 99.2% (1,261 of 1,271)
     - 90%
   * - branch coverage
     - 98.2% (483 of 492)
     - 90%
   * - mutants over all modules
     - 30 of 30 (2 more proved equivalent)
     - 26 of 30
   * - mutants in control logic
     - 17 of 20 (1 more proved equivalent)
     - 14 of 20
   * - gate-level runs
     - all nine runs pass on the synthesized and on the routed netlist,
       each from four start states
     - every run

The nine runs took 148 s in that sign-off's bench check. For release 1.0's
bench, a scratch build that also recorded the stall copy of lane group 0
(not kept) showed that every cycle counted in run ``stall`` was stalled
(20,565 of 23,242 stalled cycles in that run), and the same held for stall
seeds 1, 2, 4, 5 and 6. That build was not made again with the gain floor.

Surviving mutants
~~~~~~~~~~~~~~~~~

Three control mutants survive, and we judge all three equivalent at the
ports. The mutant check could not decide them within its proof time on a
design of this size, so they stay listed as survivors with the reasons
below.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Mutant
     - What changes inside
     - Why no port shows it
   * - ``rst`` dropped from the clock-gate enable of softmax score slot 65
     - The slot keeps its old value through ``rst_n`` instead of loading
       whatever is on the store's write bus.
     - The slot registers have no reset, and the interface gives the score
       store no state after ``rst_n``, so its value is arbitrary either way.
       Every frame writes all 128 slots with its scores before the sweep
       reads any of them, and a frame cut by ``rst_n`` is abandoned, so the
       next frame starts again from its score writes.
   * - Window flag of the first K SRAM (``window & ~rst``) stuck at 1
     - That macro's chip enable and command register no longer follow the
       stall. Without a stall nothing changes, because the enable is the
       command's request bit either way.
     - The stall is raised only while the output FIFO holds 20 beats and a
       frame runs, and only a frame's gains and presence fill the FIFO. A
       frame's tail overlaps the first query pass of the next frame and
       nothing later, and a stall freezes both, so a frame can be stalled
       only in that pass or in its own gain passes and tail. The K pair is
       written in the second key pass and the first value pass (about 240
       and 300 cycles into a frame) and read in the score pass (from cycle
       392), so no K command is in flight while the stall is high. Window
       accesses run only while the engine is idle, when the stall is low,
       and bypass the stall anyway.
   * - Engine request of the K pair stuck on
     - The K SRAMs read the engine's read address in every cycle.
     - A read changes no row. The read select takes K data only in the
       cycle after a K read that the sequencer or the window asked for, and
       that read's command is the same in both designs. The extra read that
       follows a window read changes the macro's output only at the edge at
       which the read data register takes the row, so the register still
       gets the row. Only the power changes.

We tried to catch each of them with sequences taken from the interface
specification, in a scratch testbench mode run on the RTL and on three
copies of it, each with one of the changes made by hand:

- window writes and reads of K rows (MEM 6 and 7) requested 4 to 20
  ``core_clk`` cycles after ``rst_n`` went low, so that they were taken from
  one cycle before the reset ended (SLVERR) to 15 cycles after it, the first
  ``cfg_clk`` edge after it included (OKAY, and the row read back);
- eight window writes and reads of random K rows with the output FIFO at
  its almost-full mark and the engine idle;
- ``rst_n`` at 33 points from 150 to 886 cycles after a frame's last input
  beat, across the K ring writes and the score pass, each followed by two
  frames from frame 0, bit-exact.

The mode passed on the RTL and on all three copies (seeds 11 and 12), as the
reasons above predict, so it was not added to the bench. The standard eight
runs and six more (``stall`` with seeds 1, 2 and 4, ``reset_core`` with seed
1, ``reset_both`` and ``malformed``) also passed on each copy. Monitors in a
further scratch build, not kept, showed over those fourteen runs that the K
pair's stall copy was high in up to 33,420 cycles of a run and never while a
K command was pending, and that slot 65 was read up to 300 times in a run
and never after ``rst_n`` before it had been written.

Gain floor
----------

Release 1.1 adds GAIN_FLOOR. The cases in ``tests/cases/`` were not
regenerated and still hold the model's gains with no floor. Because the gains
never feed back into the GRU state, the bench applies max(gain, FLOOR) itself
to the 64 gains of each frame, with the floor that the frame copied at its
start, and compares the result bit for bit. The presence beat is compared as
it stands. The model's self-check shows on the committed workload case that
its own floor is exactly this rule: floors 0 and 1 (also written as 0x8000,
0xFFFF_8000 and 0xFFFF_8001) give the release 1.0 vectors bit for bit,
floors 2, 3,277, 14,464, 32,766 and 32,767 change exactly the gains below
them (3,277 clamps 148 of 1,536), 32,767 sets every gain to 32,767, and the
presence never changes.

The bench cannot see a frame start, so it knows the floor of each frame in
one of three ways:

- A floor written while the engine is idle applies to every frame queued
  after it.
- In ``workload`` and ``stall`` the floor changes for every frame. The last
  input beat of frame k+1 is held back until frame k has started and the
  floor of frame k+1 has been written. Frame k has started once a STATUS
  read, accepted 16 or more cycles after frame k's last beat, shows
  FRAME_READY clear, since frame k+1 is not yet whole. The held beat goes
  16 cycles after the write response. Frame k+1 then waits whole in the
  input FIFO while frame k computes its last gains, which is the E1 case
  in every frame. The held beat goes a few tens of cycles after frame k
  has started, long before frame k+1 can start, so the throughput figure
  does not change.
- Where a frame may start on either side of a floor write (a new floor
  written at a random point just before ``rst_n``), either floor is
  accepted, but all 16 gain beats of the frame must match the same one.

The random floors are 0, 1 or 0x7FFF, any value, or most often a floor near
one of the frame's own gains: one above or below it, or 1 to 2^i away for a
random i. A fault in bit i of the clamp's comparison shows only on a gain
within 2^i of the floor, and a floor one away from a gain shows such a fault
in most bits of that gain's lane. Bits 31:15 of the write are random half of
the time. The first six frames of ``workload`` get 0xFFFF_FFFF, 0x8000,
3,277, 1, 0x7FFF and 0xFFFF_8000.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Case
     - Run
     - Check
   * - FLOOR 0, 1, a mid value, 0x7FFF and 0x8000 on computed frames
     - ``workload``, ``registers``
     - ``workload`` as above. ``registers`` sends six single frames from
       frame 0 of case workload with 1, 0x8000, 0x7FFF, 2, 0xFFFF_8CCD and
       0xFFFF_FFFF. Band 63 of these frames is 1 or 32,767, so floors 1, 2
       and 0x7FFF meet a gain of their own value.
   * - E1, floor written in frame N while frame N+1 waits
     - ``registers``, ``workload``, ``stall``
     - In ``registers``, frames N and N+1 are queued together from idle, and
       the new floor is written 100 to 400 cycles after STATUS shows BUSY.
       A STATUS read then shows BUSY and FRAME_READY, and FRAME_COUNT shows
       that frame N has not finished. Frame N's 64 gains must keep the old
       floor and frame N+1's take the new one, for the pairs 0 then 0x7FFF,
       0x7FFF then 0, 3,277 then 20,000, and 24,000 then 1.
   * - Floor written during a single frame
     - ``registers``
     - A random value is written during the frame of "scales and enrollment
       written during a frame", and the frame keeps the old floor.
   * - E3, register value and reset
     - ``registers``
     - Reset value 0. Writes of 0x7FFF, 0x8000, 0xFFFF_FFFF, 0xFFFF_8000,
       1, 0xFFFF_0CCD and a random value read back as the value ANDed with
       0x7FFF, with bits 31:15 read as 0 and the response OKAY. Writes of all
       ones to the unlisted offsets (0x01C among them) leave it unchanged.
       Offset 0x060 replaces 0x018 in the list of unlisted offsets.
   * - Byte strobes
     - ``registers``
     - Strobes 0001, 0010, 0100, 1000 and 0000 alone, with every byte of the
       write different from the register and bit 15 set, then seven random
       strobes, each read back.
   * - ``cfg_rst_n`` alone
     - ``reset_cfg``
     - A floor of 2,000 to 30,000 is set. After ``cfg_rst_n`` at random
       points of the traffic, during a stall and around a frame start,
       GAIN_FLOOR reads 0, the frame in flight finishes with its copied
       floor, and the frames held back take the new floor written with
       ENABLE.
   * - ``rst_n`` alone
     - ``reset_core``
     - A new floor is written at a random point just before each ``rst_n``
       in traffic. GAIN_FLOOR keeps it and the frames from frame 0 use it.
       A floor written while a long ``rst_n`` is applied is used by the
       frames after it.
   * - Both resets together
     - ``reset_core``
     - GAIN_FLOOR reads 0 afterwards, and the restarted frames take the
       floor written with ENABLE.
   * - Floor random per frame
     - ``workload``, ``stall``
     - As above; in ``stall`` with the random stalls, gaps and register
       traffic of that run, which also reads GAIN_FLOOR (OKAY, bits 31:15
       zero).

Results
~~~~~~~

The floor checks were first run on release 1.1's patched tree, in a
sign-off run of design and bench (run benchG) and in one that added coverage
and mutants (run benchG2). The figures of the whole bench are under
"Results and open points". Those of the floor alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Run
   * - gains clamped, and at or above a floor of 2 or more
     - ``workload`` 2,373 and 2,363, ``stall`` 490 and 406,
       ``registers`` 358 and 218
     - benchG
   * - coverage of the floor logic
     - no uncovered line or branch
     - benchG2

Two mutants of the draw fall in the floor logic and both are caught: the
reset value of FLOOR[8] inverted (by ``reset_cfg``) and bit 2 of the gain
stuck at 0 in the comparison of beat lane 1 (by ``stall``). The second one
survived a first run of the check, in which the random floors were one of
the frame's gains or one above it. It shows only with a floor 1 to 3 below a
gain of that lane whose bit 2 is set, and it led to the floors near a gain
described above. The stalled-cycle count of run ``stall`` depends on the traffic, which the
floor writes and the held beats change, so it is not release 1.0's 20,565.

The new checks were also run outside sign-off, with Verilator built as the
bench check builds it, on release 1.0's RTL and on scratch copies of the 1.1
RTL with one fault each. None of these copies is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Runs that fail, of ``floor``, ``registers``, ``workload``, ``stall``,
       ``reset_core`` and ``reset_cfg``
   * - Release 1.0 (no GAIN_FLOOR)
     - All six, first on the SLVERR of 0x018. With the limit lifted
       (``+errors=100000``), ``floor`` fails 127 checks: besides the
       SLVERR, every frame with a floor above some of its gains, among them
       frame N+1 of the pairs 0 then 0x7FFF and 3,277 then 20,000, and
       frame N of the pairs 0x7FFF then 0 and 24,000 then 1.
   * - One floor copy, taken at frame start (E1)
     - ``floor``, ``registers``, ``workload``, ``stall``: gains 16 to 63
       of frame N leave with the floor of frame N+1.
   * - No copy, the clamp reads the register
     - ``floor``, ``registers``, ``workload``, ``stall``, and ``reset_cfg``
       (the frame in flight loses its floor at ``cfg_rst_n``).
   * - ``rst_n`` clears GAIN_FLOOR
     - ``reset_core``, ``reset_cfg``
   * - ``cfg_rst_n`` leaves GAIN_FLOOR as it was
     - ``reset_core`` (both resets), ``reset_cfg``
   * - Strobes of bytes 0 and 1 swapped, or ignored
     - ``registers``
   * - Presence beat clamped too
     - All six
   * - A gain one below the floor left as it is
     - ``floor``, ``registers``, ``workload``, ``stall``
   * - FLOOR[14] lost in the clamp
     - All six
   * - Bit 2 of the gain stuck at 0 in the comparison of lane 1
       (mutant 19 of the draw)
     - ``stall``
   * - Read-back of GAIN_FLOOR lost
     - ``registers``, ``reset_core``
   * - A read of 0x018 answered SLVERR
     - ``registers``, ``stall``, ``reset_core``, ``reset_cfg``
   * - A write of 0x018 answered SLVERR
     - All six

Own checks
----------

``scripts/checks.mk`` holds the project's checks of what the sign-off does
not measure: a four-state reset simulation in Icarus (no control output
unknown after reset), the SLVT share, the reserved M7 tracks, the stall and
broadcast nets at SS, the clock tree figures, and a scan shift simulation.
Each has a target that plants a fault in a scratch copy and passes only when
the check fails on it.

The scan shift simulation traces every chain in the database from
``scan_in[N]`` through each flip-flop's SI and QN to ``scan_out[N]``, and
fails on a broken chain, a fork, a loop, a scan flip-flop on no chain or
lengths more than one flip-flop apart. It then writes the netlist and shifts
3,000 random bits and a 32-bit tail through all eight chains at once in
Verilator, with ``scan_en`` high, both resets inactive and ``cfg_clk_en``
low, so the cfg_clk gate must be opened by ``scan_en``. Each stage inverts,
because the ASAP7 scan flip-flop has only QN. The kit's sequential models
update QN in the same step as the gated clocks rise, which shifted some
chains two stages at once, so the simulation uses the project's own
zero-delay models of the scan flip-flops and clock gates
(``sim/asap7_scan_cells.v``) with the kit's combinational models. Verilator
is two-state, so an unknown value in a chain is not seen there, though a
port with two drivers is. The bad case moves one SI in chain 3 and ties one
scan enable low in chain 6.
