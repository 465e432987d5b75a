# Stall and broadcast nets at the slow corner
#   ODB=build/flow/final.odb [SPEF=...] [REPORT=...] openroad -no_init -no_splash -exit scripts/stall_broadcast.tcl

set check stall_broadcast
set max_fanout 32

proc verdict {passed figure} {
    global check
    puts "CHECK $check [expr {$passed ? "PASS" : "FAIL"}] $figure"
    exit [expr {$passed ? 0 : 1}]
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    verdict 0 "no readable database in ODB"
}
if {[info exists ::env(SPEF)] && ![file readable $::env(SPEF)]} {
    verdict 0 "SPEF $::env(SPEF) is not readable"
}
if {![info exists ::env(REPORT)]} { set ::env(REPORT) build/checks/stall_broadcast.rpt }
file mkdir [file dirname $::env(REPORT)]

if {[catch {
    source flow/settings.tcl
    set_thread_count 4
    read_db $::env(ODB)

    # Slow-corner Liberty for every Vt in the database
    set libraries $slow_libs
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            foreach lib $slow_libs { lappend libraries [regsub {_LVT_} $lib {_SLVT_}] }
            break
        }
    }
    foreach lib [lsort -unique $libraries] { read_liberty $lib }
    read_liberty $sram_lib
} message]} {
    verdict 0 "cannot read the database or Liberty: $message"
}

# Wire delays need placed cells.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
    verdict 0 "$unplaced cells are not placed in [file tail $::env(ODB)]"
}

# Clocks are propagated once the database has a tree, as the SDC expects.
set clock_net [[$block findBTerm core_clk] getNet]
set ::clock_tree_built 0
foreach iterm [$clock_net getITerms] {
    set lib_cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        set ::clock_tree_built 1
    }
}
if {[catch {read_sdc constraints/func.sdc} message]} {
    verdict 0 "cannot read constraints/func.sdc: $message"
}

# scan_en is held low in functional operation, so paths into the scan
# chains are left out.
set_case_analysis 0 [get_ports scan_en]

# Parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} { set routed 1; break }
}
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Sources
# One stall copy for each lane group, SRAM pair, the softmax unit, the GRU
# and the sequencer; one broadcast root and one copy for each lane group,
# 17 bits each.
set expected_stall 12
set expected_bits 17
set expected_groups 4
set sources [dict create]
foreach cell [get_cells -quiet {sequencer.stall_* operand_file.root* operand_file.copies*}] {
    set name [get_full_name $cell]
    if {![llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} continue
    set register [regsub {\$.*$} $name {}]
    if {[regexp {^sequencer\.(stall_[a-z]+(?:_[a-z]+)*)(\[\d+\])?(?:\.copy)?$} $register -> base index]} {
        dict lappend sources [regsub {_q$} $base {}]$index $cell
    } elseif {[regexp {^operand_file\.root\[\d+\]$} $register]} {
        dict lappend sources broadcast_root $cell
    } elseif {[regexp {^operand_file\.copies\[(\d+)\]\.copy\[\d+\]$} $register -> group]} {
        dict lappend sources "broadcast_copy\[$group\]" $cell
    }
}

set problems {}
set stall_copies [llength [dict keys $sources stall_*]]
if {$stall_copies != $expected_stall} {
    lappend problems "$stall_copies of $expected_stall stall copies are registers"
}
set broadcast_sources [list broadcast_root]
for {set group 0} {$group < $expected_groups} {incr group} {
    lappend broadcast_sources "broadcast_copy\[$group\]"
}
foreach source $broadcast_sources {
    if {![dict exists $sources $source]} {
        lappend problems "no $source registers"
    } elseif {[llength [dict get $sources $source]] != $expected_bits} {
        lappend problems "$source has [llength [dict get $sources $source]] of $expected_bits registers"
    }
}

# Fanout of every driver from a register through buffers and inverters
proc driver_tree {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return [list 0 0 0] }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set fanout [llength $loads]
    set drivers 1
    set leaves 0
    foreach load $loads {
        set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $load]]
        if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
            set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
            lassign [driver_tree $output] sub_fanout sub_drivers sub_leaves
            set fanout [expr {max($fanout, $sub_fanout)}]
            incr drivers $sub_drivers
            incr leaves $sub_leaves
        } else {
            incr leaves
        }
    }
    return [list $fanout $drivers $leaves]
}

