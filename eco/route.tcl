# ECO routing of the touched nets on a routed design, every other net held

source flow/common.tcl
# The scratch route is timed and sized at 8 threads.
set_thread_count 8

# The released design has SLVT cells from the timing ECO. Liberty is read
# too, because global routing tells clock leaf nets from the clock tree's
# inner nets by the register clock pins they drive.
read_libraries
read_lef $eco_lef
foreach lib $eco_slow_libs { read_liberty $lib }

# The design comes as DEF, the form that the splice works on. The
# constraints give global routing its clock nets.
read_def $::env(ECO_DEF)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routed_def $::env(ROUTED_DEF)
set report_base [file rootname $routed_def]

# touched nets
set channel [open $::env(TOUCHED)]
set touched [dict create]
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} { error "touched net $name is not in $::env(ECO_DEF)" }
    dict set touched $name 1
}
close $channel
if {![dict size $touched]} { error "$::env(TOUCHED) names no net" }

# nets that keep their wires
# After the first attempt the session starts from the last attempt's
# spliced DEF, and every net that it routed keeps its wires, as do the
# held nets that its violations or markers named, with their released
# wires. They are all regular wiring, so the router judges every rule
# between them and changes a wire only where a rule fails.
set kept [dict create]
if {[info exists ::env(KEEP)]} {
    set channel [open $::env(KEEP)]
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {$name eq ""} continue
        if {[$block findNet $name] eq "NULL"} { error "kept net $name is not in $::env(ECO_DEF)" }
        dict set kept $name 1
        dict set touched $name 1
    }
    close $channel
}

# nets laid afresh
# The router can stop with DRT-1231 where a kept wire covers every access
# point of a pin. The stage then routes that pin's net again from its pins.
if {[info exists ::env(FRESH)] && [file exists $::env(FRESH)]} {
    set channel [open $::env(FRESH)]
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {$name eq ""} continue
        if {[$block findNet $name] eq "NULL"} { error "net $name to lay afresh is not in $::env(ECO_DEF)" }
        dict unset kept $name
        dict set touched $name 1
    }
    close $channel
}
puts "eco_route: [dict size $kept] nets keep their wires as regular wiring"

# reserved M7 tracks
# They are obstructions that the floorplan made over the die height, and
# DEF carries them as layer blockages. Each is checked against the
# floorplan's rule, so a design that lost them never reaches the router.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer $reserved_layer]
set half_wire [expr {[$m7 getWidth] / 2}]
set expected {}
for {set x [expr {round($reserved_offset * $dbu)}]} {$x < [$die xMax]} {incr x [expr {round($reserved_pitch * $dbu)}]} {
    lappend expected [list [expr {$x - $half_wire}] [$die yMin] [expr {$x + $half_wire}] [$die yMax]]
}
set found {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[lsort $found] ne [lsort $expected]} {
    error "the design has [llength $found] $reserved_layer obstructions, the floorplan's reserved tracks are [llength $expected]"
}
puts "eco_route: [llength $found] reserved $reserved_layer tracks are obstructed"

# held nets as special wiring
# Each held net's wire is copied shape by shape into a special wire and then
# destroyed, so neither router can move it. odb's shape iterator has no Tcl
# binding, and the path iterator, which gives the segments with their end
# extensions and the vias, skips the router's patches. The decoder gives
# each patch's layer and anchor point, and its offsets are read from the raw
# wire data, where a patch is the RECT opcode followed by three operands.
set rect_opcode 14
set opcode_mask 0x1f
set start [clock seconds]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set held 0
set boxes 0
set patches 0
set unrouted {}

