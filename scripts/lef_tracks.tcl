# Reserved M7 tracks and pins in the hand-off abstract
#   LEF=build/views/challis_tsvad.lef NETLIST=build/views/challis_tsvad.v UPF=constraints/challis_tsvad.upf \
#   openroad -no_init -no_splash -exit scripts/lef_tracks.tcl

source flow/settings.tcl
set check lef_tracks
set track_layer M7
set track_offset_um 0.016
set track_pitch_um 0.192
set supply_layer M9

proc verdict {passed figure} {
    global check
    puts "CHECK $check [expr {$passed ? "PASS" : "FAIL"}] $figure"
    exit [expr {$passed ? 0 : 1}]
}

foreach name {LEF NETLIST UPF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        verdict 0 "no readable file in $name"
    }
}
foreach lef [list $tech_lef $::env(LEF)] {
    if {[catch {read_lef $lef} message]} {
        verdict 0 "cannot read $lef: $message"
    }
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    verdict 0 "$::env(LEF) has no macro $design"
}
set tech [ord::get_db_tech]
set layer [$tech findLayer $track_layer]
if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
    verdict 0 "$track_layer is missing or not vertical"
}

# Every rectangle in the file must have reached the database, so that a line
# the reader skipped cannot hide an obstruction.
set channel [open $::env(LEF)]
set text [read $channel]
close $channel
set written [regexp -all -line {^\s*RECT\s} $text]
set polygons [regexp -all -line {^\s*POLYGON\s} $text]
set read_boxes [llength [$master getObstructions]]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { incr read_boxes [llength [$mpin getGeometry]] }
}
if {$polygons || $written != $read_boxes} {
    verdict 0 "$written rectangles and $polygons polygons in $::env(LEF), $read_boxes read"
}

# tracks
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set wire [$layer getWidth]
set half_wire [expr {$wire / 2}]
set track_step [$layer getPitch]
set offset [expr {round($track_offset_um * $dbu)}]
set pitch [expr {round($track_pitch_um * $dbu)}]
if {$pitch % $track_step != 0} {
    verdict 0 "reserved pitch $track_pitch_um um is not a whole number of $track_layer tracks"
}
set every [expr {$pitch / $track_step}]
set last_track [expr {($width - $half_wire - $offset) / $track_step}]
set reserved_tracks [expr {$last_track / $every + 1}]
set other_tracks [expr {$last_track + 1 - $reserved_tracks}]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc track_x {n} {
    global offset track_step
    return [expr {$offset + $n * $track_step}]
}

# Findings by kind, with the first few places
set findings [dict create]
proc finding {kind text} {
    global findings
    dict incr findings "$kind count"
    if {![dict exists $findings "$kind places"]} {
        dict set findings "$kind places" {}
    }
    if {[llength [dict get $findings "$kind places"]] < 5} {
        dict lappend findings "$kind places" $text
    }
}

