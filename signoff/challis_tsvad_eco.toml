# Release 1.1: the gain floor as an ECO on release 1.0's final database
include = "signoff/challis_tsvad.limits.toml"
design = "build/eco/design.json"

# stage: the ECO database to judge; "final" for sign-off, "place" for a look
# before routing
[vars]
stage = "final"

[files]
synth = "build/eco/flow/synth.v"
odb = "build/eco/flow/$stage.odb"
gds = "build/eco/flow/final.gds"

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

# the released layout, kept but for the change
# The gates listed are those that the patch leaves with no load: the part of
# the read data and response logic that the new logic replaces. The
# new flip-flops and clock gates of GAIN_FLOOR and its two copies hang on
# the released clock tree, the copies behind clones of their released
# clock gates (eco_clock_gate_*) placed among them. Fillers are not
# compared.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "csr.floor.*", "sequencer.floor_copy*", "sequencer.frame_floor*", "eco_clock_gate_*",
    "_076179_", "_076243_", "_076447_", "_076505_", "_076506_", "_076507_",
    "_076508_", "_076509_", "_076511_", "_076512_", "_076513_", "_076514_",
    "_076515_", "_076516_", "_076517_", "_076518_", "_076519_", "_076520_",
    "_076521_", "_076523_", "_076524_", "_076525_", "_076526_", "_076527_",
    "_076528_", "_076529_", "_076530_", "_076531_", "_076532_", "_076533_",
    "_076534_", "_076535_", "_076536_", "_076537_", "_076538_", "_076539_",
    "_076602_", "_076603_", "_076604_", "_076605_", "_076606_", "_076607_",
    "_076611_", "_076612_", "_076613_", "_076614_", "_076615_", "_076616_",
    "_076617_", "_076618_", "_076619_", "_076620_", "_076621_", "_076622_",
    "_076623_", "_076624_", "_076625_", "_076626_", "_076627_", "_076628_",
    "_076629_", "_076630_", "_076631_", "_076721_", "_076722_", "_076723_",
    "_076724_", "_076725_", "_076728_", "_076730_", "_076911_", "_076912_",
    "_076913_", "_076914_", "_076915_", "_076916_", "_076917_", "_076918_",
    "load_slew1385",
]
reason = "the patch removes the gates whose loads it takes over, and adds registers, clock gates and clones of released clock gates on the released tree"

# ECO goals, from the patch that eco/netlist_patch.py writes and the stages
# before sign-off: 45 flip-flops and 2 clock gates of the patch, 806 copied
# gates, 60 inverters that feed released drivers, 2 clones of released clock
# gates with 2 enable buffers, 5 buffers for new loads on released nets and
# 8 hold buffers on shift steps added (930), 79 gates removed, and no
# released cell moved. The nets routed again are those that the route
# stage lays and the 79 nets removed with their gates. The route lays the
# 1,293 nets that the placement touches, the 1,057 released nets with M1
# or M2 wires over a new cell, and the nets that its attempts name, which
# were 290 in run r15 and are allowed 471 here (2,900 in all).
[[goal]]
figure = "cells_added"
max = 930

[[goal]]
figure = "cells_removed"
max = 79

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2900

# release 1.0's margins, kept in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Hand-off views of release 1.1 from the ECO database
[[rebuilt]]
committed = "views/1.1/challis_tsvad.lef"
built = "build/eco/tree/build/views/challis_tsvad.lef"

[[rebuilt]]
committed = "views/1.1/challis_tsvad_*.lib"
built = "build/eco/tree/build/views/challis_tsvad_*.lib"

[[rebuilt]]
committed = "views/1.1/challis_tsvad_*.sdc"
built = "build/eco/tree/build/views/challis_tsvad_*.sdc"

[[rebuilt]]
committed = "views/1.1/challis_tsvad.upf"
built = "build/eco/tree/build/views/challis_tsvad.upf"

# Limits for the shift mode and the scan ports, as in release 1.0
[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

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
