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
# The repairs see the wires of the route before them, so the nets that a
# repair changed are routed again incrementally and the next repair sees
# them. One round left 31 pins over the slew limit on the read multiplexer
# nets and a second left 2 (trial on run r7's database). A whole second
# route instead moved other nets, and a repair loop around it did not
# converge (11, 4 and 10 slew pins).
foreach pass {1 2} {
    repair_design -slew_margin 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_design$pass.rpt
    estimate_parasitics -global_routing
    puts [format "global_route: round %d, design repair, %d slew pins over, WNS %.1f ps" $pass \
        [sta::max_slew_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_timing$pass.rpt
    estimate_parasitics -global_routing
    puts [format "global_route: round %d, timing repair, %d slew pins over, WNS %.1f ps" $pass \
        [sta::max_slew_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
check_placement -verbose

write_db $build_dir/global_route.odb
estimate_parasitics -global_routing
report_stage global_route
