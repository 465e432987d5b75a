Challis-TSVAD specification
===========================

Challis-TSVAD is the target-speaker voice activity and gain engine of a
headset and conferencing audio SoC. Every 10 ms hop the DSP cluster streams
in a 64-element INT8 speaker embedding. The engine projects it to a query, a
key and a value, scores the query against 128 cached keys, forms a
softmax-weighted context, runs a 32-unit GRU on that context and streams out
64 band gains and a presence score. It runs each hop in a burst at core_clk
and then idles behind its enable.

The block is hardened flat on ASAP7 at 1.1 GHz (909 ps at the slow corner,
0.63 V, 100 C) with about 50,000 standard cells and ten fakeram_256x128
SRAMs, one instance per chip. Ports, registers and the stream formats are in
*Challis-TSVAD interface*.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - embedding ``x``, query ``q``, key ``k``, value ``v``, context ``c``
     - INT8
   * - weights
     - INT8
   * - biases
     - INT32
   * - accumulators
     - INT32, wrapping
   * - scaled score ``s``
     - INT16, in units of 1/64 of a power of two
   * - exponent ``e``
     - 17-bit unsigned, Q0.16, 65,536 is 1.0
   * - probability ``p``
     - 16-bit unsigned, Q0.16, at most 0xFFFF
   * - gate pre-activations
     - INT16, Q4.11
   * - GRU state ``h``, gates ``z`` and ``r``, candidate ``n``, gains,
       presence
     - INT16, Q1.15, within -32,767 to 32,767

Requantization
~~~~~~~~~~~~~~

Every accumulation ends in the shared requantizer. With a 16-bit unsigned
scale ``S`` and a shift ``N`` (0 to 31) from the step's SCALE register, an
INT32 accumulator ``a`` becomes

.. code-block:: text

   t = a * S                                  (exact, 48 bits)
   m = |t|
   if N > 0:  m = (m + 2^(N-1)) >> N          (round half away from zero)
   r = sign(t) * m
   y = clamp(r, lo, hi)

with ``lo, hi`` = -128, 127 for INT8 results and -32,768, 32,767 for INT16
results. The same rounding, written ``rnd(t, N)`` below, is used wherever a
product is shifted down.

Function
--------

Projection
~~~~~~~~~~

.. code-block:: text

   q[o] = R8(sum_i Wq[o][i] * x[i], step 0)      o, i = 0 .. 63
   k[o] = R8(sum_i Wk[o][i] * x[i], step 1)
   v[o] = R8(sum_i Wv[o][i] * x[i], step 2)

The projections have no bias. The current frame's ``k`` and ``v`` are
written into its recent-frame slot before the scores are computed.

Slots
~~~~~

K and V hold 128 slots. Slots 0 to 31 are enrollment slots, written by
software and marked valid in ENROLL_VALID. Slots 32 to 127 are a ring of
recent frames. After ``rst_n`` the ring is empty and the next slot is 32.
Each computed frame writes slot ``32 + (f mod 96)``, where ``f`` counts
computed frames since ``rst_n`` without wrapping (the hardware keeps a ring
pointer that steps from 127 back to 32), and the ring fill becomes
``min(f + 1, 96)``. A frame's valid set is the enrollment slots marked in its
copy of ENROLL_VALID, and the ring slots ``32 .. 32 + fill - 1`` after its own
write, so the current frame is always in it.

Scores and softmax
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   score[j] = sum_i q[i] * K[j][i]                 (22 bits)
   s[j]     = R16(score[j], step 3)                 j = 0 .. 127
   smax     = max of s[j] over the valid set
   d[j]     = smax - s[j]                           (0 .. 65,535)
   e[j]     = EXP[d[j] mod 64] >> (d[j] div 64)     if j valid and d[j] div 64 < 17
            = 0                                     otherwise
   sum      = sum of e[j]                           (65,536 .. 2^23)

``EXP[f] = round(65536 * 2^(-f/64))`` for ``f`` = 0 to 63, so ``EXP[0]`` is
65,536 and the slot with the largest score always contributes exactly 1.0.
The table is listed in the reference model.

The reciprocal of ``sum`` comes from a 64-entry table and one Newton step:

.. code-block:: text

   k   = position of the leading one of sum          (16 .. 23)
   m   = sum >> (k - 15)                             (32,768 .. 65,535, Q1.15)
   r0  = RCP[(m >> 9) mod 64]                        (Q0.16)
   t   = (m * r0) >> 15                              (Q1.16)
   r1  = min((r0 * (131072 - t)) >> 16, 65535)       (Q0.16)
   p[j] = min((e[j] * r1 + 2^(k-1)) >> k, 65535)

