# Procedures shared by the ECO stages

# ECO on a routed database: fillers out, cells noted, incremental global
# routing on, with the layers and adjustments of the global_route stage
proc eco_begin {} {
    global eco_before signal_layers clock_layers routing_adjustments
    remove_fillers
    set eco_before [cell_state]
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Only new and resized cells are legalized; the wires of every net that
# touches a new, resized or moved cell are routed again, then fillers go back
# in ahead of detailed routing.
proc eco_finish {stage} {
    global eco_before report_dir signal_layers clock_layers filler_cells
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $eco_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    set after [cell_state]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [dict get $after $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "$stage: [expr {[dict size $after] - [dict size $eco_before]}] cells added, [dict size $touched] nets to route again"

    # Only the nets whose wires were destroyed get new guides. A whole global
    # route here gave every net new guides, and the router then found
    # 1,353,676 violations by 30% of its first pass (run r4). The incremental
    # router ends with some congestion (GRT-0116 on run r4's 307 nets), which
    # is allowed, and the detailed router takes it from there.
    global_route -end_incremental -allow_congestion

    filler_placement $filler_cells
    global_connect
    if {[dict size $touched] == 0} return

    # Every other net keeps its wires, so a few passes settle the new ones.
    # After that the router's passes cover the whole die again for a handful
    # of violations (4 to 35 minutes each in run r4), so the ECO stops at 10
    # and leaves what is left to sign-off's DRC.
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    detailed_route \
        -droute_end_iter 10 -output_drc $report_dir/${stage}_drc.rpt -verbose 1
    check_placement -verbose
}

# Parasitics of the routed wires, for the next stage. Extraction drops the
# router's patches from the database in memory, so it runs after write_db.
proc extract_routed {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