# nets over new cells
# A released wire on M1 or M2, or a via between them, over a new cell can
# cover the cell's pins, and held it would leave them without access. Such
# nets are routed again with the touched ones. The new cells' boxes come from
# NEW_CELLS, and a grid of 2 um cells finds the boxes near a shape.
set covered_layers {M1 M2 V1}
set grid [expr {2 * $dbu}]
set cell_grid [dict create]
if {[info exists ::env(NEW_CELLS)]} {
    set channel [open $::env(NEW_CELLS)]
    while {[gets $channel line] >= 0} {
        lassign $line x1 y1 x2 y2
        for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
            for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
                dict lappend cell_grid $gx,$gy [list $x1 $y1 $x2 $y2]
            }
        }
    }
    close $channel
}

proc over_new_cell {x1 y1 x2 y2} {
    global grid cell_grid
    for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
        for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
            if {![dict exists $cell_grid $gx,$gy]} continue
            foreach box [dict get $cell_grid $gx,$gy] {
                lassign $box bx1 by1 bx2 by2
                if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 1 }
            }
        }
    }
    return 0
}

proc covers_new_cell {wire} {
    global covered_layers iterator path path_shape
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
            } elseif {[[$shape getTechLayer] getName] ni $covered_layers} {
                continue
            }
            if {[over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { return 1 }
        }
    }
    return 0
}

set uncovered {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {![dict exists $touched [$net getName]] && [dict size $cell_grid] && $wire ne "NULL" && [covers_new_cell $wire]} {
        dict set touched [$net getName] 1
        lappend uncovered [$net getName]
    }
    if {[dict exists $kept [$net getName]]} continue
    if {[dict exists $touched [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        $net destroySWires
        continue
    }
    incr held
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1 && ![$net isSpecial]} { lappend unrouted [$net getName] }
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]

    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
    }

    set anchors {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_RECT} {
            lappend anchors [list [$decoder getLayer] {*}[$decoder getPoint]]
        }
    }
    if {[llength $anchors]} {
        set offsets {}
        set length [$wire length]
        for {set index 0} {$index < $length} {incr index} {
            if {([$wire getOpcode $index] & $opcode_mask) == $rect_opcode} {
                lappend offsets [lmap operand {0 1 2 3} { $wire getData [expr {$index + $operand}] }]
                incr index 3
            }
        }
        if {[llength $offsets] != [llength $anchors]} {
            error "[$net getName]: [llength $anchors] patches decoded, [llength $offsets] in the wire data"
        }
        foreach anchor $anchors offset $offsets {
            lassign $anchor layer x y
            lassign $offset x1 y1 x2 y2
            odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
            incr patches
        }
    }

    odb::dbWire_destroy $wire
    $net setSpecial
}
if {[llength $unrouted]} {
    error "[llength $unrouted] held nets have no wiring, so the ECO would leave them open: [lrange $unrouted 0 19]"
}
puts "eco_route: $held nets held as $boxes special shapes and $patches patches in [expr {[clock seconds] - $start}] s"
puts "eco_route: [llength $uncovered] released nets over new cells routed again"

# clock keep-out
# A new wire on the track beside a clock wire adds its coupling to the
# clock: in run r13 one ECO net along an M4 trunk added 2 fF to it and
# made the launch clock of released paths 4 ps later. The tracks on both
# sides of every held clock wire on M4 to M7 are obstructed in this session
# only, and the obstructions are not spliced back. A strip that a kept
# wire already crosses is left out, or the router would have to move that
# wire off it.
set keepout_layers {M4 M5 M6 M7}
set kept_grid [dict create]
dict for {name flag} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lassign $box x1 y1 x2 y2
            foreach layer $layers {
                if {$layer ni $keepout_layers} continue
                for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
                    for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
                        dict lappend kept_grid $layer,$gx,$gy $box
                    }
                }
            }
        }
    }
}

proc crosses_kept {layer x1 y1 x2 y2} {
    global grid kept_grid
    for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
        for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
            if {![dict exists $kept_grid $layer,$gx,$gy]} continue
            foreach box [dict get $kept_grid $layer,$gx,$gy] {
                lassign $box bx1 by1 bx2 by2
                if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 1 }
            }
        }
    }
    return 0
}

