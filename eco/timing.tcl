# Gain floor ECO: timing on the routed wires, mended by Vt swaps of new cells
#
# Run with CORNER=slow for setup and hold, then with CORNER=fast for hold,
# one corner a session as sign-off times them, and last with CORNER=slow and
# FINAL=1 for the slow corner's figures on the final database. Only cells
# that the ECO added, released cells with a pin on a touched net, and the
# launch flip-flops of released paths that the change pulls under the hold
# margin may change, and only between versions of one cell that share its
# footprint, so no wire moves. Released clock cells stay as they are.

source flow/common.tcl
set ::clock_tree_built 1
set eco_dir build/eco/flow
set report_dir $eco_dir/reports
file mkdir $report_dir
set corner $::env(CORNER)
read_libraries $corner
read_lef $eco_lef
foreach lib [set eco_${corner}_libs] { read_liberty $lib }
set database [expr {[info exists ::env(FINAL)] ? "final" : "routed"}]
read_db $eco_dir/$database.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
read_spef $eco_dir/routed.spef
set block [ord::get_db_block]

# After a clock gate changed flavor, the slow session's own figures came
# out hundreds of ps off, while a new session on the same cells agreed with
# the paths. The figures are therefore read in a session of their own.
if {$database eq "final"} {
    report_stage eco_timing_$corner
    exit
}

# new cells, and the swaps of the slow session
set new_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_cell_* $name] || [string match csr.floor.* $name]
        || [string match sequencer.floor_copy* $name] || [string match sequencer.frame_floor* $name]
        || [string match eco_scan_hold_* $name] || [string match eco_clock_gate_* $name]} {
        dict set new_cells $name 1
    }
}
set channel [open $eco_dir/touched_nets.txt]
set touched_nets [lsearch -all -inline -not [split [read $channel] \n] ""]
close $channel
set released_cells 0
foreach name $touched_nets {
    set net [$block findNet [string trim $name]]
    if {$net eq "NULL"} { error "touched net $name is not in the design" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $new_cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set clock_cell 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
        }
        if {$clock_cell || [string match ICG* [[$inst getMaster] getName]]} continue
        dict set new_cells [$inst getName] 1
        incr released_cells
    }
}
puts "eco_timing: [dict size $new_cells] cells may change Vt, $released_cells of them released cells on touched nets"
set setup_slack [dict create]
if {$corner eq "fast"} {
    set channel [open $eco_dir/timing_swaps.txt]
    while {[gets $channel line] >= 0} {
        lassign $line name master slack
        if {[[$block findInst $name] getMaster] ne [[ord::get_db] findMaster $master]} { replace_cell $name $master }
        dict set setup_slack $name $slack
    }
    close $channel
}
report_stage eco_timing_${corner}_before

# Each round takes the paths of the failing endpoints and swaps their new
# cells: for setup one Vt faster (RVT to LVT, LVT to SLVT), for hold one Vt
# slower (SLVT to LVT, LVT to RVT) where the cell had 30 ps of setup slack.
# A hold miss at a flip-flop behind a new clock gate also takes that gate
# one Vt faster, so the capture clock comes earlier, where its flip-flops
# had 30 ps of setup slack. The slow session mends setup and then hold,
# the fast session hold.
proc faster {master} {
    if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin] || [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} { return $twin }
    return ""
}

proc slower {master} {
    if {[regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L twin] || [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R twin]} { return $twin }
    return ""
}

# setup slack of a new cell, as the slow session read it after its setup swaps
proc setup_slack_of {inst} {
    global setup_slack
    set name [$inst getName]
    if {[dict exists $setup_slack $name]} { return [dict get $setup_slack $name] }
    return -1e9
}

# worst setup slack at a cell's outputs, or at the inputs of a gate's flip-flops
proc live_setup_slack {inst} {
    set name [$inst getName]
    set worst 1e9
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[$sink getMTerm] getName] ne "CLK"} continue
            foreach pin {D SI} {
                set input [sta::find_pin [[$sink getInst] getName]/$pin]
                if {$input ne "NULL" && $input ne ""} { set worst [expr {min($worst, [get_property $input slack_max])}] }
            }
        }
        return $worst
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

