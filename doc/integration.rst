Integration notes
=================

Challis-TSVAD is one flat hard block, placed once per chip beside the DSP
cluster. These notes say what the chip around it must provide and what it can
rely on. Ports and registers are in *Challis-TSVAD interface*; figures from
layout are in the README with the run that made them.

Clocks
------

``core_clk`` is the DSP cluster's clock, 909 ps at the slow corner. It enters
at the centre of the south edge. The control port runs on cfg_clk, which the
block makes from ``core_clk`` with a clock gate enabled by ``cfg_clk_en``.
The SoC clock controller must drive ``cfg_clk_en`` high in the core_clk
cycle before each rising edge of its own divided clock for the audio fabric,
so that the block's cfg_clk and the fabric's are in phase. The fabric's
AXI4-Lite master must be clocked by that divided clock.

In the sign-off constraints, cfg_clk is a generated clock on the gate's
output with edges 1, 2 and 5 of ``core_clk``. Paths between the two clocks
are ordinary timed paths; there are no clock groups and no false paths.

In scan shift mode (``scan_en`` high) every clock gate is open and the whole
block shifts on ``core_clk`` at 200 MHz.

The functional constraints hold ``scan_en`` low, as the test controller does
in operation. Its rise and fall between shift and capture are timed in the
shift mode at the shift rate, so the controller must leave at least one
shift period between changing ``scan_en`` and the next ``core_clk`` edge.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_*``, ``m_axis_*``, ``rst_n``, ``cfg_clk_en``
     - south
     - core_clk
     - 360 ps
     - 400 ps
   * - ``s_axil_*``, ``irq``, ``cfg_rst_n``
     - west
     - cfg_clk
     - 1,000 ps
     - 900 ps

Delays count from the mean clock arrival at the block's port registers. The
sign-off drives every input with BUFx2_ASAP7_75t_R and loads every output
with 5 fF. No combinational path runs from an input to an output.

Resets
------

Both resets are synchronous and active low. Their minimum lengths are 8
core_clk cycles for ``rst_n`` and 4 cfg_clk cycles for ``cfg_rst_n``.
``rst_n`` clears the engine, both FIFOs, the GRU state and the ring of recent
frames, and keeps the registers and every SRAM. ``cfg_rst_n`` clears the
registers and lets a running frame finish. At power-up both must be applied,
and the SRAMs must be loaded through the memory window before the engine is
enabled.

Software
--------

A typical start is:

#. Release both resets.
#. Write every row of W0, W1 and W2, and the enrollment rows of K and V,
   through WIN_DATA and WIN_CMD. Check each write response.
#. Write SCALE_0 to SCALE_12 and ENROLL_VALID.
#. Set IRQ_ENABLE as needed and write CTRL.ENABLE = 1.

Frames then flow without software. To change weights or enrollment slots,
clear CTRL.ENABLE, wait for STATUS.IDLE, write the rows, and enable again.
Window accesses while the engine is enabled or busy are answered SLVERR and
change nothing.

Memories
--------

The ten SRAMs are fakeram_256x128 macros. The design relies on a macro that
keeps its read data while its enable is low, as compiled SRAMs do; the
stall depends on it. The project's simulation model of the macro behaves so.
Its power in the sign-off counts 2 mW for each SRAM on top of the power that
its Liberty view gives.

Physical
--------

Signals use M1 to M7 and the power grid M8 and M9, with pins on M9. Every
third M7 track over the block (x = 0.016 + 0.192 k um from the die origin)
is kept empty for audio-fabric buses routed across it at the top level. The
streams, clock, resets and scan pins are on the south edge and the AXI4-Lite
port, ``irq`` and ``cfg_rst_n`` on the west edge.

Hand-off views
--------------

``make views`` writes them into ``build/views`` from the final database. The
timing models and parasitics are written in a session of their own for each
corner, because with both corners loaded the fast model gets the slow
clock-to-output and hides hold misses at the top. The models leave the port
driver out, since the top adds its own, and are written with the functional
constraints, so ``scan_en`` is held low in them.

The abstract and the two timing models are also kept in ``views/``, where
sign-off checks that they equal the ones just built. Those in ``views/``
come from run r7, which is not signed off (run record "Repair on
incremental routes").

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``challis_tsvad.gds``
   * - abstract
     - ``challis_tsvad.lef``
   * - timing model, SS 0.63 V 100 C and FF
     - ``challis_tsvad_ss.lib``, ``challis_tsvad_ff.lib``
   * - scan-inserted netlist
     - ``challis_tsvad.v``
   * - parasitics, SS and FF
     - ``challis_tsvad_ss.spef``, ``challis_tsvad_ff.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``boundary.sdc``
   * - power intent
     - ``challis_tsvad.upf``

The scan chains run from ``scan_in[N]`` to ``scan_out[N]``, eight of 1,972
or 1,973 flip-flops. The ASAP7 scan flip-flop has only an inverted output,
so each stage inverts: a chain with an odd number of stages returns its
input inverted. The test controller must hold ``scan_en`` high for the whole
shift, which opens every clock gate.
