Integration notes
=================

Challis-TSVAD is a flat hard block of 282.366 x 187.920 um, placed once per
chip beside the DSP cluster. It holds ten fakeram_256x128 SRAMs and about
94,000 standard cells (94,184 in run r9) and runs on the cluster's 1.1 GHz
clock. These notes give what the chip around it must provide and what it
can rely on. What is seen at the ports and registers is specified in
*Challis-TSVAD interface*.

The layout figures in these notes come from run r9 (run record "SRAM band
kept empty, routed"), which ran the flow of commit 882bb41 with the ECO of
commit 41882b6 at 8 threads. Run r10, the clean run of Release 1.0 (commit
029be44, run record "Release 1.0: the clean run"), repeated run r9's
database and every sign-off figure, so the figures hold for the release.
The hand-off views in ``views/`` equal those that run r10 built.

Clocks
------

``core_clk`` is the DSP cluster's clock, 909 ps at the slow corner
(SS, 0.63 V, 100 C). It enters on M5 at the centre of the south edge. The
control port runs on cfg_clk, which the block makes from ``core_clk`` with
a clock gate enabled by ``cfg_clk_en``. The SoC clock controller must drive
``cfg_clk_en`` high in the core_clk cycle before each rising edge of the
audio fabric's divided clock and low in the other cycle (1, 0, 1, 0 ...)
whenever ``core_clk`` runs. The block's cfg_clk then rises with the fabric's
clock and is high for half a core_clk period. The fabric's AXI4-Lite master
must be clocked by that divided clock. The constraints and the testbench
assume this pattern only. ``cfg_clk_en`` has the stream budget of 360 ps, so
it keeps only 549 ps of the cycle inside the block, and its clock gate sits
beside the pin at the head of the cfg_clk branch. ``core_clk`` may stop at
either level outside a reset, and the block keeps its state.

The constraints state cfg_clk as a generated clock on the gate's output with
edges 1, 2 and 5 of ``core_clk``. Paths between the two clocks are ordinary
timed paths, with no clock groups and no false paths.

Both clocks come out of one tree inside the block. The port budgets below
count from the mean clock arrival at the block's registers, so the top must
balance the clock of its own launching and capturing registers against
``core_clk`` at the pin plus this latency.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk`` mean arrival at the registers
     - 303.7 ps
     - 224.4 ps
     - 180.7 ps
     - r9, sign-off clocks
   * - cfg_clk mean arrival at the registers
     - 319.6 ps
     - 234.9 ps
     - 188.4 ps
     - r9, sign-off clocks
   * - ``core_clk`` insertion over every sink
     - 302.8 to 361.0 ps
     -
     - 178.6 to 217.4 ps
     - r9, ``make clock_tree``
   * - skew at the 192 core_clk port registers (limit 45.5 ps)
     - 13.7 ps
     - 11.2 ps
     - 9.8 ps
     - r9, sign-off clocks
   * - skew at the 106 cfg_clk port registers (limit 90.9 ps)
     - 9.4 ps
     - 7.3 ps
     - 6.8 ps
     - r9, sign-off clocks

Resets
------

Both resets are synchronous and active low, and each is captured by a
register at its pin. Their minimum lengths come from *Challis-TSVAD
interface*, section "Resets".

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Edge
     - Minimum length
     - Input budget
   * - ``rst_n``
     - core_clk
     - south
     - 8 core_clk cycles
     - 360 ps
   * - ``cfg_rst_n``
     - cfg_clk
     - west
     - 4 cfg_clk cycles
     - 1,000 ps

Because the resets are synchronous, ``core_clk`` must run and
``cfg_clk_en`` must alternate for the whole length of each reset. At
power-up both resets must be applied. ``rst_n`` clears the engine, both
FIFOs, the GRU state and the ring of recent frames, and keeps the registers
and every SRAM. ``cfg_rst_n`` clears the registers and lets a running frame
finish. The SRAMs power up with unknown contents, so software must load them
through the memory window before it enables the engine.

Ports and budgets
-----------------

Every input is driven by BUFx2_ASAP7_75t_R and every output is loaded with
5 fF, in both modes, and the budgets and the slack figures below assume that
driver and load. The constraints also set a maximum fanout of 32. Each input
is captured by a register near its pin and each output comes from a
register, except the readies and ``m_axis_tvalid``, which are ANDed with the
registered reset. No combinational path runs from an input to an output.
Every minimum delay is 0 ps, so hold counts from the same mean clock
arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Worst setup slack at SS (run r9)
   * - ``s_axis_*``, ``m_axis_*``, ``rst_n``, ``cfg_clk_en``
     - south
     - core_clk
     - 360 ps
     - 400 ps
     - inputs +44.0 ps, outputs +83.1 ps
   * - ``s_axil_*``, ``irq``, ``cfg_rst_n``
     - west
     - cfg_clk
     - 1,000 ps
     - 900 ps
     - inputs +392.4 ps, outputs +520.5 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - core_clk
     - 360 ps
     - 400 ps
     - inputs +247.7 ps, outputs +229.8 ps
   * - ``scan_en``
     - south
     - core_clk
     - 100 ps
     -
     - +4,153.5 ps in the shift mode

The slack column was read with OpenROAD on run r9's final database with its
ECO parasitics and the sign-off constraints, in the functional mode and, for
``scan_en``, in the shift mode. The sign-off of run r9 met setup (+20.6 ps
at SS) and hold (+10.0 ps at FF) over every path, the ports included, and
its worst output hold is +49.3 ps at FF.

Scan
----

Full scan runs in eight chains, from ``scan_in[N]`` to ``scan_out[N]``, and
shifts at 200 MHz (5 ns). The test controller must hold ``scan_en`` high for
the whole shift, which selects the scan input of every flip-flop and opens
every clock gate. ``scan_en`` must come from a register of the controller at
the block edge (input delay 100 ps), because its tree reaches about 15,900
flip-flops and every clock gate. Its rise and fall between shift and capture
are timed only at the shift rate, so the controller must leave at least one
shift period between changing ``scan_en`` and the next ``core_clk`` edge.
Capture at the functional rate right after a change of ``scan_en`` is not
timed. The functional constraints and the timing models hold ``scan_en``
low.

The ASAP7 scan flip-flop has only an inverted output, so each stage inverts
and a chain of odd length returns its input inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Length (run r9)
     - Returns its input
   * - 0, 1, 3, 4, 6
     - 1,986
     - as shifted in
   * - 2, 5, 7
     - 1,987
     - inverted

The scan shift simulation (``make scan_shift``) traced these chains in run
r9's final database, 15,891 flip-flops in all, and shifted 3,032 bits
through every chain with none wrong.

Power grid and IR drop
----------------------

M1 and M2 follow the rails, M5 and M6 carry straps, M7 carries risers, and
M8 (east to west) and M9 (north to south) carry the block's grid. The pins
are the block's M9 straps, 13 for each rail. The top's VDD and VSS straps
must land on every one of them, as M9 straps on the same x positions and of
the same width, or as vias from the layer above. The sign-off drop below
assumes an ideal supply on all 26.

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 pin x from the die origin (k = 0 to 12)
     - Width
     - Pitch
     - y
     - Run
   * - VSS
     - 5.280 + 21.6 k to 6.880 + 21.6 k um
     - 1.6 um
     - 21.6 um
     - 1.071 to 186.849 um
     - r9, database and LEF
   * - VDD
     - 7.880 + 21.6 k to 9.480 + 21.6 k um
     - 1.6 um
     - 21.6 um
     - 1.071 to 186.849 um
     - r9, database and LEF

The static IR drop limit is 2% per rail. Drops at the two levels add, so the
2% is shared between the block and the top, and the top's grid may drop at
the block's M9 pins no more than the block leaves. The sign-off computes the
drop at 0.70 V (TT) with the block's workload power of 73.84 mW, about
105 mA, with each SRAM counted as described under "Power".

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Limit
     - Left for the top at the pins
     - Run
   * - VDD
     - 1.00% (7.00 mV)
     - 2% (14.0 mV)
     - 1.00% (7.0 mV)
     - r9, sign-off ir
   * - VSS
     - 0.96% (6.75 mV)
     - 2% (14.0 mV)
     - 1.04% (7.2 mV)
     - r9, sign-off ir

Reserved M7 tracks
------------------

Every third M7 track over the block is kept empty for the audio-fabric buses
that cross it. The tracks lie at x = 0.016 + 0.192 k um from the die origin,
k = 0 to 1,470, and run the full height of the die. In run r9 none of the
1,471 tracks carries any metal of the block, and no signal of the block runs
above M7 (``make m7_tracks``). The block's own M7 signal wires and supply
risers use the tracks between them and keep the minimum spacing to them.

The top may route minimum-width M7 wires along these tracks across the
block. A wider wire would break the spacing to the block's M7 beside it. The
top can place no via on a reserved track over the block, because M6 below
and M8 above belong to the block.

Keep-outs and pins
------------------

The top places no cell inside the outline and routes nothing over it except
on the reserved M7 tracks and on the M9 supply pins. Everything else from M1
to M9 is the block's.

The pin sides and layers are fixed by the floorplan: the south edge faces
the DSP cluster and the west edge the audio fabric. Each group is placed
within its span along its edge, and the pin placer may move pins inside the
span from one run to the next.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Allowed span
     - Pin centres in run r9
   * - ``scan_in[7:0]``
     - south, M5
     - 5% to 15% of the width
     - x = 14.172 to 14.844 um
   * - ``s_axis_*``
     - south, M5
     - 15% to 47%
     - x = 126.300 to 132.636 um
   * - ``scan_en``, ``core_clk``, ``rst_n``, ``cfg_clk_en``
     - south, M5
     - 47% to 53% (``core_clk`` at the centre)
     - x = 141.084 to 141.372 um (``core_clk`` 141.180 um)
   * - ``m_axis_*``
     - south, M5
     - 53% to 85%
     - x = 149.724 to 156.060 um
   * - ``scan_out[7:0]``
     - south, M5
     - 85% to 95%
     - x = 240.060 to 240.732 um
   * - ``s_axil_*``, ``irq``, ``cfg_rst_n``
     - west, M4
     - 5% to 45% of the height
     - y = 73.500 to 84.540 um

Timing models and their limits
------------------------------

The Liberty models are written with OpenROAD's ``write_timing_model`` from
the final database, in one session for each corner, with the functional
constraints. They leave the input driver out, since the top adds its own,
and they hold ``scan_en`` low, so the shift mode must be timed on the
netlist with the shift constraints. Their limits are these:

- The fakeram_256x128 Liberty is typical only. The project's constraints
  derate its delays by 10%, and every figure of a path through an SRAM is an
  estimate.
- The kit's extraction rules hold one RC set, so the parasitics of the SS and
  FF views are the same nominal ones, and the corners differ only in the
  cells.
- OpenSTA's model writer leaves out a clock generated inside the block, so
  the models are written with cfg_clk folded into core_clk: the cfg_clk
  registers take core_clk through their clock gate, as they do in the
  flow's hold view. Every pin of the control port (AXI4-Lite, ``irq`` and
  ``cfg_rst_n``) and ``scan_in[6]`` and ``scan_in[7]`` therefore has its
  setup, hold or clock-to-output arc related to ``core_clk``, with the
  gate's delay inside. The block's control registers see only the edges in
  which ``cfg_clk_en`` is high, every second one. Timed on the model alone,
  the top sees one core_clk period (909 ps) between the fabric and these
  registers instead of one cfg_clk period, which is pessimistic. The top
  may give these paths a multicycle of 2 for setup and 1 for hold, counted
  in core_clk (``-end`` towards the block, ``-start`` from it), because
  ``cfg_clk_en`` is the divider of the fabric's clock. The committed models
  were written so on run r9's final database (409 arcs, against 225
  before, when these pins had none). In a small top read by ``sta`` at SS,
  with ideal clocks, one fabric register on a divide-by-2 clock of
  ``core_clk`` driving ``s_axil_awvalid`` and another capturing
  ``s_axil_awready``, both paths were timed against the model's arcs at one
  core_clk period, +587.8 ps in and +708.3 ps out. No other top-level use
  of the models was tried.

