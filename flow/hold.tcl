# Hold repair, with setup watched at the slow corner

source flow/common.tcl
set ::clock_tree_built 1
set ::hold_view 1
open_stage scan_restitch {slow fast}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage hold_unrepaired

# port hold guard
# Run r5 missed hold at FF by 4.5 ps from scan_in[6] to the first flip-flop
# of its chain, a path this stage had repaired to its 15 ps margin, so the
# input paths lost some 20 ps between here and the routed extraction. The
# inputs get a lower minimum delay for this repair only.
set port_hold_guard 15
set_input_delay {*}[at_mean_arrival core_clk] -min -$port_hold_guard [all_inputs -no_clocks]

# The hold view leaves cfg_clk out (see the functional constraints), so the
# control port's budgets count from core_clk here and its setup is not
# watched.
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

write_db $build_dir/hold.odb
estimate_parasitics -placement
report_stage hold
