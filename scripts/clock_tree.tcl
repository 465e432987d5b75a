# Clock tree after clock tree synthesis: utilization, skew, insertion delay and clock slew
#   ODB=build/flow/cts.odb [SPEF=...] [REPORT=...] [SDC_DIR=constraints] openroad -no_init -no_splash -exit scripts/clock_tree.tcl

# The script runs itself once for each mode and corner, since each needs a
# session of its own.

set check clock_tree
if {![info exists ::env(SDC_DIR)]} { set ::env(SDC_DIR) constraints }
set modes [dict create func $::env(SDC_DIR)/func.sdc shift $::env(SDC_DIR)/shift.sdc]
set corners {SS FF}

proc verdict {passed figure} {
    global check
    puts "CHECK $check [expr {$passed ? "PASS" : "FAIL"}] $figure"
    exit [expr {$passed ? 0 : 1}]
}

proc fail_session {message} {
    puts "CLOCK_TREE error $message"
    exit 1
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    verdict 0 "no readable database in ODB"
}
if {[info exists ::env(SPEF)] && ![file readable $::env(SPEF)]} {
    verdict 0 "SPEF $::env(SPEF) is not readable"
}

# One mode and corner
if {[info exists ::env(CLOCK_TREE_MODE)]} {
    set mode $::env(CLOCK_TREE_MODE)
    set corner $::env(CLOCK_TREE_CORNER)
    if {[catch {
        source flow/settings.tcl
        set_thread_count 4
        read_db $::env(ODB)
        set block [ord::get_db_block]

        set libraries $slow_libs
        foreach inst [$block getInsts] {
            if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
                foreach lib $slow_libs { lappend libraries [regsub {_LVT_} $lib {_SLVT_}] }
                break
            }
        }
        foreach lib [lsort -unique $libraries] {
            set lib [regsub {_SS_} $lib "_${corner}_"]
            if {![file readable $lib]} { error "no Liberty $lib" }
            read_liberty $lib
        }
        # The SRAM has one typical view, used at both corners.
        read_liberty $sram_lib
    } message]} {
        fail_session "cannot read the database or Liberty: $message"
    }

    # Clock-path slew limits as the SDC sets them
    set ::slew_limits {}
    rename set_max_transition sdc_set_max_transition
    proc set_max_transition {args} {
        if {"-clock_path" in $args} {
            set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
            set objects [lindex $args end]
            foreach clock [get_clocks -quiet $objects] { lappend ::slew_limits [get_name $clock] $value }
        }
        sdc_set_max_transition {*}$args
    }
    set ::clock_tree_built 1
    if {[catch {read_sdc [dict get $modes $mode]} message]} {
        fail_session "cannot read [dict get $modes $mode]: $message"
    }
    rename set_max_transition {}
    rename sdc_set_max_transition set_max_transition

    # OpenSTA passes no edge through a clock gate whose enable is held at 1,
    # which the shift mode does with scan_en. The tree's delays do not depend
    # on the enable, so the case is lifted for these figures.
    catch {unset_case_analysis [get_ports scan_en]}

    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} { set routed 1; break }
    }
    source $platform/setRC.tcl
    if {[info exists ::env(SPEF)]} {
        read_spef $::env(SPEF)
    } elseif {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }

    # Walk the tree from the clock port
    # Cells that pass a clock (buffers, inverters, gates, muxes) are walked
    # through; a pin that clocks a register or an SRAM ends a branch.
    set sinks {}
    set tree_pins {}
    set tree_cells 0
    set tree_buffers 0
    set pending [get_nets -quiet core_clk]
    if {$pending eq ""} { fail_session "no core_clk net" }
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin
                continue
            }
            set cell [get_cells -of_objects $pin]
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            set passes 0
            foreach output $outputs {
                if {[llength [get_property $output clocks]]} {
                    set passes 1
                    set name [get_full_name $output]
                    if {![dict exists $seen $name]} {
                        dict set seen $name 1
                        lappend tree_pins $output
                        set next [get_nets -quiet -of_objects $output]
                        if {$next ne ""} { lappend pending $next }
                    }
                }
            }
            if {$passes} {
                lappend tree_pins $pin
                incr tree_cells
                set lib_cell [get_lib_cells -quiet -of_objects $cell]
                if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
                    incr tree_buffers
                }
            }
        }
    }
    if {!$tree_buffers} { fail_session "no buffer or inverter on core_clk: the tree is not built" }

    # Insertion and skew by clock, SRAM clock pins counted and shown apart
    # A sink that no clock edge reaches is counted as untimed.
    set arrivals [dict create]
    set untimed [dict create]
    foreach pin $sinks {
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        set clock [get_name [lindex $clocks 0]]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e15} {
            dict incr untimed $clock
            continue
        }
        set sram [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
        dict lappend arrivals $clock $arrival
        if {$sram} { dict lappend arrivals "$clock SRAM" $arrival }
    }
    dict for {group values} $arrivals {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set clock [lindex $group 0]
        set sram [expr {[llength $group] > 1}]
        set missing [expr {!$sram && [dict exists $untimed $clock] ? [dict get $untimed $clock] : 0}]
        puts [format "CLOCK_TREE sinks mode=%s corner=%s clock=%s sram=%d count=%d untimed=%d min=%.1f max=%.1f skew=%.1f" \
            $mode $corner $clock $sram [llength $values] $missing $low $high [expr {$high - $low}]]
    }

    # Slew at every tree pin against the clock's limit
    set worst ""
    set worst_pin ""
    set over 0
    foreach pin [concat $tree_pins $sinks] {
        set slew [get_property $pin slew_max]
        if {$worst eq "" || $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {[dict exists $::slew_limits $name] && $slew > [dict get $::slew_limits $name]} {
                incr over
                if {$over <= 5} { puts [format "CLOCK_TREE over pin=%s slew=%.1f limit=%s" [get_full_name $pin] $slew [dict get $::slew_limits $name]] }
                break
            }
        }
    }
    set limit_text [expr {[dict size $::slew_limits] ? [join [lmap {clock value} $::slew_limits {set x $clock:$value}] ,] : "none"}]
    puts [format "CLOCK_TREE slew mode=%s corner=%s pins=%d cells=%d worst=%.1f worst_pin=%s limit=%s over=%d" \
        $mode $corner [llength [concat $tree_pins $sinks]] $tree_cells $worst $worst_pin $limit_text $over]
    exit 0
}

