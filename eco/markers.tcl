# Gain floor ECO: router markers between rerouted and held wires
#
# The scratch route sees the held nets as special wiring, and its checker
# does not judge corner spacing from a special wire's corner. The spliced
# DEF is read here with every net as regular wiring, the router's checker
# runs over the area of the rerouted wires, and each held net that a marker
# pairs with a rerouted net is written out. The next attempt of the route
# keeps those nets as regular wires, so that the router sees both sides.

source flow/common.tcl
set_thread_count 8
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $eco_lef
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]
set report $::env(MARKER_REPORT)

set rerouted [dict create]
set channel [open $::env(REROUTED)]
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne ""} { dict set rerouted $name 1 }
}
close $channel

# area of the rerouted wires
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
dict for {name flag} $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "rerouted net $name has no wiring in $::env(SPLICED_DEF)" }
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
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set area [list [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]]
puts "eco_markers: [dict size $rerouted] rerouted nets within $area"

drt::check_drc -box $area -output_file $report

# held nets that a marker pairs with a rerouted net
set channel [open $report]
set text [read $channel]
close $channel
set held [dict create]
set markers 0
set kinds [dict create]
foreach {- kind sources} [regexp -all -inline -line {^violation type:\s*(.*?)\s*\n\s*srcs:(.*)$} $text] {
    set names [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }]]
    set ours [lmap name $names { expr {[dict exists $rerouted $name] ? $name : [continue]} }]
    set others [lmap name $names { expr {[dict exists $rerouted $name] ? [continue] : $name} }]
    if {![llength $ours] || ![llength $others]} continue
    incr markers
    dict incr kinds $kind
    foreach name $others {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set held $name 1
    }
}
set channel [open $::env(MARKED) w]
foreach name [lsort [dict keys $held]] { puts $channel $name }
close $channel
puts "eco_markers: $markers markers between rerouted and held wires ([join [lmap {kind count} $kinds { list $kind $count }] {, }]), [dict size $held] held nets"
