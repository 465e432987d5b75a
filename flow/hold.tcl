# Hold repair, with setup watched at the slow corner

source flow/common.tcl
set ::clock_tree_built 1
open_stage scan_restitch {slow fast}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage hold_unrepaired

# With both corners loaded, cfg_clk takes the slow corner's latency down to
# its gate at the fast corner too, so paths into cfg_clk registers show some
# 120 ps of hold misses that a single-corner analysis does not have. Repair
# here buffers them anyway, because a fast-corner session alone put hold
# buffers on setup-critical paths (117 ps each at SS) that it could not see.
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

write_db $build_dir/hold.odb
estimate_parasitics -placement
report_stage hold
