Challis-TSVAD interface
=======================

This document gives what the SoC and its software see of Challis-TSVAD: the
ports, the two streams, the AXI4-Lite registers, the memory window, and what
happens wherever two requests meet on one register, memory or port. The
function behind the ports (number formats and the frame computation) is in
the specification, *Challis-TSVAD specification*, sections "Function" and
"Number formats".

Ports
-----

Every input is sampled on the rising edge of its clock. Every output comes
from a register, except the readies of the streams and of the AXI4-Lite
address and data channels, and ``m_axis_tvalid``. Each of these is a register
ANDed with the registered reset of its clock domain, so that it drops in the
cycle after its reset pin is first sampled low.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.1 GHz (909 ps). Shared with the DSP cluster.
   * - ``cfg_clk_en``
     - in
     - core_clk
     - High in the core_clk cycle before each cfg_clk rising edge. It must
       alternate (1, 0, 1, 0 ...) whenever ``core_clk`` runs.
   * - ``rst_n``
     - in
     - core_clk
     - Core reset, active low, synchronous.
   * - ``cfg_rst_n``
     - in
     - cfg_clk
     - Control reset, active low, synchronous.
   * - ``s_axis_tdata[63:0]``
     - in
     - core_clk
     - Frame input data.
   * - ``s_axis_tvalid``
     - in
     - core_clk
     - Frame input valid.
   * - ``s_axis_tready``
     - out
     - core_clk
     - Frame input ready.
   * - ``s_axis_tlast``
     - in
     - core_clk
     - Last beat of a frame.
   * - ``m_axis_tdata[63:0]``
     - out
     - core_clk
     - Gain output data.
   * - ``m_axis_tvalid``
     - out
     - core_clk
     - Gain output valid.
   * - ``m_axis_tready``
     - in
     - core_clk
     - Gain output ready.
   * - ``m_axis_tlast``
     - out
     - core_clk
     - Last beat of a frame's output (the presence beat).
   * - ``s_axil_awaddr[15:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - cfg_clk
     - AXI4-Lite write address channel (byte address).
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - cfg_clk
     - AXI4-Lite write data channel.
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - cfg_clk
     - AXI4-Lite write response channel.
   * - ``s_axil_araddr[15:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - cfg_clk
     - AXI4-Lite read address channel.
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - cfg_clk
     - AXI4-Lite read data channel.
   * - ``irq``
     - out
     - cfg_clk
     - Interrupt, active high, level.
   * - ``scan_en``
     - in
     - core_clk
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - core_clk
     - Scan chain inputs and outputs. They are joined to the chains at
       layout; in the RTL ``scan_out`` is held low.

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``, because the block gives
every access the same treatment.

Clocks
------

``cfg_clk`` is ``core_clk`` passed through a clock gate whose enable is
``cfg_clk_en``. It therefore rises on every second ``core_clk`` rising edge,
in the phase of the audio fabric's own divided clock, and is high for half a
``core_clk`` period. Other patterns are not supported. The bench and the SoC
drive the AXI4-Lite port from that clock. ``core_clk`` may stop at either
level outside a reset, and the block keeps its state.

Frame input stream
------------------

Each 10 ms hop brings one frame: 64 INT8 elements of the speaker embedding
``x`` in eight beats. Beat ``b`` (0 to 7) carries ``x[8b + i]`` in
``s_axis_tdata[8i + 7 : 8i]``. ``s_axis_tlast`` must be high on beat 7 and on
no other beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``tdata[63:56]``
     - ...
     - ``tdata[7:0]``
     - ``tlast``
   * - 0
     - ``x[7]``
     - ...
     - ``x[0]``
     - 0
   * - 7
     - ``x[63]``
     - ...
     - ``x[56]``
     - 1

A frame whose ``tlast`` arrives on another beat than its eighth, or does not
arrive by its eighth beat, is malformed. Its beats are accepted and dropped
up to and including the beat with ``tlast``, the frame is not computed,
``IRQ_STATUS.FRAME_DROPPED`` is set and the drop counter advances. The frame
after it is aligned again by its own ``tlast``.

The input FIFO holds 16 beats, so two whole frames. ``s_axis_tready`` is low
while the FIFO has no room for another beat of the frame being received.
Beats past the eighth of a malformed frame need no room and are always taken.
A frame is started only when all eight of its beats are in the FIFO.

Gain output stream
------------------

Each computed frame leaves as 17 beats: 64 band gains, four to a beat, then
the presence beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``tdata[63:48]``
     - ``tdata[47:32]``
     - ``tdata[31:16]``
     - ``tdata[15:0]``
     - ``tlast``
   * - ``b`` = 0 to 15
     - gain ``4b+3``
     - gain ``4b+2``
     - gain ``4b+1``
     - gain ``4b``
     - 0
   * - 16
     - 0
     - 0
     - frame sequence number
     - presence
     - 1

Gains and presence are Q1.15 in the range 1 to 32,767. Each gain is at
least GAIN_FLOOR.FLOOR; the presence is not clamped. The frame sequence
number is the number of frames computed since ``rst_n`` before this one,
modulo 65,536, so the first frame after ``rst_n`` carries 0. The
output FIFO holds 24 beats. ``m_axis_tvalid`` never drops without a transfer
except at ``rst_n``.

Registers
---------

The AXI4-Lite port decodes ``addr[15:2]``; ``addr[1:0]`` is ignored. A read
returns the register's value at the cfg_clk edge that accepts the read
address, STATUS and FRAME_COUNT included. Every register is 32 bits. Bits
outside a register's fields read 0, and writes to them are ignored. A WIN_CMD
write acts on its fields alone. Byte strobes apply to every writable register.
Writes to read-only registers are ignored and answered OKAY. An access to an
offset that is not listed is answered SLVERR, and a read of it returns 0.
With ``bready`` and ``rready`` high, a register access is answered 2 cfg_clk
cycles after it is accepted, and a window access within 8.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE: start frames as they arrive. While it is 0 the input
       FIFO still takes up to two frames, which start once it is set.
   * - 0x004
     - STATUS
     - RO
     -
     - [0] BUSY: a frame is being computed. [1] IDLE: no frame is being
       computed and none is being started. [2] CORE_RESET: ``rst_n`` is
       being applied. [3] FRAME_READY: a whole frame is in the input FIFO.
       [14:8] RING_FILL: recent-frame slots holding data, 0 to 96.
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] FRAME_DONE: a frame's last output beat entered the output FIFO.
       [1] FRAME_DROPPED: a malformed frame was dropped. Writing 1 clears a
       bit. An event seen at or after the edge that accepts the clearing
       write keeps its bit set.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [1:0] as IRQ_STATUS. ``irq`` is high while any enabled status bit
       is set.
   * - 0x010
     - FRAME_COUNT
     - RO
     -
     - [15:0] frames computed since ``rst_n``. [31:16] frames dropped since
       ``rst_n``. Both wrap.
   * - 0x014
     - ENROLL_VALID
     - RW
     - 0
     - Bit ``s`` marks enrollment slot ``s`` (0 to 31) as holding data.
   * - 0x018
     - GAIN_FLOOR
     - RW
     - 0
     - [14:0] FLOOR, Q1.15 (0 to 32,767): the lowest band gain that leaves
       the block. A write of 0x8000 gives FLOOR 0, which is no floor.
   * - 0x020 + 4n
     - SCALE_n, n = 0 to 12
     - RW
     - 0
     - [15:0] SCALE, unsigned. [20:16] SHIFT. The requantization step ``n``
       as listed under "Requantization steps".
   * - 0x080 + 4k
     - WIN_DATA_k, k = 0 to 3
     - RW
     - 0
     - Bits ``[32k+31 : 32k]`` of the staged 128-bit row.
   * - 0x090
     - WIN_CMD
     - RW
     - 0
     - [7:0] ROW. [11:8] MEM, memory as listed under "Memory window".
       [16] WRITE: 1 writes the staged row, 0 reads the row into WIN_DATA.
       Bytes whose strobe is low are taken as 0. A write to WIN_CMD starts
       the access, and its write response comes after the access. WIN_CMD
       reads back the last accepted command.

IRQ_STATUS, FRAME_COUNT and RING_FILL show an event within 4 core_clk
cycles. A computed frame counts when its last output beat enters the output
FIFO (for RING_FILL, at its start), and a malformed frame when its tlast is
taken.

Requantization steps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - n
     - Step
     - Result
   * - 0, 1, 2
     - query, key, value projection
     - INT8
   * - 3
     - attention score
     - INT16, units of 1/64 of a power of two
   * - 4
     - context
     - INT8
   * - 5, 6
     - update gate z, context part and state part
     - INT16, Q4.11
   * - 7, 8
     - reset gate r, context part and state part
     - INT16, Q4.11
   * - 9, 10
     - candidate n, context part and state part
     - INT16, Q4.11
   * - 11
     - band gains
     - INT16, Q4.11
   * - 12
     - presence
     - INT16, Q4.11

The scales, GAIN_FLOOR and ENROLL_VALID are copied into the core at the
start of each frame, and the frame uses that copy throughout, its last gains
included. A change takes effect at the next frame to start. A frame starts
two core_clk cycles after its last beat is taken when ENABLE is 1 and no
frame is being computed. Otherwise it starts when ENABLE is set or, behind
another frame, when that frame begins its output tail, 52 core_clk cycles
before that frame's presence beat enters the output FIFO if nothing stalls.

Memory window
-------------

The ten SRAMs are written and read one 128-bit row at a time through
WIN_DATA and WIN_CMD. To write a row, software writes WIN_DATA_0 to 3, then
WIN_CMD with WRITE set. To read one, it writes WIN_CMD with WRITE clear, then
reads WIN_DATA_0 to 3.

.. list-table::
   :header-rows: 1

   * - MEM
     - SRAM
     - MEM
     - SRAM
   * - 0
     - W0, bytes 0 to 15 of each word
     - 1
     - W0, bytes 16 to 31
   * - 2
     - W1, bytes 0 to 15
     - 3
     - W1, bytes 16 to 31
   * - 4
     - W2, bytes 0 to 15
     - 5
     - W2, bytes 16 to 31
   * - 6
     - K, bytes 0 to 15
     - 7
     - K, bytes 16 to 31
   * - 8
     - V, bytes 0 to 15
     - 9
     - V, bytes 16 to 31

Byte ``j`` of a row is bits ``[8j+7 : 8j]``. A 32-byte word ``w`` of a pair is
row ``w`` of its two SRAMs. The layout of the words is given in the
specification, section "Memory map".

A window access is accepted only while CTRL.ENABLE is 0, STATUS.IDLE is 1 and
``rst_n`` is not being applied. Otherwise, and for MEM above 9, WIN_CMD is
answered SLVERR and no SRAM, WIN_DATA or WIN_CMD register changes. An accepted
access is answered OKAY once the row has been written, or has been copied
into WIN_DATA.

The engine writes the recent-frame keys and values (slots 32 to 127) itself.
Software writes the enrollment slots 0 to 31 of K and V, and all of W0, W1
and W2. Software must not write rows 64 to 255 of K and V, which the window
does not refuse.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI4-Lite write and read of one register accepted in the same
       cfg_clk cycle
     - The read returns the value from before the write.
   * - Write and read channels
     - Independent. One write and one read are handled at a time each; the
       write address and data are accepted together.
   * - WIN_CMD written while the engine is enabled, busy, or in ``rst_n``
     - SLVERR; nothing changes.
   * - CTRL.ENABLE set while a window access is in progress
     - Cannot happen: writes are handled one at a time, and the write
       response of WIN_CMD comes after the access.
   * - CTRL.ENABLE cleared during a frame
     - The frame finishes and its output leaves. No new frame starts.
   * - SCALE, GAIN_FLOOR or ENROLL_VALID written during a frame
     - The frame uses the copy taken at its start. This holds for every
       gain of the frame, including the last ones, which leave after the
       next frame has started.
   * - GAIN_FLOOR written with some byte strobes low
     - Only the bytes with their strobe high change. Byte 1 holds FLOOR
       [14:8], and bit 15 of the write is ignored.
   * - Output FIFO almost full (20 of 24 beats) while a frame runs
     - The engine stalls until it has room again. Nothing is lost.
   * - Output FIFO almost full while the engine is idle
     - No effect on window accesses or on the engine reaching idle.
   * - IRQ_STATUS bit cleared in the cycle its event occurs
     - The bit stays set.
   * - ``rst_n`` asserted
     - From the first edge that samples it low: the frame in progress is
       abandoned; both FIFOs are emptied (a beat accepted at that edge is
       lost); ``s_axis_tready`` and ``m_axis_tvalid`` are low from the next
       cycle until reset ends; the GRU state, the ring fill and the frame
       counters return to 0. The registers, GAIN_FLOOR among them, the SRAM
       contents and the enrollment slots are kept, and IRQ_STATUS records
       every frame-done and frame-dropped event up to and including that
       edge. The next frame takes its copy of the scales and the floor at
       its own start. A frame whose output was being sent is cut off, and
       its remaining beats are not sent.
   * - WIN_DATA read while a window read is in progress
     - The old or the new word. The four words change at one cfg_clk edge.
   * - ``rst_n`` during a window access
     - The access is answered SLVERR. A write leaves its row wholly old or
       wholly new; software writes it again. A read leaves WIN_DATA as it
       was. No window access is accepted while ``rst_n`` is applied.
   * - ``cfg_rst_n`` asserted
     - Every register returns to its reset value, ``irq`` goes low, the
       AXI4-Lite port accepts nothing and drops any response not yet taken.
       A frame in progress finishes with the scales and the floor copied at
       its start, and no new frame starts, since ENABLE is 0. Frame-done and
       frame-dropped events while it is applied are not recorded.
   * - ``cfg_rst_n`` during a window access
     - The core took the address and the whole row with the request, so the
       row ends wholly old (if the request had not reached the core) or
       wholly new. The response is dropped. A read leaves WIN_DATA at 0.
   * - Both resets together
     - Both of the above.
   * - First access after a reset ends
     - Handled normally. ``s_axis_tready`` may stay low for one cycle.

Resets
------

Both resets are synchronous and active low, and each is first captured by a
register at its pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 8 core_clk cycles
     - The capture register, the reset distribution registers, the SRAM
       wrapper pipeline and the window handshake each take a cycle.
   * - ``cfg_rst_n``
     - 4 cfg_clk cycles
     - The capture register, the AXI4-Lite channels and the window
       handshake.

A reset shorter than its minimum leaves the block in an unspecified state.
