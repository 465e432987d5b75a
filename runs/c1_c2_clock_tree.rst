Clock tree and hold repair
==========================

Runs c1 and c2 take the placed database through the clock tree (``flow/cts.tcl``),
hold repair (``flow/hold.tcl``) and global routing with setup repair
(``flow/global_route.tcl``), 8 threads. Run c1 starts from the placement of
run p4 (RTL before the softmax pipeline change) and served to shape the tree.
Run c2 starts from a fresh ``make place`` on the RTL of commit 9ed39ce,
which placed at WNS -7.1 ps and TNS -18 ps at SS with ideal clocks.

Nearly every register in the design sits behind one of 400 clock gates, so
the tree is mostly a tree of gates. Three versions were built before the
one that the flow now keeps.

Stock tree with cfg_clk defined
-------------------------------

The builder took the cfg_clk gate for a sink with nothing below it, because
cfg_clk is a generated clock that it builds separately, and padded the gate
with 24 delay buffers (about 480 ps at SS) to match the deepest gated branch
of core_clk. Registers were clocked between 450 and 650 ps, and cfg_clk
registers as late as 985 ps:

.. code-block:: text

   cts_unrepaired: 88425 cells, 14376 um2 of cells, utilization 55.3%, WNS -499.1 ps, TNS -107092 ps, hold WNS -690.5 ps
   memory.ring_gate.gate/ENA  -499.13  (cfg_clk launch at 973.76 ps of network delay)

Deleting the generated clock for the tree (the SDC is read again after it)
let the builder count the cfg_clk branch under core_clk. It still padded
every gate's clock pin to the deepest branch, so the gates were clocked
about 250 ps ahead of their registers, and every enable path from a port
lost that much: ``stream_in.data_gate`` -146.6 ps, ``cfg_clock_gate`` -126 ps.

Gates sized for their load
--------------------------

The kept tree sizes each clock gate for its registers. A gate with at most 16
registers within 25 um drives them itself (ICGx2 or ICGx5); any larger or
wider gated net gets a tree of its own, listed to the builder with
``-clk_nets``, under an ICGx2. The cfg_clk gate is moved next to the
``cfg_clk_en`` pin, beside the clock root. Each SRAM clock pin (25 fF) is
hung on the leaf net of its wrapper's command gate through a BUFx4 of its
own.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register clock arrival at SS (ps)
     - Gate clock pins (ps)
     - WNS before repair (ps)
   * - stock, cfg_clk as a plain branch
     - 450 to 650
     - 200 to 550
     - -146.6
   * - gates sized, trees on large nets (c1)
     - 250 to 450
     - 200 to 350
     - -98.7

The first size limits (24 registers, 60 um) left 591 clock pins above the
60 ps of slew that sign-off allows at the typical corner: a leaf of 60 um on
M5 (about 19 ohm/um) alone gives some 50 ps. With 16 registers and 25 um, and
clusters of 16 within 20 um, 18 were left in run c2, all of them ungated
registers (reset captures and stall copies) that the builder puts on a small
tree of their own spread over the die, up to 209 ps. ``repair_clock_nets
-max_wire_length 40`` brought the worst to 101 ps in a trial on the same
database; the flow now runs it, but run c2 was built before that change.

Hold repair
-----------

With both corners in one session, OpenSTA gives cfg_clk the slow corner's
latency down to its gate at the fast corner too, so paths into cfg_clk
registers show about 120 ps of hold misses that a single-corner analysis
does not have. Run c1 therefore repaired hold in a session with the fast
corner alone. It met its margin with 8,781 buffers, but it could not see
setup: it put HB4xp67 hold buffers (117 ps each at SS) on the outputs of
setup-critical registers, and global routing then read:

.. code-block:: text

   global_route_unrepaired: 96714 cells, 15100 um2 of cells, utilization 56.7%, WNS -177.1 ps, TNS -7445 ps
   softmax.reciprocal[9]/QN -> hold10286/Y (HB4xp67_ASAP7_75t_R) 117.36 ps -> ... softmax.product_high[24]  -177.09
   gru.operand_b[9]/QN -> hold5338/Y (HB4xp67_ASAP7_75t_R) 118.33 ps -> ... gru.product_low[19]  -129.04

Run c2 repairs hold with both corners loaded, so setup is watched, and takes
the extra buffers on paths into cfg_clk. It inserted 2,338 buffers and
stopped with misses left (RSZ-0064); read at the fast corner alone, hold is
at -49.2 ps with 1.1 ns of TNS, mostly on scan inputs of cfg_clk registers
and of the ungated stall copies:

.. code-block:: text

   hold: 105795 cells, 15578 um2 of cells, utilization 57.3%, WNS -15.0 ps, TNS -120 ps
   fast corner alone: csr.s_axil_rdata[21]$_SDFFE_PP0P_/SI  -49.20
                      sequencer.stall_pairs[3].copy$_DFF_P_/SI  -45.24

Still open: the ungated registers' clock slew, hold at the fast corner, and
the scan chains, which cross gated branches at every step and so carry most
of the hold buffers.
