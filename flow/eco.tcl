# Timing ECO on the routed database, from extracted parasitics

source flow/common.tcl
set ::clock_tree_built 1
open_stage detail_route {slow fast}
set block [ord::get_db_block]

# parasitics of the routed wires, at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco_before.spef }
report_stage eco_before

# Cells as they stand, so only what the repair adds, resizes or moves is
# legalized and rerouted
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
remove_fillers
set before [cell_state $block]

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# wires of every net that touches a new, resized or moved cell
set after [cell_state $block]
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# Filler again before routing, as in the routing stage
filler_placement $filler_cells
global_connect

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_end_iter $droute_end_iteration -output_drc $report_dir/eco_drc.rpt -verbose 1

check_placement -verbose
write_db $build_dir/eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco_after.spef }
report_stage eco
