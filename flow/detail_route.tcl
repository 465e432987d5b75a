# Detailed routing

source flow/common.tcl
set ::clock_tree_built 1
open_stage global_route

# Filler before routing, since decaps placed after it can break spacing to
# the wires. Decaps go first, so the gaps fill with them where they fit.
filler_placement $filler_cells
global_connect
check_placement -verbose

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
    -droute_end_iter $droute_end_iteration -output_drc $report_dir/detail_route_drc.rpt -save_guide_updates -verbose 1

write_db $build_dir/detail_route.odb

set channel [open $report_dir/detail_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "detail_route: $violations violations left"

# Parasitics for the ECO. Extraction drops the router's patches from the
# database in memory, so it runs after write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/detail_route.spef
read_spef $build_dir/detail_route.spef
report_stage detail_route
