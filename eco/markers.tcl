# Gain floor ECO: router markers on the nets of the ECO
#
# The scratch route sees the held nets as special wiring, and its checker
# does not judge corner spacing from a special wire's corner. The spliced
# DEF is read here with every net as regular wiring, and the router's
# checker runs over the area of the nets that the attempt routed. A marker
# counts when it pairs two nets and one of them is routed by the ECO. The
# nets of each marker and the nets that the route's own violations name
# are written out, and the next attempt keeps them as regular wiring with
# every net of the ECO, so that the router sees both sides of each marker.

source flow/common.tcl
set_thread_count 8
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $eco_lef
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(MARKER_REPORT)

proc read_names {path} {
    set names [dict create]
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {$name ne ""} { dict set names $name 1 }
    }
    close $channel
    return $names
}

set rerouted [read_names $::env(REROUTED)]
set named [read_names $::env(NAMED)]

# areas of the ECO's wires
# Each net's box, widened by 2 um, is merged with the boxes that it
# overlaps, so that markers far from any new wire are not searched for.
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set margin [expr {2 * $dbu}]
set boxes {}
dict for {name flag} $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "routed net $name has no wiring in $::env(SPLICED_DEF)" }
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set x1 [expr {min($x1, [$shape xMin])}]
            set y1 [expr {min($y1, [$shape yMin])}]
            set x2 [expr {max($x2, [$shape xMax])}]
            set y2 [expr {max($y2, [$shape yMax])}]
        }
    }
    lappend boxes [list [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

set merged 1
while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
        set index 0
        set joined 0
        foreach other $result {
            if {[overlap $box $other]} {
                lassign $box x1 y1 x2 y2
                lassign $other ox1 oy1 ox2 oy2
                lset result $index [list [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}] [expr {max($x2, $ox2)}] [expr {max($y2, $oy2)}]]
                set joined 1
                set merged 1
                break
            }
            incr index
        }
        if {!$joined} { lappend result $box }
    }
    set boxes $result
}
puts "eco_markers: [dict size $rerouted] routed nets in [llength $boxes] areas"

# the checker, one area at a time, on two global grids
# The checker works in tiles of 7 global cells and reports false markers
# where a tile's edge cuts a wire. On run r14, every one of the 98
# two-net markers between released wires lay within 0.015 um of a tile
# edge. But real markers lie on tile edges too: sign-off found 5 on run
# r15 that the check had left out there. So the check runs on the DEF's
# grid of 0.57 um cells and again on one of 0.6 um cells, and a marker of
# the first check counts where it lies 0.015 um or more from a tile edge,
# or where the second check finds it too. On run r15 this gave sign-off's
# 5 markers; the second check alone also found 7 markers that sign-off
# did not, which are not counted.
set gcell [$block getGCellGrid]
set die [$block getDieArea]
set edge_reach [expr {round(0.015 * $dbu)}]
set steps [list [list [lindex [$gcell getGridX] 1] [lindex [$gcell getGridY] 1]] \
    [list [expr {round(0.6 * $dbu)}] [expr {round(0.6 * $dbu)}]]]

proc on_tile_edge {low high tile} {
    global edge_reach
    expr {floor(($high + $edge_reach) / double($tile)) * $tile >= $low - $edge_reach}
}

set pattern {^violation type:\s*(.*?)\s*\n\s*srcs:(.*)\n\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)$}
set found [dict create]
set text ""
set pass 0
foreach step $steps {
    incr pass
    lassign $step step_x step_y
    $gcell resetGrid
    $gcell addGridPatternX 0 [expr {[$die dx] / $step_x}] $step_x
    $gcell addGridPatternY 0 [expr {[$die dy] / $step_y}] $step_y
    set tile_x [expr {7 * $step_x}]
    set tile_y [expr {7 * $step_y}]
    set index 0
    foreach box $boxes {
        drt::check_drc -box $box -output_file $report.$index
        set channel [open $report.$index]
        set part [read $channel]
        close $channel
        file delete $report.$index
        append text $part
        incr index
        foreach {- kind sources x1 y1 x2 y2 layer_name} [regexp -all -inline -line $pattern $part] {
            set names [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }]]
            lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] bx1 by1 bx2 by2
            set key [list $kind $names $bx1 $by1 $bx2 $by2 $layer_name]
            if {$pass == 1} {
                dict set found $key [expr {![on_tile_edge $bx1 $bx2 $tile_x] && ![on_tile_edge $by1 $by2 $tile_y]}]
            } elseif {[dict exists $found $key]} {
                dict set found $key 1
            }
        }
    }
}
set channel [open $report w]
puts -nonewline $channel $text
close $channel

# markers that pair a net of the ECO with another net
set marked [dict create]
set edge_markers 0
dict for {name flag} $named { dict set marked $name 1 }
set markers 0
set kinds [dict create]
dict for {key away} $found {
    lassign $key kind names
    if {[llength $names] < 2} continue
    if {![llength [lmap name $names { expr {[dict exists $rerouted $name] ? $name : [continue]} }]]} continue
    if {!$away} {
        incr edge_markers
        continue
    }
    incr markers
    dict incr kinds $kind
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set marked $name 1
    }
}
set channel [open $::env(MARKED) w]
foreach name [lsort [dict keys $marked]] { puts $channel $name }
close $channel
puts "eco_markers: $edge_markers markers on tile edges left out"
puts "eco_markers: $markers markers on nets of the ECO ([join [lmap {kind count} $kinds { list $kind $count }] {, }]), [dict size $named] nets named by the route's violations"
puts "eco_markers: the next attempt keeps [dict size $marked] named nets as regular wiring with the nets of the ECO"
