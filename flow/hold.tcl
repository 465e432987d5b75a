# Hold repair at the fast corner

source flow/common.tcl
set ::clock_tree_built 1
open_stage cts fast
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage hold_unrepaired

# The kit's hold buffers (HB*) have fractional drives, which the placement
# stages keep out; for hold they take half the cells of plain buffers.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

write_db $build_dir/hold.odb
estimate_parasitics -placement
report_stage hold