``RCP[i] = round(4194304 / (64 + i + 0.5))``, the reciprocal of the centre of
the table's interval in Q0.16. Every shift right of a product here truncates
toward minus infinity, and every operand is non-negative. A slot that is not
valid has ``p = 0``. The Newton step never gives more than 65,532, so a
single valid slot has ``p = 65,532`` and neither clamp at 65,535 acts; they
stay in the definition as a bound on the 16-bit operand.

Context
~~~~~~~

.. code-block:: text

   c[i] = R8(sum_j p[j] * V[j][i], step 4)         i = 0 .. 63

GRU
~~~

Each gate is the sum of a context part and a state part, requantized apart
because their products have different units (INT8 times INT8 against INT8
times Q1.15). ``h`` is the state from the previous frame, 0 after ``rst_n``.

.. code-block:: text

   az[u] = sat16(R16(sum_i Wz[u][i] c[i] + bz[u], step 5) + R16(sum_j Uz[u][j] h[j], step 6))
   ar[u] = sat16(R16(sum_i Wr[u][i] c[i] + br[u], step 7) + R16(sum_j Ur[u][j] h[j], step 8))
   nc[u] = R16(sum_i Wn[u][i] c[i] + bn[u], step 9)
   nh[u] = R16(sum_j Un[u][j] h[j] + bhn[u], step 10)
   z[u]  = sigmoid(az[u])
   r[u]  = sigmoid(ar[u])
   n[u]  = tanh(sat16(nc[u] + rnd(r[u] * nh[u], 15)))
   h'[u] = clamp(n[u] + rnd(z[u] * (h[u] - n[u]), 15), -32767, 32767)

for ``u``, ``j`` = 0 to 31 and ``i`` = 0 to 63. ``sat16`` clamps to -32,768
to 32,767. The update keeps ``h' = (1 - z) n + z h``, and ``r`` reaches only
the state part of ``n``, as the GRU defines.

