include = "signoff/challis_tsvad.limits.toml"
design = "design.json"

# stage: the database to judge; "final" for sign-off, an earlier routed
# stage (-D stage=detail_route) for a look while the ECO runs
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's model ORs writes and drives X while the enable is low; ours writes
# the row and holds the read data, as a compiled SRAM does.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The control port answers OKAY (0) or SLVERR (2) and decodes addr[15:2]
# (interface specification, registers), so these bits never change or are
# never read.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "AXI4-Lite responses are only OKAY and SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word, and the port ignores the byte offset addr[1:0]"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains at layout"

# Hand-off views from make views on the final database. The GDS, netlist
# and parasitics are built only.
[[rebuilt]]
committed = "views/challis_tsvad.lef"
built = "build/views/challis_tsvad.lef"

[[rebuilt]]
committed = "views/challis_tsvad_*.lib"
built = "build/views/challis_tsvad_*.lib"

[[rebuilt]]
committed = "views/challis_tsvad_*.sdc"
built = "build/views/challis_tsvad_*.sdc"

[[rebuilt]]
committed = "views/challis_tsvad.upf"
built = "build/views/challis_tsvad.upf"

# Limits for the shift mode and the scan ports, which the specification
# leaves to the project. In shift, cfg_clk is core_clk through the open gate.
[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan_en comes from a register at the block edge in the SoC's test controller
[[timing.port]]
name = ["scan_en"]
modes = ["func", "shift"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "rst_n", "cfg_clk_en"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_axil_*", "irq", "cfg_rst_n"]
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 0.900]
