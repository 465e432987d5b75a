# Global routing and repair on its parasitics

source flow/common.tcl
set ::clock_tree_built 1
open_stage hold
set_wire_rc -clock -layer $clock_wire_layer

# layers
# M1 carries only cell pins; the reserved M7 tracks are obstructions from
# the floorplan, so the router sees two thirds of M7.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_unrepaired

# repair
# The incremental router ended this repair with a wrapped edge usage on run
# r5 (GRT-0229, usage 65534 against 3,400), so the repair works on the first
# route's parasitics and the whole design is routed again after it.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_repaired.rpt

write_db $build_dir/global_route.odb
estimate_parasitics -global_routing
report_stage global_route
