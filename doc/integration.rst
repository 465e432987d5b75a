Integration notes
=================

Challis-TSVAD is a flat hard block of 282.366 x 187.920 um, placed once per
chip beside the DSP cluster. It holds ten fakeram_256x128 SRAMs and about
95,000 standard cells (95,283 in run r19) and runs on the cluster's 1.1 GHz
clock. These notes give what the chip around it must provide and what it
can rely on. What is seen at the ports and registers is specified in
*Challis-TSVAD interface*.

These notes are for release 1.1.1. Its layout figures come from run r19, the
clean ``make signoff`` of commit 111ec18 (run record "Release 1.1.1:
interrupt events at rst_n, laid out anew"), which repeated the database of
run r18, built in steps. The hand-off views in ``views/`` equal those that
run r19 built.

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
     - 302.3 ps
     - 224.0 ps
     - 180.9 ps
     - r19, sign-off clocks
   * - cfg_clk mean arrival at the registers
     - 319.2 ps
     - 235.4 ps
     - 189.3 ps
     - r19, sign-off clocks
   * - ``core_clk`` insertion over every sink
     - 303.1 to 362.8 ps
     -
     - 179.0 to 223.5 ps
     - r19, ``make clock_tree``
   * - skew at the 192 core_clk port registers (limit 45.5 ps)
     - 16.0 ps
     - 15.9 ps
     - 15.1 ps
     - r19, sign-off clocks
   * - skew at the 106 cfg_clk port registers (limit 90.9 ps)
     - 8.6 ps
     - 7.7 ps
     - 7.2 ps
     - r19, sign-off clocks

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
     - Worst setup slack at SS (run r19)
   * - ``s_axis_*``, ``m_axis_*``, ``rst_n``, ``cfg_clk_en``
     - south
     - core_clk
     - 360 ps
     - 400 ps
     - inputs +39.9 ps, outputs +132.0 ps
   * - ``s_axil_*``, ``irq``, ``cfg_rst_n``
     - west
     - cfg_clk
     - 1,000 ps
     - 900 ps
     - inputs +382.6 ps, outputs +344.6 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - core_clk
     - 360 ps
     - 400 ps
     - inputs +258.3 ps, outputs +223.3 ps
   * - ``scan_en``
     - south
     - core_clk
     - 100 ps
     -
     - +4,198.6 ps in the shift mode

The slack column was read with OpenROAD on the final database with its ECO
parasitics and the sign-off constraints, in the functional mode (run r18,
whose database run r19 repeated), and for ``scan_en`` by sign-off in the
shift mode. The worst control port output is a ready, whose path starts at
the registered ``cfg_rst_n`` and its wide fanout. The sign-off of run r19
met setup (+23.8 ps at SS) and hold (+10.0 ps at FF) over every path, the
ports included, and the worst output hold is +41.3 ps at FF.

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
     - Length (run r19)
     - Returns its input
   * - 0, 1, 2, 4, 5, 6
     - 1,992
     - as shifted in
   * - 3, 7
     - 1,993
     - inverted

The scan shift simulation (``make scan_shift``) traced these chains in run
r19's final database, 15,938 flip-flops in all, and shifted 3,032 bits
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
     - r19, database and LEF
   * - VDD
     - 7.880 + 21.6 k to 9.480 + 21.6 k um
     - 1.6 um
     - 21.6 um
     - 1.071 to 186.849 um
     - r19, database and LEF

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
     - 1.00% (7.02 mV)
     - 2% (14.0 mV)
     - 1.00% (7.0 mV)
     - r19, sign-off ir
   * - VSS
     - 0.97% (6.76 mV)
     - 2% (14.0 mV)
     - 1.03% (7.2 mV)
     - r19, sign-off ir

Reserved M7 tracks
------------------

Every third M7 track over the block is kept empty for the audio-fabric buses
that cross it. The tracks lie at x = 0.016 + 0.192 k um from the die origin,
k = 0 to 1,470, and run the full height of the die. In run r19 none of the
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
within its span along its edge. The pin placer may move pins inside the
span from one netlist to the next, but in release 1.1.1 every pin lies
where release 1.0 has it, and the abstract equals release 1.0's.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Allowed span
     - Pin centres in releases 1.0 and 1.1.1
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
  are written so (411 arcs). In a small top read by ``sta`` at SS, with
  ideal clocks, one fabric register on a divide-by-2 clock of ``core_clk``
  driving ``s_axil_awvalid`` and another capturing ``s_axil_awready``, both
  paths were timed against release 1.0's models (run r9) at one core_clk
  period, +587.8 ps in and +708.3 ps out. That top was not read again with
  release 1.1.1's models, and no other top-level use of the models was
  tried.

Power
-----

On the sustained workload (bench run ``workload``, frames back to back at
1,462 cycles each) the sign-off counts 74.07 mW at TT (run r19). Of this,
51.29 mW is in the ten SRAMs: 31.29 mW from the fakeram Liberty, which is
typical only, and 20 mW that the sign-off adds, 2 mW for each SRAM on top of
its Liberty power. The logic takes the other 22.78 mW, of which 8.21 mW is
in the clock network. Leakage is 1.39 mW, and 1.29 mW of it comes from the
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
that they equal the ones just built. Those in ``views/`` equal run r19's.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - State
   * - layout
     - ``challis_tsvad.gds``
     - run r19: sign-off DRC (on 111 of the die's 551 windows) and LVS (traced metal, since the kit
       has no LVS deck) pass
   * - abstract
     - ``challis_tsvad.lef``
     - see below
   * - timing models, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - ``challis_tsvad_ss.lib``, ``challis_tsvad_ff.lib``
     - run r19, with the limits given above
   * - scan-inserted netlist
     - ``challis_tsvad.v``
     - run r19, without filler and tap cells
   * - parasitics, SS and FF
     - ``challis_tsvad_ss.spef``, ``challis_tsvad_ff.spef``
     - run r19, one RC set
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
reads the written abstract back: on run r18's views it found all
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
0 problems, on run r18's views). The files are in picoseconds and
femtofarads (``set_units`` on their second line).

Release 1.1.1
-------------

Release 1.1.1 has the registers of release 1.1, GAIN_FLOOR at offset 0x018
included, and records every frame-done and frame-dropped event up to the
first edge of ``rst_n`` (*Challis-TSVAD interface*, "Where requests meet").
It is a new layout, so for the chip it replaces both earlier releases:

- No port, pin, pin order, outline, supply pin or keep-out changes. The
  abstract equals release 1.0's line for line, reserved M7 tracks included.
- Software that never writes 0x018 sees release 1.0's gains bit for bit,
  since the register resets to 0 and every gain is at least 1. A read of
  0x018 is answered OKAY (SLVERR in release 1.0).
- The timing models have the same 272 pins and 411 arcs as release 1.0's,
  but their values come from the new layout. Against release 1.0's SS
  model, table entries of clock-to-output are up to 93.9 ps later (the
  AXI4-Lite readies, 48.7 ps at FF) or 45.5 ps earlier, and setup and hold
  entries of the inputs move by up to 79.7 ps either way (36.3 ps at FF).
  The top must be timed again on the new models; inside the block the
  port budgets are met by sign-off as before.
- The SDC and UPF keep their constraints. The reference pins of the port
  delays name other clock-tree sinks.
