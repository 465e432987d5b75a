# Procedures shared by the OpenROAD stages

source flow/settings.tcl
set_thread_count $threads
file mkdir $report_dir

# One corner, or several in one session
proc read_libraries {{corners slow}} {
    global tech_lef cell_lefs sram_lef slow_libs fast_libs sram_lib
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $sram_lef
    if {[llength $corners] == 1} {
        foreach lib [set ${corners}_libs] { read_liberty $lib }
        read_liberty $sram_lib
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
        read_liberty -corner $corner $sram_lib
    }
}

# The database of an earlier stage, with its constraints and wire models
proc open_stage {previous {corners slow}} {
    global build_dir platform dont_use
    read_libraries $corners
    read_db $build_dir/$previous.odb
    read_sdc constraints/func.sdc
    source $platform/setRC.tcl
    set_dont_use $dont_use
}

# The scan flip-flop that replaces a DFFHQN master, of the same drive and Vt
proc scan_twin {master_name} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR])$} $master_name -> drive vt]} { return "" }
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# Cells (no taps), their area, and utilization as cells, taps and SRAMs over the core
proc area_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set total_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
        set total_area [expr {$total_area + $area}]
        if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
    return [list $cells $cell_area [expr {100.0 * $total_area / $core_area}]]
}

# Cell count, utilization, slack at the slow corner and the worst paths
proc report_stage {stage} {
    global report_dir
    lassign [area_figures] cells cell_area utilization
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set summary [format "%s: %d cells, %.0f um2 of cells, utilization %.1f%%, WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" \
        $stage $cells $cell_area $utilization $wns $tns $hold]
    puts $summary
    set file $report_dir/$stage.rpt
    set channel [open $file w]
    puts $channel $summary
    close $channel
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} >> $file
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