Power
-----

On the sustained workload (bench run ``workload``, frames back to back at
1,462 cycles each) the sign-off counts 73.84 mW at TT (run r9). Of this,
51.30 mW is in the ten SRAMs: 31.30 mW from the fakeram Liberty, which is
typical only, and 20 mW that the sign-off adds, 2 mW for each SRAM on top of
its Liberty power. The logic takes the other 22.54 mW, of which 8.09 mW is
in the clock network. Leakage is 1.38 mW, and 1.29 mW of it comes from the
SRAMs' Liberty. The activity comes from a run without cell delays, so glitch
power is left out. The block runs each hop in a burst of about 1.3 us and
then idles behind its enable, and its idle power between hops has not been
measured.

Memories and software
---------------------

The design relies on SRAM macros that keep their read data while their
enable is low, as compiled SRAMs do, and the stall depends on it. The
project's simulation model of the macro behaves so.

A typical start is:

#. Release both resets.
#. Write every row of W0, W1 and W2, and the enrollment rows of K and V,
   through WIN_DATA and WIN_CMD. Check each write response.
#. Write SCALE_0 to SCALE_12 and ENROLL_VALID.
#. Set IRQ_ENABLE as needed and write CTRL.ENABLE = 1.

Frames then flow without software. To change weights or enrollment slots,
software clears CTRL.ENABLE, waits for STATUS.IDLE, writes the rows and
enables the engine again. Window accesses while the engine is enabled or
busy are answered SLVERR and change nothing.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final
database. Some of them are also kept in ``views/``, where sign-off checks
that they equal the ones just built. Those in ``views/`` equal run r10's.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - State
   * - layout
     - ``challis_tsvad.gds``
     - run r9: sign-off DRC (on 111 of the die's 551 windows) and LVS (traced
       metal, since the kit has no LVS deck) pass
   * - abstract
     - ``challis_tsvad.lef``
     - see below
   * - timing models, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - ``challis_tsvad_ss.lib``, ``challis_tsvad_ff.lib``
     - run r9, with the limits given above
   * - scan-inserted netlist
     - ``challis_tsvad.v``
     - run r9, without filler and tap cells
   * - parasitics, SS and FF
     - ``challis_tsvad_ss.spef``, ``challis_tsvad_ff.spef``
     - run r9, one RC set
   * - constraints, functional and shift
     - ``challis_tsvad_func.sdc``, ``challis_tsvad_shift.sdc``
     - see below
   * - power intent
     - ``challis_tsvad.upf``
     - one always-on domain on VDD and VSS, states at 0.63, 0.70 and 0.77 V

