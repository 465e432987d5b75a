Plan review
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through it
later. Each row gives the failing case as it stood in the plan, its severity,
what the design does about it, and the test or run that covers it. Bench runs
are named as in *Challis-TSVAD verification*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The input FIFO's almost-empty flag raised the global stall, so the
       last beats of a frame waited for the next hop, 10 ms later, and the
       last frame of a stream never left. A sustained workload cannot show
       it.
     - serious
     - The input FIFO never stalls a running frame. A frame starts only when
       it is whole in the FIFO, which holds two; the stall comes from the
       output FIFO alone.
     - bench run ``hop``: each frame's gains leave within 1,600 cycles of
       its last input beat
   * - R2
     - The GRU candidate summed the context and state products in one
       accumulator, so r could not reach the state part alone, and INT8 and
       Q1.15 products shared one scale.
     - serious
     - Each gate has a context part and a state part with scales of their
       own; r multiplies the state part of n only; n has its own recurrent
       bias.
     - bench run ``workload`` bit-exact against the model; the model's GRU
       against a floating-point GRU in the model self-check
   * - R3
     - With one valid slot or one dominant score, p = 1.0 wrapped to -1.0 on
       the 17-bit operand; a sigmoid reaching 1.0 wrapped Q1.15.
     - serious
     - p saturates at 0xFFFF; the sigmoid tops out at 32,767 and tanh at
       +-32,766; exponents keep a 17th bit.
     - bench runs ``softmax`` (cases one_slot and dominant) and ``workload``
       (ring case, all 128 scores equal)
   * - R4
     - Synchronous resets could not reach registers behind closed clock
       gates; rst_n during a stall left the stall copies at 1 and the old
       frame resumed.
     - serious
     - Each domain's registered reset opens every clock gate of the domain;
       the stall copies are held at 0 during rst_n.
     - bench run ``reset_core`` (rst_n alone and with cfg_rst_n, during a
       stall and at random points); the four-state reset simulation
   * - R5
     - Framing by beat count shifted every later frame after a cut or
       malformed frame, with no error.
     - serious
     - Frames are delimited by tlast; a frame whose tlast is not on its
       eighth beat is dropped whole with an error bit and the interrupt.
     - bench runs ``hop`` (malformed frames of 7, 9 and other lengths) and
       ``reset_core``
   * - R6
     - rst_n during a window access lost a write behind an OKAY, or left a
       read without a response.
     - serious
     - An access in flight at rst_n is answered SLVERR and leaves the row
       wholly old or wholly new; none is accepted during rst_n.
     - bench run ``reset_core`` (rst_n in each cycle around a window read
       and write)
   * - R7
     - Reset ports used combinationally left -109 ps and -378 ps at the
       port budgets; a stream feedthrough left 122 ps.
     - serious
     - Each reset is captured by a register at its pin and the readies are
       gated by that register; no combinational path runs from an input to
       an output.
     - Sign-off of run r10 on its routed database. Setup is met by
       +20.6 ps at SS and hold by +10.0 ps at FF over every path, the port
       budgets included. At SS the worst input path (from
       ``m_axis_tready``) keeps +44.0 ps, and the worst output is
       ``m_axis_tvalid`` at +83.1 ps, from the reset register that gates
       it (``rst_output``). No output path starts at an input port. The
       skew at the port registers at SS is 13.7 ps over the 192 of core_clk
       against 45.5 ps, and 9.4 ps over the 106 of cfg_clk against 90.9 ps.
   * - R8
     - In the N orientation the SRAM control pins sat 84 um up a blocked
       channel: about 95 ps of clock stub and no room for hold buffers.
     - serious
     - The SRAMs are placed S and FS, control pins at the channel mouth.
     - CI floorplan check (S and FS), which passes on run r10's
       placement. The sign-off of run r10 passes its clocks and slack
       checks, and the SRAM clocks arrive at 330.5 to 361.0 ps at SS
       (``make clock_tree``). On run r10's final database the SRAM clock
       pins see at most 46.1 ps of slew at SS, and the SRAM paths keep
       +220.9 ps into the macros and +140.4 ps out of them at SS, estimates
       on the typical SRAM view. Each SRAM clock pin has a buffer of its
       own on its command gate's leaf (run r3).
   * - R9
     - The schedule undercounted the 32-value holding drains.
     - minor
     - Rows corrected; bias loads added; about 1,490 of 1,600 cycles.
     - bench figure ``frame_cycles``: 1,462
   * - R10
     - Flop estimates missed the data widths of scores and the held z and r.
     - minor
     - Scores are requantized to 16 bits before storage; the estimates were
       raised.
     - cell count at the first synthesis (runs/)
   * - R11
     - The locked cell count of 100,000 lets the size check pass 150,000
       cells.
     - serious as raised
     - Not changed. The locked figure is a ceiling at twice the estimate,
       since synthesis settings alone move the count by half. The count
       against 50,000 is the project's own, at the first synthesis.
     - first synthesis count in runs/
   * - R12
     - The sign-off power adds 2 mW to the fakeram's own Liberty power, so
       each SRAM counts about 5 mW, not 2.
     - minor
     - Kept, because it is stricter. The power figures say how SRAM power is
       counted.
     - Sign-off of run r10: 73.84 mW on the workload at TT, of which the
       ten SRAMs take 51.30 mW (31.30 mW from their Liberty and 20 mW
       added), and a static IR drop of 1.00% on VDD and 0.96% on VSS
       against 2%.
   * - R13
     - The stall and broadcast report was to show fanout within the limits,
       but no fanout limit was set.
     - minor
     - A max fanout of 32 in the SDC and in the limits.
     - Sign-off of run r10, whose electrical check finds the largest
       fanout at 25 in the functional mode and 32 in shift, within 32 at
       every corner. Own check ``stall_broadcast`` on run r10's final
       database at SS: worst slack 118.4 ps, largest fanout 11, arrival
       spread 205.7 ps over the 32 lanes for the stall, 158.2 ps for the
       broadcast and 133.7 ps over the ten SRAM enables.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A stall left on by an almost-full output FIFO after the last frame
       held a pair's SRAM enable off, so a window write to the idle engine
       was lost behind OKAY, or every window access got SLVERR until the
       DSP read its gains.
     - serious
     - The stall acts only while a frame runs, and window accesses do not
       pass through it. The sequencer reaches idle with the output FIFO
       almost full.
     - bench run ``registers``: the output FIFO reaches its almost-full mark
       as a frame ends, and the engine still goes idle and serves the window
   * - S2
     - Window reads had no rule; a read during a stalled frame replaced the
       SRAM's held read data and corrupted the frame.
     - serious
     - Reads follow the write rule: SLVERR unless the engine is disabled and
       idle, with no SRAM access. Reads are started by a WIN_CMD write, so
       they are ordered with CTRL writes.
     - bench run ``registers``
   * - S3
     - ENROLL_VALID could change inside a frame, so the slot holding the
       maximum could drop out of the sum, leaving a sum of 0.
     - serious
     - ENROLL_VALID is copied with the scales at frame start and the frame
       uses only the copy.
     - bench run ``registers`` (scales and ENROLL_VALID written during a
       frame) and ``reset_cfg`` (cfg_rst_n in mid-frame, bit-exact)
   * - S4
     - cfg_rst_n during a window write cleared the staging row while the
       core was still writing it, storing a damaged row.
     - serious
     - The core side takes the address and the whole row with the request;
       the row ends wholly old or wholly new; the response is dropped and
       the 4-phase handshake keeps a late completion from answering a later
       access.
     - bench runs ``reset_cfg`` and ``reset_core`` (cfg_rst_n in each cycle
       around a window write, row read back)