# Utilization: cells, taps and macros over the core
if {[catch {read_db $::env(ODB)} message]} {
    verdict 0 "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]

# Each mode and corner in a session of its own
if {![info exists ::env(REPORT)]} { set ::env(REPORT) build/checks/clock_tree.rpt }
file mkdir [file dirname $::env(REPORT)]
set sink_rows {}
set slew_rows {}
set problems {}
set examples {}
foreach {mode sdc} $modes {
    foreach corner $corners {
        set ::env(CLOCK_TREE_MODE) $mode
        set ::env(CLOCK_TREE_CORNER) $corner
        set failed [catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] 2>@1} output]
        set lines [lsearch -all -inline -glob [split $output \n] "CLOCK_TREE *"]
        set slews 0
        foreach line $lines {
            set fields [dict create]
            foreach {- key value} [regexp -all -inline {(\w+)=(\S+)} $line] { dict set fields $key $value }
            switch [lindex $line 1] {
                sinks { lappend sink_rows $fields }
                slew { lappend slew_rows $fields; incr slews }
                over { lappend examples "$mode $corner: [dict get $fields pin] [dict get $fields slew] ps over [dict get $fields limit]" }
                error { lappend problems "$mode $corner: [lrange $line 2 end]" }
                default { lappend problems "$mode $corner: unparsed line $line" }
            }
        }
        if {$failed || !$slews} {
            if {![llength [lsearch -all -glob $lines "CLOCK_TREE error *"]]} {
                lappend problems "$mode $corner: the session ended without figures"
            }
            set log [file rootname $::env(REPORT)]_${mode}_$corner.log
            set channel [open $log w]
            puts $channel $output
            close $channel
        }
    }
}
unset ::env(CLOCK_TREE_MODE) ::env(CLOCK_TREE_CORNER)

# Report
set channel [open $::env(REPORT) w]
puts $channel "Clock tree, [file tail $::env(ODB)], utilization [format %.1f $utilization]%"
puts $channel "Insertion delay is the latest clock arrival at each sink in ps; skew is its spread over the sinks."
puts $channel ""
set format "%-6s %-6s %-10s %-6s %7s %8s %13s %13s %8s"
puts $channel [format $format mode corner clock sinks count untimed insertion_min insertion_max skew]
foreach row $sink_rows {
    puts $channel [format $format [dict get $row mode] [dict get $row corner] [dict get $row clock] \
        [expr {[dict get $row sram] ? "SRAM" : "all"}] [dict get $row count] [dict get $row untimed] \
        [dict get $row min] [dict get $row max] [dict get $row skew]]
}
puts $channel ""
set format "%-6s %-6s %7s %6s %11s %-24s %5s %s"
puts $channel [format $format mode corner pins cells worst_slew limit over worst_pin]
foreach row $slew_rows {
    puts $channel [format $format [dict get $row mode] [dict get $row corner] [dict get $row pins] [dict get $row cells] \
        [dict get $row worst] [dict get $row limit] [dict get $row over] [dict get $row worst_pin]]
}
set over [tcl::mathfunc::max 0 {*}[lmap row $slew_rows { dict get $row over }]]
if {$over} {
    lappend problems "up to $over clock-tree pins over the slew limit in a mode and corner"
}
if {[llength $problems] || [llength $examples]} {
    puts $channel ""
    puts $channel "Misses:"
    foreach problem [concat $problems $examples] { puts $channel "  $problem" }
}
close $channel
set channel [open $::env(REPORT)]
puts -nonewline [read $channel]
close $channel

# Summary: the functional mode at the slow corner, core_clk with every sink
set summary "utilization [format %.1f $utilization]%"
foreach row $sink_rows {
    if {[dict get $row mode] eq "func" && [dict get $row corner] eq "SS" && [dict get $row clock] eq "core_clk" && ![dict get $row sram]} {
        append summary ", core_clk at SS: insertion [dict get $row min] to [dict get $row max] ps, skew [dict get $row skew] ps"
    }
}
set limited [llength [lsearch -all -inline -not -exact [lmap row $slew_rows { dict get $row limit }] none]]
set worst_slew [tcl::mathfunc::max 0 {*}[lmap row $slew_rows { dict get $row worst }]]
append summary ", worst clock slew [format %.1f $worst_slew] ps"
append summary [expr {$limited ? " against the SDC's clock-path limit" : ", no clock-path slew limit in the SDC"}]
if {[llength $problems]} {
    verdict 0 "$summary; [join $problems {; }]"
}
verdict 1 "$summary, [file tail $::env(ODB)]"