Gains and presence
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   gain[b]  = max(sigmoid(R16(sum_j G[b][j] h'[j] + bg[b], step 11)), FLOOR)    b = 0 .. 63
   presence = sigmoid(R16(sum_j P[j] h'[j] + bp, step 12))

``FLOOR`` is the 15-bit field of GAIN_FLOOR (0 to 32,767) in the copy that the
frame took at its start. The sigmoid is never below 1, so a floor of 0 or 1
leaves every gain as it is. A floor of 3,277 keeps each band within -20 dB
of full gain. The presence is never clamped.

The clamp sits on the GRU output after the beat register, where a beat of
four gains goes to the output FIFO. Ahead of the beat register, where a gain
leaves the sigmoid, release 1.0 had 131 ps of slack at the slow corner, too
little for a 15-bit comparison and a multiplexer, while the path from the
beat register to the FIFO has more than 390 ps. Each of the four lanes has
its own comparison and multiplexer, and the presence beat, marked by the
registered last flag, passes unclamped.

The gain and presence scales, and ``FLOOR`` with them, are copied twice. The
first copy is taken at frame start with every other scale. The second is
taken from the first at the lead of the first gain pass, and the gain passes
and the clamp read it. The second copy is needed because the output tail of
a frame (gains 32 to 63 still in the requantizer and the GRU stages)
overlaps the start of the next frame when that frame is waiting in the input
FIFO. With one copy, those gains would be clamped with the next frame's
floor. While ``rst_n`` is applied both copies follow the register (the
second one through the first), as the scale copies do, so the first frame
after ``rst_n`` takes the register's value at its own start.

Sigmoid and tanh
~~~~~~~~~~~~~~~~

Both are piecewise linear and use only shifts and adds. For an input ``a``
in Q4.11, with ``X = |a|`` (0 to 32,768), the positive half of the sigmoid
in Q1.15 is

.. list-table::
   :header-rows: 1

   * - ``X``
     - ``P(X)``
     - Slope
   * - 0 to 2,047
     - ``16384 + 4X``
     - 1/4
   * - 2,048 to 4,778
     - ``20480 + 2X``
     - 1/8
   * - 4,779 to 10,239
     - ``27648 + (X >> 1)``
     - 1/32
   * - 10,240 and above
     - 32,767
     - 0

``sigmoid(a) = P(X)`` for ``a >= 0`` and ``32768 - P(X)`` for ``a < 0``, so
it lies within 1 to 32,767 and never reaches 1.0, which Q1.15 cannot hold.
The third segment starts where it meets the second, so the curve never
falls.
``tanh(a) = 2 P(min(2X, 32768)) - 32768`` for ``a >= 0`` and its negative for
``a < 0``, which lies within -32,766 to 32,766.

Memory map
----------

Each pair (W0, W1, W2, K, V) is read as one 32-byte word: the SRAM for MEM
``2p`` holds bytes 0 to 15 and the one for MEM ``2p+1`` bytes 16 to 31, so
byte ``l`` of a word goes to lane ``l``. In the tables, "lane-major" means
that byte ``l`` of word ``base + i`` holds ``M[row0 + l][i]``. Biases are
INT32, little-endian: the bias of lane ``l`` is bytes ``4(l mod 8)`` to
``4(l mod 8) + 3`` of word ``base + l div 8``.

.. list-table::
   :header-rows: 1

   * - Pair
     - Words
     - Contents
   * - W0
     - 0 to 63, 64 to 127
     - ``Wq`` rows 0 to 31, then rows 32 to 63, lane-major over ``i``
   * - W0
     - 128 to 255
     - ``Wk``, as ``Wq``
   * - W1
     - 0 to 127
     - ``Wv``, as ``Wq``
   * - W1
     - 128 to 191
     - ``Wz``, lane-major over ``i`` (unit ``u`` on lane ``u``)
   * - W1
     - 192 to 223
     - ``Uz``, lane-major over ``j``
   * - W1
     - 224 to 255
     - ``Ur``, lane-major over ``j``
   * - W2
     - 0 to 63
     - ``Wr``
   * - W2
     - 64 to 127
     - ``Wn``
   * - W2
     - 128 to 159
     - ``Un``
   * - W2
     - 160 to 191, 192 to 223
     - ``G`` rows 0 to 31, then rows 32 to 63, lane-major over ``j``
   * - W2
     - 224
     - ``P``: byte ``j`` is ``P[j]``
   * - W2
     - 225 to 228
     - ``bz``
   * - W2
     - 229 to 232
     - ``br``
   * - W2
     - 233 to 236
     - ``bn``
   * - W2
     - 237 to 240
     - ``bhn``
   * - W2
     - 241 to 244, 245 to 248
     - ``bg`` for bands 0 to 31, then 32 to 63
   * - W2
     - 249
     - ``bp`` in bytes 0 to 3, the rest 0
   * - K
     - ``2j``, ``2j+1``
     - key of slot ``j``: elements 0 to 31, then 32 to 63
   * - V
     - ``2j``, ``2j+1``
     - value of slot ``j``, as K

Words 250 to 255 of W2 are not read. The weights take 24 KB and the keys and
values 16 KB.

Frame schedule
--------------

At LANES = 32 each lane computes two outputs of a projection (lane ``l``
gives ``o = l`` and ``o = l + 32``) and one GRU unit or band. The input
element is broadcast to all lanes in one cycle, so a pass of 64 inputs takes
64 cycles. Scores and the presence need a sum across lanes, which the adder
tree gives.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Q, K and V projections: six passes of 64 broadcasts
     - 384
   * - last holding drain, K and V ring writes
     - 40
   * - scores: 128 keys, two half words each, through the adder tree
     - 256
   * - tree and maximum drain
     - 8
   * - exponents, two a cycle, and their sum
     - 65
   * - reciprocal and Newton step
     - 9
   * - context: two halves of 128 probabilities
     - 256
   * - drain and requantization of the context
     - 10
   * - bias loads: four words for each of seven biased passes
     - 28
   * - GRU gates z, r and n, each a context part (64) and a state part (32)
     - 288
   * - nonlinearities and state update
     - 40
   * - gains (two passes of 32) and presence
     - 66
   * - output tail
     - 40
   * - total
     - about 1,490 of 1,600

A frame starts only when all its beats are in the input FIFO. The FIFO holds
two frames, so the next frame is buffered while one computes and the
sustained rate loses nothing. The bench measures the frame period in its
sustained workload and prints it as ``FIGURE frame_cycles N``.

Stall and broadcast
-------------------

The stall is raised from the registered almost-full flag of the output FIFO
(20 of 24 beats, which leaves room for every beat already in flight) and
only while a frame runs. It freezes every pipeline register and every SRAM
enable of the engine at the next edge. The input FIFO never stalls a running
frame; its registered frame-ready flag holds the sequencer at the frame
start instead.

The stall register has one copy for each lane group, each SRAM pair, the
softmax unit, the GRU and the sequencer, all computed from the same FIFO
state and kept apart in synthesis. Each copy drives clock-gate enables and
its pair's SRAM enables, so no copy drives more than about 16 loads. The
copies are held at 0 while ``rst_n`` is applied. Window accesses do not pass
through the stall, since they are accepted only while the engine is idle.

The broadcast operand (17 bits, signed) is read from the operand file into a
root register and then into one copy for each lane group, placed with its
group. An SRAM or operand-file read reaches the accumulators in at most 8
cycles. The SRAMs hold their read data while their enable is low, as
compiled SRAMs do; the stall relies on this, and it is an assumption on the
macro that the project's SRAM model states.

Clocks and resets
-----------------

``core_clk`` enters at the south edge. ``cfg_clk`` is ``core_clk`` through a
clock gate enabled by ``cfg_clk_en``, so both clocks are one tree and paths
between them are ordinary timed paths with no exception. Events from
core_clk to cfg_clk (frame done, frame dropped, window done) are held as
levels until the cfg_clk side acknowledges them. The frame-event holders
are cleared by ``rst_n`` only from its third cycle, because an event can
still arrive in its first cycle and cfg_clk may need one more core_clk cycle
to see it. Clock gates are used for
every lane and register group; in shift mode ``scan_en`` opens them all.

Each reset port is captured by a register beside its pin, and that register
drives its domain. Because the resets are synchronous, each domain's
registered reset also opens every clock gate of the domain, so every register
sees an edge while its reset is applied. The reset behaviour seen at the
ports, and each reset's minimum length, are in *Challis-TSVAD interface*,
section "Resets".

Clock tree
~~~~~~~~~~

Almost every register sits behind one of about 400 clock gates in the RTL.
If a gate drives a subtree of its own, its registers are clocked one gate
delay plus that subtree after the gate's clock pin, and the tree builder
balances only the gate's pin. In run r4 the gated registers behind the
memory's read gate, whose net spans the whole SRAM row, were clocked 300 ps
after the rest. The tree therefore has every register exactly one gate (or
one buffer) below a leaf.

At the tree stage every gate except the ``cfg_clk`` gate is split by
placement. Its registers are halved along the longer side until each group
has at most 16 registers within 25 um (width plus height), and each group
gets its own copy of the gate (ICGx5) at its centre, with the gate's enable
and the scan enable of its registers. For example, the memory's read gate
and its 256 read-data registers become 32 gates along the SRAM row. The
25 um comes from the clock pin slew: M5 has about 19 ohm/um, and a 60 um
leaf alone adds some 50 ps of slew, against the 60 ps allowed at the
typical corner. The ICGx5 delay stays
within 25 to 50 ps at the slow corner from one register to sixteen. The few
registers outside every gate (the reset captures and the stall copies) get
a buffer for each local group, and each SRAM clock pin (25 fF) a buffer of
its own below the macro. One tree then balances the gate clock pins and
these buffers from a root buffer at the ``core_clk`` pin (south edge
centre), with clusters of at most 8 sinks within 20 um.

The ``cfg_clk`` gate sits beside the ``cfg_clk_en`` pin next to the root,
because that enable keeps only 549 ps of the cycle inside the block and the
gate, at the head of the ``cfg_clk`` branch, is clocked early. Its branch is
built as a second tree, with repeaters on the trunk to the control registers
by the west edge, and delay buffers go ahead of the gate until the mean
arrival at its gates matches the main tree's. On run r4's placement every
register and SRAM clock pin then lies between 369 and 408 ps at the slow
corner, against 213 to 528 ps with a subtree under each gate.

Hold is repaired on the placed database after the tree, with a 15 ps
margin for the routed wires. The session loads the slow and the fast corner
together, so that no hold buffer goes onto a path that lacks setup slack at
the slow corner. In such a session OpenSTA gives a generated clock the slow
corner's source latency at the fast corner as well, which would show false
hold misses into the ``cfg_clk`` registers and hide real ones out of them.
The session therefore reads the constraints in a hold view without
``cfg_clk``, in which its registers take ``core_clk`` through their gate,
and with ``scan_en`` left free, so the scan paths of the shift mode are
repaired too. Every check between the two clocks is a same-edge check, so
each hold requirement stays as it is. In the hold view the control port's
budgets count from ``core_clk`` and keep only their hold side.

Global routing repairs slew and setup on its own routes. After the first
route, design repair and then timing repair each run on the wires of the
route before them, and only the nets that a repair changed are routed again
incrementally, so a repair is judged on the wires it will get. Two such
rounds are run. A whole second route after the repair would move nets that
were never repaired, and the read multiplexer nets in the SRAM channels
then take new detours (run r7's trials: 9 slew misses and -171 ps with a
whole second route, 2 and +10.1 ps with two incremental rounds).

The ECO on the routed database swaps cells between LVT, RVT and SLVT,
which have the same size and pins, so it moves no cell and changes no wire.
The RVT driver of any net with a pin over 90% of the slew limit goes to LVT
first. Cells on a hold path under 10 ps then go to RVT where 20 ps of setup
slack stays at their output. Setup is worked to a margin of 20 ps, so that
sign-off stays positive when a rebuild routes a little differently: the
cells of every path under it go from RVT to LVT, and then from LVT to SLVT
where the cell keeps 20 ps of hold slack. SLVT is kept to these swaps, far
below the cap of 28% of the cells (56 cells on run r7's routed database).
A detailed route after placement changes is not an option: in this
OpenROAD it reroutes the whole die even when only the changed nets lost
their wires (run r8's record), which costs the hour of a full route and
moves every other net.

Floorplan
---------

The die is a rectangle about 3:2 wide, fixed at RTL freeze from the measured
area. At the first estimate (8,000 um2 of cells after scan and 14,045 um2 of
SRAM, at 52% utilization) the core is about 252 x 168 um. At the freeze the
netlist had 13,020 um2 of cells after scan, which with the SRAMs at 52% and
3:2 gave a core of 280.206 x 185.760 um (5,189 sites by 688 rows) and a die
of 282.366 x 187.920 um with a margin of four rows. The flow sets this core
directly, so a later netlist of slightly different area keeps the outline.

The ten SRAMs form one row flush with the north core edge, in five pairs
(W0, W1, K, V, W2 from west to east). Each pair faces a shared 10 um channel,
and no standard cell is placed anywhere in the band of the SRAM row, neither
in the channels nor in the strips west and east of the row (the pairs abut
one another): the taps stage removes those rows, since legalization honours
only missing rows. The read multiplexer that selects among the pairs then
sits below the row, where every layer is free, and only read data crosses
the row, on M5 to M7 over the macros. In runs r5 and r7 the channels kept
their rows, and the placer put the read multiplexer and repair buffers among
the SRAM read-data pins. Their nets from one multiplexer cell to the next
then had only M6 to cross the row, shared with the straps, and took long
detours: 15 pins broke the slew limit in run r5 and one (375 ps) in run r7.
Run r6 emptied only the channels, and the read multiplexer moved into the
strips west and east of the row with 63 slew misses. With the whole band
empty, the trial on run r7's netlist had no pin over the slew limit at
global routing (run record "SLVT setup margin and the last slew pin"). The
price is placement room: the free area falls from 33,290 to 28,119 um2, the
global placer's lowest feasible density rises from 0.50 to 0.59 against its
target of 0.60, and the rows just under the channel mouths fill to 80 to
90% with hold buffers and read-data registers. A fakeram_256x128 is
16.72 x 84 um with all its pins on M4 at its left edge, and in the N orientation its clock, enable and
address pins are at the top of that edge. The row is therefore placed upside
down, the west macro of a pair in S and the east one in FS, so both pin edges
face the channel, with the control pins at the channel mouth next to the
logic. The lane array runs west to east right under the row, the central
units sit between it and the FIFOs, and the control registers lie by the
AXI4-Lite pins on the lower west edge. Both streams, the clock, the resets
and scan are on the south edge.

Power and routing
-----------------

M1 and M2 follow the rails, M5 and M6 carry straps, and M8 and M9 carry the
block's grid with its pins on M9. Signals route on M1 to M7. Every third M7
track over the block (x = 0.016 + 0.192 k um from the die origin) is kept
empty for audio-fabric buses that cross the block. M6 and M8 both run east
to west, so one-track M7 risers join them: a VSS and a VDD riser take the
two free tracks between reserved ones, every 28 reserved-track periods
(5.376 um). The risers sit at exactly the M7 minimum spacing from the
reserved tracks, which the grid generator counts as a clash, so the
reserved-track blockages are lifted while it runs. In run r4 they were not,
and with an offset 16 nm off, every VSS riser was dropped and the drop on
VSS reached 75%. Static IR drop is at most
2% per rail, with each SRAM counted at 2 mW on top of its Liberty power.
SLVT cells are at most 28% of all cells.

Scan
----

Full scan in eight balanced chains, stitched by placement, with synchronous
resets only. The project's own script swaps flip-flops for scan flip-flops
and stitches the chains; shift runs at 200 MHz. Each chain takes a
horizontal band of the core and snakes through it from the west, where the
scan inputs are, to the east, where the scan outputs are. After the clock
tree the chains are stitched again inside the same bands, leaf by leaf of the
tree, so that most steps stay on one leaf and need no hold delay.