proc mend {kind target} {
    global corner new_cells
    set swaps 0
    for {set round 0} {$round < 10} {incr round} {
        set ends [find_timing_paths -path_delay $kind -slack_max $target -group_path_count 10000 -endpoint_path_count 1]
        # The cells of every path are read before any slack, because a
        # slack query updates the timing and frees the paths found.
        set cells {}
        foreach path_end $ends {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            }
            if {$kind eq "min"} {
                set end [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
                set clock [$end findITerm CLK]
                if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getFirstOutput] ne "NULL"} {
                    set gate [[[$clock getNet] getFirstOutput] getInst]
                    if {[string match ICG* [[$gate getMaster] getName]]} { lappend cells [list gate $gate] }
                }
            }
        }
        set chosen [dict create]
        foreach entry $cells {
            set capture_gate [expr {[lindex $entry 0] eq "gate"}]
            set inst [lindex $entry end]
            set name [$inst getName]
            if {![dict exists $new_cells $name] || [dict exists $chosen $name]} continue
            set master [[$inst getMaster] getName]
            if {$kind eq "max"} {
                set twin [faster $master]
            } else {
                if {[setup_slack_of $inst] < 30} continue
                set twin [expr {$capture_gate ? [faster $master] : [slower $master]}]
            }
            if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} continue
            dict set chosen $name $twin
        }
        dict for {name twin} $chosen { replace_cell $name $twin }
        incr swaps [dict size $chosen]
        puts "eco_timing: $corner $kind round $round, [llength $ends] endpoints under $target ps, [dict size $chosen] swaps"
        if {![dict size $chosen]} break
    }
    return $swaps
}

# Released paths that the change pulls under the released hold margin
# have no new cell to swap: the new wires beside theirs add capacitance
# to the clock and data nets. Run r15's worst (query_high[4] of lane 6 to
# lane 5 in group 2) fell from +10.033 to +9.975 ps that way. Their launch
# flip-flop goes one Vt slower, where the slow session read 30 ps of setup
# slack at its output.
proc mend_launch {target flop_setup} {
    global corner
    set swaps 0
    for {set round 0} {$round < 5} {incr round} {
        set ends [find_timing_paths -path_delay min -slack_max $target -group_path_count 10000 -endpoint_path_count 1]
        set starts {}
        foreach path_end $ends {
            set pin [get_property $path_end startpoint]
            if {[$pin is_top_level_port]} continue
            lappend starts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
        set chosen [dict create]
        foreach inst $starts {
            set name [$inst getName]
            if {![dict exists $flop_setup $name] || [dict get $flop_setup $name] < 30 || [dict exists $chosen $name]} continue
            set twin [slower [[$inst getMaster] getName]]
            if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} continue
            dict set chosen $name $twin
        }
        dict for {name twin} $chosen {
            replace_cell $name $twin
            puts "eco_timing: launch flip-flop $name to $twin"
        }
        incr swaps [dict size $chosen]
        puts "eco_timing: $corner launch round $round, [llength $ends] endpoints under $target ps, [dict size $chosen] swaps"
        if {![dict size $chosen]} break
    }
    return $swaps
}

# The targets keep the released margins of +20 ps setup at SS and +10 ps
# hold at FF, with 3 ps for the difference between this extraction and
# sign-off's. A released path is mended only under 10.5 ps, because
# release 1.0's hold repair left many at 10 to 13 ps, and this stage read
# run r15's worst within 0.01 ps of sign-off.
set setup_target 23
set hold_target 13
set release_hold_target 10.5
set swaps 0
if {$corner eq "slow"} {
    incr swaps [mend max $setup_target]
    sta::find_delays
    foreach name [dict keys $new_cells] {
        dict set setup_slack $name [live_setup_slack [$block findInst $name]]
    }
    incr swaps [mend min $hold_target]
    puts "eco_timing: $corner, $swaps swaps"

    # each released flip-flop's worst setup slack
    set channel [open $eco_dir/flop_setup.txt w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $new_cells $name] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        puts $channel [list $name [live_setup_slack $inst]]
    }
    close $channel

    # each new cell's master and its worst setup slack
    set channel [open $eco_dir/timing_swaps.txt w]
    foreach name [lsort [dict keys $new_cells]] {
        puts $channel [list $name [[[$block findInst $name] getMaster] getName] [dict get $setup_slack $name]]
    }
    close $channel
    exit
}
incr swaps [mend min $hold_target]
set flop_setup [dict create]
set channel [open $eco_dir/flop_setup.txt]
while {[gets $channel line] >= 0} { dict set flop_setup {*}$line }
close $channel
incr swaps [mend_launch $release_hold_target $flop_setup]
puts "eco_timing: $corner, $swaps swaps"
report_stage eco_timing_$corner

# No extraction ran in this session, so the database still holds every
# patch of the router and is written as it is.
global_connect
write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v
write_def $eco_dir/final.def