SRAM band review
----------------

Keeping every standard cell out of the band of the SRAM row changes the
floorplan, so it was reviewed in the same way, by a reviewer who had no
part in it, on the trial databases at global routing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Read data still crosses the row on M6: 271 read-data nets run more
       than a pair's width over the row (the worst 172 um), and five nets
       from one read multiplexer cell to the next, both in the top row,
       rise into the band (up to 116 um of M6, 212.7 ps at SS on the
       global route, against 375 ps on run r7's worst).
     - minor
     - None yet. M6 over the row fell from 98,674 to 46,749 um, and these
       nets stay under the limit on the global route. A tighter M6
       adjustment over the row or a fence for the multiplexer under it is
       the next step if routing shows a miss.
     - Run r9: one such net reached 332.3 ps after routing; the ECO's SLVT
       driver took it to 303.5 ps, and sign-off electrical passes (worst
       slew 303.5 ps at SS)
   * - B2
     - Global placement still puts 222 cells over the band, 186 of them of
       the read multiplexer, and legalizing them moves cells up to 89 um
       (+9% HPWL, placed WNS -1.9 ps). The placer runs at its lowest
       feasible density (0.59 against a target of 0.60), so 2% more cell
       area would make it ignore the target.
     - minor
     - The taps comment and the plan now say what happens. The placed WNS
       is recovered at the tree and at global routing (+10.2 ps).
     - Run r9: sign-off setup +20.6 ps at SS. A later netlist's cell count
       must be held against the room left.
   * - B3
     - The hold figure quoted at global routing (+34.8 ps) is the slow
       corner's; at FF it is +9.4 ps.
     - minor
     - The run record gives both.
     - Run r9: sign-off hold +10.0 ps at FF
   * - B4
     - The rows under the channel mouths fill to 80 to 90% (hold buffers,
       repair buffers, read-data registers), against 32 to 47% before.
     - minor
     - None, the global route has no overflow there.
     - Run r9: detailed routing clean after seven passes (26,931 to 0,
       run r7 27,671 to 0), sign-off DRC and routing pass
   * - B5
     - The plan, the taps comment and the run record spoke of strips
       between the pairs, which abut one another.
     - minor
     - Text corrected: the band is the five channels and the strips west
       and east of the row.
     - this review

Release 1.1 review
------------------

Release 1.1 adds the GAIN_FLOOR register as an ECO on release 1.0's routed
layout. The change was reviewed in the same way, by one reviewer with the
requirements, the plan and the released repository. The figures below are
from the ECO's sign-off and own checks on run r13's database, and for E2
on run r17's, the clean ``make signoff`` that signed release 1.1 off
(run record "Release 1.1: the gain floor ECO, placed for timing").

Release 1.1.1 lays the same function out anew with the release flow, so
E2, E4 and E5, which concern the ECO, apply to release 1.1 only. E1 and E3
stay covered by the bench runs named below, which are part of release
1.1.1's bench and pass in run r19's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Back-to-back frames with FLOOR written during frame N. Frame N+1
       starts in the cycle after the last data word of the first gain pass,
       while gains 32 to 63 of frame N are still in the requantizer and the
       GRU stages. A FLOOR copied only at frame start then clamps those 32
       gains with the new floor, and the model clamps none of them. A write
       during a frame with only one frame queued cannot show it.
     - serious
     - FLOOR is copied twice, as the gain and presence scales are: at frame
       start, and from that copy at the lead of the first gain pass. The
       clamp reads the second copy, which costs 15 more core_clk
       flip-flops.
     - bench run of the patched tree: GAIN_FLOOR written during frame N
       while frame N+1 waits in the input FIFO, and a random floor per
       frame in the sustained workload and the stall run. Passed in the
       ECO sign-off's bench and gate-level runs (run r13), bit-exact
   * - E2
     - The ECO routed the touched nets with an incremental global route and
       a plain detailed route on the released database. This OpenROAD's
       detailed router then also moves neighbouring nets and the clock
       trunks, whatever their wire type or dont_touch, so the nets_rerouted
       goal fails and the released margins (setup +20.6 ps at SS, hold
       +10.0 ps at FF, run r10), which the Vt swaps set on the released
       wires, no longer hold.
     - serious
     - The new and touched nets are routed in a scratch session read from
       the DEF, in which every other net is held as special wiring with its
       released shapes. Their wiring is then spliced into the patched DEF,
       and nets_rerouted is set to the touched nets.
     - ECO sign-off: frozen (placement, nets_rerouted goal) and timing at
       SS and FF against the released margins. Run r17: frozen passed,
       2,685 nets routed again against a goal of at most 2,900, every held
       net's wiring equal to release 1.0's; setup +21.1 ps at SS and hold
       +10.6 ps at FF against the released +20.6 and +10.033 ps. The held
       wires hide corner spacing from the router, so the route runs again
       with the nets that markers name kept as regular wiring; routing and
       drc found no marker after five attempts
   * - E3
     - A write of 0x8000 (1.0 in Q1.15) leaves FLOOR at 0, which is no floor
       at all.
     - minor
     - The specification says so and gives 0x7FFF as the highest floor.
     - bench register test of the patched tree: writes of 0x8000 and
       0x7FFF. Passed (run r13)
   * - E4
     - With the clamp one register later, after the beat lanes, it takes
       four comparisons and four multiplexers and must leave out the
       presence beat. The first estimate did not cover that.
     - minor
     - The estimate is raised to 150 to 300 cells, and the presence beat is
       excluded by name.
     - cells_added goal of the ECO sign-off. Run r13 added 930 cells, 458
       of them the clamps and the floor register as synthesized, so the
       estimate of 150 to 300 is missed; the goal, set from the patch,
       passed
   * - E5
     - Each chain snakes through a horizontal band of its own, so spreading
       the new flip-flops of two clusters over all eight chains makes
       detours and hold buffers.
     - minor
     - New flip-flops join the chains whose bands they lie in, or the
       nearest. The chains stay within 1% of one another (1,986 and 1,987
       flip-flops in run r10), and the scan and hold cells count in the
       goals.
     - own scan shift check on the ECO database; cells_added and
       nets_rerouted goals. Run r13: the new flip-flops of each clock leaf
       join one chain as a run, chains of 1,986 to 2,002 flip-flops (0.8%
       apart), 8 hold buffers, all eight chains shift as expected
