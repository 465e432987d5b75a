# Challis-TSVAD 1.2 GHz speed grade: limits from its specification (one flat level)
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counted at its active power at 1.2 GHz
[power]
macro_mw.fakeram_256x128 = 2.2

[timing]
max_fanout = 32

# core_clk at the slow corner; cfg_clk is divided from it by a clock gate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# every port: boundary driver and load
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# DSP cluster side (south edge), core_clk; the cluster runs at the same grade
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "rst_n", "cfg_clk_en"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.365]

# audio fabric side (west edge), cfg_clk; long wires, as at 1.1 GHz
[[timing.port]]
name = ["s_axil_*", "irq", "cfg_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 0.900]

# one frame of the sustained workload, in core_clk cycles
[[goal]]
figure = "bench_frame_cycles"
max = 1600

# the outline of release 1.0: 282.366 x 187.920 um
[[goal]]
figure = "die_area_um2"
max = 53100