# M7 shapes: obstructions and any pin on the layer
set shapes {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
        lappend shapes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} {
                lappend shapes [list "pin [$mterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Reserved tracks
# A wire on a reserved track needs the spacing that the wider of it and the
# shape takes, over their parallel run, which is the shape's whole height.
set blocked [dict create]
foreach shape $shapes {
    lassign $shape what x_min y_min x_max y_max
    set shape_width [expr {min($x_max - $x_min, $y_max - $y_min)}]
    set spacing [expr {max([$layer getSpacing], [$layer findV55Spacing [expr {max($shape_width, $wire)}] [expr {$y_max - $y_min}]])}]
    set reach [expr {$half_wire + $spacing}]
    set first [expr {max(0, ($x_min - $reach - $offset) / $pitch)}]
    set last [expr {min($reserved_tracks - 1, ($x_max + $reach - $offset) / $pitch + 1)}]
    for {set k $first} {$k <= $last} {incr k} {
        set centre [expr {$offset + $k * $pitch}]
        if {$x_max > $centre - $reach && $x_min < $centre + $reach} {
            dict set blocked $k 1
            finding "reserved tracks under $track_layer $what" \
                "x = [um $centre] ([um $x_min] [um $y_min] [um $x_max] [um $y_max])"
        }
    }
}

# Other tracks
# Each must be obstructed, one wire wide, over the whole height.
set cover [dict create]
foreach shape $shapes {
    lassign $shape what x_min y_min x_max y_max
    if {$what ne "obstruction"} continue
    set first [expr {max(0, -((-($x_min + $half_wire - $offset)) / $track_step))}]
    set last [expr {min($last_track, ($x_max - $half_wire - $offset) / $track_step)}]
    for {set n $first} {$n <= $last} {incr n} {
        if {$n % $every} { dict lappend cover $n [list $y_min $y_max] }
    }
}
set open_tracks 0
for {set n 0} {$n <= $last_track} {incr n} {
    if {$n % $every == 0} continue
    set covered 0
    set gap ""
    if {[dict exists $cover $n]} {
        foreach span [lsort -integer -index 0 [dict get $cover $n]] {
            lassign $span y_min y_max
            if {$y_min > $covered} break
            set covered [expr {max($covered, $y_max)}]
        }
    }
    if {$covered < $height} {
        incr open_tracks
        finding "$track_layer tracks not obstructed" "x = [um [track_x $n]] from y = [um $covered]"
    }
}

# Ports of the netlist
set channel [open $::env(NETLIST)]
set ports [dict create]
set in_module 0
while {[gets $channel line] >= 0} {
    if {!$in_module} {
        set in_module [regexp "^module $design\\s*\\(" $line]
        continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;\s*$} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name [string toupper $direction]
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" [string toupper $direction]
            }
        }
    } elseif {[dict size $ports]} {
        break
    }
}
close $channel
if {![dict size $ports]} {
    verdict 0 "no ports of $design found in $::env(NETLIST)"
}

# Supply ports of the power intent
set channel [open $::env(UPF)]
set supplies [lmap {match name} [regexp -all -inline -line {^\s*create_supply_port\s+(\S+)} [read $channel]] { set name }]
close $channel
if {![llength $supplies]} {
    verdict 0 "no supply port in $::env(UPF)"
}

# Pins
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes 0
    set supply_boxes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr boxes
            if {[[$box getTechLayer] getName] eq $supply_layer} { incr supply_boxes }
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$name ni $supplies} {
            finding "supply pins not in the power intent" $name
        } elseif {!$supply_boxes} {
            finding "supply pins without $supply_layer shapes" $name
        } else {
            lappend supply_pins $name
        }
        continue
    }
    if {![dict exists $ports $name]} {
        finding "pins not in the netlist" $name
    } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
        finding "pins of the wrong direction" "$name [$mterm getIoType]"
    } elseif {!$boxes} {
        finding "pins without shapes" $name
    } else {
        incr signal_pins
    }
}
dict for {name direction} $ports {
    if {[$master findMTerm $name] eq "NULL"} { finding "ports without a pin" $name }
}
foreach name $supplies {
    if {$name ni $supply_pins && [$master findMTerm $name] eq "NULL"} { finding "supply ports without a pin" $name }
}

puts [format "%s over a die %s x %s um: %d tracks, %d of them reserved at x = %s + %s k um" \
    $track_layer [um $width] [um $height] [expr {$last_track + 1}] $reserved_tracks [um $offset] [um $pitch]]
puts [format "%d %s shapes, %d signal pins for %d netlist ports, supplies %s on %s" \
    [llength $shapes] $track_layer $signal_pins [dict size $ports] [join [lsort $supply_pins] {, }] $supply_layer]
set failed 0
dict for {key value} $findings {
    if {[lindex $key end] ne "count"} continue
    set kind [lrange $key 0 end-1]
    incr failed $value
    puts "  $value $kind: [join [dict get $findings "$kind places"] {, }]"
}

set figure [format "%d of %d reserved tracks open, %d of %d other tracks obstructed, %d findings, %s" \
    [expr {$reserved_tracks - [dict size $blocked]}] $reserved_tracks [expr {$other_tracks - $open_tracks}] $other_tracks \
    $failed [file tail $::env(LEF)]]
verdict [expr {$failed == 0}] $figure