The abstract holds the signal pins on M4 and M5, the supply pins VDD and
VSS on M9, and an obstruction over the whole block on every layer but M7.
On M7 each track is obstructed by one minimum-width wire, except the 1,471
reserved tracks, so a top router sees only the reserved tracks and the pins
free over the block. The view script finds the tracks from the database's
M7 track grid and the reserved pitch, and the own check ``make lef_tracks``
reads the written abstract back: on run r9's views it found all
1,471 reserved tracks open, the other 2,941 tracks obstructed, and all 270
signal pins and both supply pins present. It was seen to fail on a planted
obstruction over a reserved track, an open ordinary track and a missing VDD
pin (``make lef_tracks_bad``).

The constraints handed off stand alone. For each mode, ``write_sdc`` writes
the sign-off constraints from a session on the final database, so the port
budgets are resolved against the clock arrival at the port registers there,
and nothing outside the views is sourced. Each file is then read in a fresh
``sta`` session on the views' netlist with the kit's slow Liberty, where it
must load without warning and leave no timing problem (both modes: 2 clocks,
0 problems, on run r9's views). The files are in picoseconds and
femtofarads (``set_units`` on their second line).

Release 1.1
-----------

Release 1.1 adds GAIN_FLOOR at offset 0x018, a programmable lower bound on
the 64 band gains (*Challis-TSVAD interface*, section "Registers", in the
patched tree). It is made as an ECO on release 1.0's routed database, so for
the chip it is the same block with one more register:

- No port, pin, pin order, outline, supply pin or keep-out changes. The
  abstract's pins and the reserved M7 tracks are those of release 1.0.
- Software that never writes 0x018 sees release 1.0's gains bit for bit,
  since the register resets to 0 and every gain is at least 1. A read of
  0x018 is now answered OKAY (it was SLVERR).
- The new logic sits in four places: the register beside the control port
  on the west edge, its frame-start copy in the sequencer's area, the
  second copy between that and the clamps, and the four clamps beside the
  GRU's beat register and the output FIFO in the south-east. The two copies
  are clocked by clones of their released clock gates, placed among them.
  The new flip-flops join scan chains 4, 5 and 6, which grow from 1,986,
  1,987 and 1,986 to 2,001, 2,002 and 2,001 flip-flops.
- The clamp lengthens only paths inside the block, from the beat register
  and the second copy to the output FIFO.

The views of release 1.1 (``views/1.1``) are written by the release's view
script from the ECO database of run r17 (``make eco-views``). Against
release 1.0's views:

.. list-table::
   :header-rows: 1

   * - View
     - Difference from release 1.0
   * - LEF
     - none in the macro's pins, obstructions or size; the supply pins are
       listed in the other order
   * - Liberty, SS and FF
     - the same 272 pins and 411 arcs. 15 arcs differ, all on the control
       port. The clock-to-output of ``s_axil_rdata[2]`` is up to 6.8 ps
       later at SS (3.3 ps at FF), that of ``s_axil_rdata[5]`` and
       ``s_axil_rresp[1]`` up to 5.9 ps earlier, and the other arcs move by
       at most 1.3 ps
   * - SDC
     - the same constraints; the reference pins of the port delays name
       other clock-tree sinks
   * - UPF
     - none

The abstract for the chip's floorplan can therefore stay release 1.0's. The
port budgets of the control port are met with the later outputs, since
they are timed inside the block against the same budgets by the ECO's
sign-off.