set keepouts 0
set crossed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![$net isSpecial] || [dict exists $touched [$net getName]]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] ni $keepout_layers} continue
            set pitch [$layer getPitch]
            foreach side {-1 1} {
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set shift [list 0 [expr {$side * $pitch}]]
                } else {
                    set shift [list [expr {$side * $pitch}] 0]
                }
                lassign $shift dx dy
                set strip [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                if {[crosses_kept [$layer getName] {*}$strip]} {
                    incr crossed
                    continue
                }
                odb::dbObstruction_create $block $layer {*}$strip
                incr keepouts
            }
        }
    }
}
puts "eco_route: $keepouts keep-out strips beside held clock wires, $crossed left out where kept wires cross them"

# guides
# The guides come from a global route of every net in a session of its own
# (eco/guides.tcl), since the global router counts no special wiring.
# A kept net's guides also hold the global cells that its wires cross. A
# released net's global route need not follow its detailed wires, and on
# those guides alone the router would lay it anew.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set guides $::env(GUIDES)
if {[dict size $kept]} {
    set gcell [$block getGCellGrid]
    set step_x [lindex [$gcell getGridX] 1]
    set step_y [lindex [$gcell getGridY] 1]
    set wire_cells [dict create]
    dict for {name flag} $kept {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} { error "kept net $name has no wiring in $::env(ECO_DEF)" }
        set cells [dict create]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                set x1 [expr {[$shape xMin] / $step_x * $step_x}]
                set y1 [expr {[$shape yMin] / $step_y * $step_y}]
                set x2 [expr {min(([$shape xMax] + $step_x - 1) / $step_x * $step_x, [$die xMax])}]
                set y2 [expr {min(([$shape yMax] + $step_y - 1) / $step_y * $step_y, [$die yMax])}]
                if {$x2 <= $x1} { set x2 [expr {min($x1 + $step_x, [$die xMax])}] }
                if {$y2 <= $y1} { set y2 [expr {min($y1 + $step_y, [$die yMax])}] }
                foreach layer $layers { dict set cells "$x1 $y1 $x2 $y2 $layer" 1 }
            }
        }
        dict set wire_cells $name [dict keys $cells]
    }
    set guides $report_base.kept.guides
    set source [open $::env(GUIDES)]
    set target [open $guides w]
    set name ""
    while {[gets $source line] >= 0} {
        if {$name eq ""} {
            set name [string trim $line]
        } elseif {[string trim $line] eq ")"} {
            if {[dict exists $wire_cells $name]} {
                foreach cell [dict get $wire_cells $name] { puts $target $cell }
                dict unset wire_cells $name
            }
            set name ""
        }
        puts $target $line
    }
    close $source
    close $target
    if {[dict size $wire_cells]} { error "[dict size $wire_cells] kept nets have no global guides" }
    puts "eco_route: the guides of [dict size $kept] kept nets hold the cells of their wires"
}
read_guides $guides

# detailed routing
# The nets that the router's violations name are written out, and the next
# attempt routes them again as regular wiring, because a second detailed
# route in the same session keeps the first one's view of the held wires.
set eco_route_passes 16
detailed_route -droute_end_iter $eco_route_passes -output_drc $report_base.drc.rpt -verbose 1
set channel [open $report_base.drc.rpt]
set report [read $channel]
close $channel
set named [dict create]
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set named $name 1
    }
}
set channel [open $report_base.named.txt w]
foreach name [lsort [dict keys $named]] { puts $channel $name }
close $channel
puts "eco_route: [dict size $named] nets named by the violations"

# every net that this route lays anew
set channel [open $report_base.rerouted.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel

set channel [open $report_base.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set open {}
dict for {name flag} $touched {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend open $name }
}
puts "eco_route: [dict size $touched] nets routed, [llength $open] without wiring, $violations violations left"
if {[llength $open]} { error "the router left touched nets without wiring: $open" }

write_def $routed_def