# The unit that an endpoint belongs to: a lane, a broadcast copy, an SRAM
# wrapper, or else the top-level instance
proc unit_of {pin_name} {
    if {[regexp {^lane_array\.groups\[(\d+)\]\.lanes\[(\d+)\]\.} $pin_name -> group member]} {
        return [list lanes [expr {8 * $group + $member}]]
    }
    if {[regexp {^operand_file\.copies\[(\d+)\]\.} $pin_name -> group]} {
        return [list copies $group]
    }
    if {[regexp {^memory\.pairs\[(\d+)\]\.macros\[(\d+)\]\.} $pin_name -> pair half]} {
        return [list SRAMs $pair.$half]
    }
    return [list units [lindex [split $pin_name .] 0]]
}

set rows {}
set worst_overall ""
set fanout_overall 0
set fanout_source ""
set source_spans [dict create]

# Across sources: latest arrival and worst slack by lane for the stall and
# the broadcast, by SRAM chip enable, and over the softmax unit
set lane_arrival [dict create stall {} broadcast {}]
set lane_slack [dict create stall {} broadcast {}]
set enable_arrival [dict create]
set enable_slack [dict create]
set softmax_ends 0
set softmax_arrival ""
set softmax_slack ""
proc keep_latest {name key value} {
    upvar $name table
    if {![dict exists $table {*}$key] || $value > [dict get $table {*}$key]} { dict set table {*}$key $value }
}
proc keep_lowest {name key value} {
    upvar $name table
    if {![dict exists $table {*}$key] || $value < [dict get $table {*}$key]} { dict set table {*}$key $value }
}
dict for {source cells} $sources {
    set fanout 0
    set drivers 0
    set leaves 0
    set clock_pins {}
    foreach cell $cells {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lassign [driver_tree $output] cell_fanout cell_drivers cell_leaves
            set fanout [expr {max($fanout, $cell_fanout)}]
            incr drivers $cell_drivers
            incr leaves $cell_leaves
        }
        lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }

    set ends [find_timing_paths -from $clock_pins -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    # Scan shift paths end at SI pins and are left out.
    set worst ""
    set latest_by_unit [dict create]
    set timed 0
    foreach end $ends {
        set pin_name [get_full_name [[$end vertex] pin]]
        if {[string match */SI $pin_name]} continue
        incr timed
        set slack [sta::time_sta_ui [$end slack]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        set unit [unit_of $pin_name]
        keep_latest latest_by_unit [list $unit] $arrival

        set family [expr {[string match stall_* $source] ? "stall" : ([string match broadcast_copy* $source] ? "broadcast" : "")}]
        if {$family ne "" && [lindex $unit 0] eq "lanes"} {
            keep_latest lane_arrival [list $family [lindex $unit 1]] $arrival
            keep_lowest lane_slack [list $family [lindex $unit 1]] $slack
        }
        if {$family eq "stall" && [regexp {^memory\.pairs\[(\d+)\]\.macros\[(\d+)\]\.sram\.macro/ce_in$} $pin_name -> pair half]} {
            set macro "[dict keys [dict filter $sram_pairs value $pair]] [dict keys [dict filter $sram_halves value $half]]"
            keep_latest enable_arrival [list $macro] $arrival
            keep_lowest enable_slack [list $macro] $slack
        }
        if {$family eq "stall" && $unit eq {units softmax}} {
            incr softmax_ends
            if {$softmax_arrival eq "" || $arrival > $softmax_arrival} { set softmax_arrival $arrival }
            if {$softmax_slack eq "" || $slack < $softmax_slack} { set softmax_slack $slack }
        }
    }
    if {!$timed} {
        lappend problems "no timed path from $source"
        lappend rows [list $source [llength $cells] $drivers $fanout $leaves 0 - - - - -]
        continue
    }

    # Spread: the latest arrival in each unit that the source feeds, latest
    # minus earliest over the units, counting the lanes alone where it
    # reaches any.
    set kinds [lsort -unique [lmap unit [dict keys $latest_by_unit] { lindex $unit 0 }]]
    set kind [expr {"lanes" in $kinds ? "lanes" : ([llength $kinds] == 1 ? [lindex $kinds 0] : "units")}]
    set pool {}
    dict for {unit arrival} $latest_by_unit {
        if {$kind eq "units" || [lindex $unit 0] eq $kind} { lappend pool $arrival }
    }
    set scope "[llength $pool] $kind"
    set earliest [tcl::mathfunc::min {*}$pool]
    set latest [tcl::mathfunc::max {*}$pool]
    lappend rows [list $source [llength $cells] $drivers $fanout $leaves $timed \
        [format %.1f $worst] $scope [format %.1f $earliest] [format %.1f $latest] [format %.1f [expr {$latest - $earliest}]]]

    if {$fanout > $max_fanout} { lappend problems "$source fanout $fanout" }
    if {$worst < 0} { lappend problems [format "%s slack %.1f ps" $source $worst] }
    if {$worst_overall eq "" || $worst < $worst_overall} { set worst_overall $worst }
    if {$fanout > $fanout_overall || $fanout_source eq ""} {
        set fanout_overall $fanout
        set fanout_source $source
    }
    dict set source_spans $source [list $earliest $latest]
}

# Summary
# Each line compares the latest arrivals of its members: lanes, SRAM chip
# enables, or the group copies over their own eight lanes.
proc span_text {arrivals slacks} {
    set order [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $order 0 1] first_name first
    lassign [lrange $order end-1 end] last_name last
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]
    set first [format %.1f $first]
    set last [format %.1f $last]
    return [format "latest arrival %.1f (%s) to %.1f (%s), spread %.1f, worst slack %.1f" \
        $first $first_name $last $last_name [expr {$last - $first}] $worst]
}
set expected_lanes [expr {8 * $expected_groups}]
set expected_enables 10
set summary {}
foreach family {stall broadcast} {
    set arrivals [dict get $lane_arrival $family]
    set reached [dict size $arrivals]
    set text "$reached of $expected_lanes lanes"
    if {$reached} {
        set named [dict create]
        dict for {lane arrival} $arrivals { dict set named "lane $lane" $arrival }
        append text ", [span_text $named [dict get $lane_slack $family]]"
    }
    lappend summary [list "$family to lanes" $text]
    if {$reached != $expected_lanes} { lappend problems "$family reaches $reached of $expected_lanes lanes" }
}
set reached [dict size $enable_arrival]
set text "$reached of $expected_enables SRAM chip enables (ce_in)"
if {$reached} { append text ", [span_text $enable_arrival $enable_slack]" }
lappend summary [list "stall to SRAM enables" $text]
if {$reached != $expected_enables} { lappend problems "stall reaches $reached of $expected_enables SRAM chip enables" }
if {$softmax_ends} {
    lappend summary [list "stall to softmax" [format "%d endpoints, latest arrival %.1f, worst slack %.1f" \
        $softmax_ends $softmax_arrival $softmax_slack]]
} else {
    lappend summary [list "stall to softmax" "no endpoint"]
    lappend problems "stall reaches no softmax endpoint"
}
foreach family {stall broadcast} pattern {stall_groups* broadcast_copy*} {
    set latest_by_copy [dict create]
    set slack_by_copy [dict create]
    foreach row $rows {
        lassign $row source - - - - timed worst - - latest
        if {[string match $pattern $source] && $timed} {
            dict set latest_by_copy $source $latest
            dict set slack_by_copy $source $worst
        }
    }
    set text "[dict size $latest_by_copy] of $expected_groups copies"
    if {[dict size $latest_by_copy]} { append text ", [span_text $latest_by_copy $slack_by_copy]" }
    lappend summary [list "$family group copies" $text]
}
if {[dict exists $source_spans broadcast_root]} {
    lassign [lmap time [dict get $source_spans broadcast_root] { format %.1f $time }] first last
    lappend summary [list "broadcast root" [format "latest arrival at the copies %.1f to %.1f, spread %.1f" \
        $first $last [expr {$last - $first}]]]
}
lappend summary [list "fanout" "largest $fanout_overall ($fanout_source), limit $max_fanout for every driver"]

# Report
set channel [open $::env(REPORT) w]
puts $channel "Stall and broadcast nets, [file tail $::env(ODB)], slow corner, $parasitics, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $channel "Times in ps. Fanout is the largest of any driver from the registers through buffers and inverters."
puts $channel "Earliest and latest are the latest arrivals in the first and last unit fed (lane, copy, SRAM or unit)."
puts $channel "The SRAM view is typical only, so slack at the SRAM pins is an estimate."
puts $channel ""
set header {source registers drivers max_fanout loads endpoints worst_slack units earliest latest spread}
set format "%-20s %9s %7s %10s %6s %9s %11s %11s %8s %8s %7s"
puts $channel [format $format {*}$header]
foreach row $rows { puts $channel [format $format {*}$row] }
puts $channel ""
puts $channel "Summary"
foreach line $summary { puts $channel [format "  %-24s %s" {*}$line] }
puts $channel ""
if {[llength $problems]} {
    puts $channel "Misses:"
    foreach problem $problems { puts $channel "  $problem" }
}
close $channel

set file [open $::env(REPORT)]
puts -nonewline [read $file]
close $file

set worst_text [expr {$worst_overall eq "" ? "none" : [format "%.1f ps" $worst_overall]}]
set figure "worst slack $worst_text, largest fanout $fanout_overall (limit $max_fanout), $stall_copies stall copies"
if {[llength $problems]} {
    verdict 0 "$figure; [join [lrange $problems 0 4] {; }], [file tail $::env(ODB)]"
}
verdict 1 "$figure, [file tail $::env(ODB)]"
