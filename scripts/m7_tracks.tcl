# Reserved M7 tracks and the top signal layer
#   ODB=build/flow/final.odb openroad -no_init -no_splash -exit scripts/m7_tracks.tcl

set check m7_tracks
set track_layer M7
set track_offset_um 0.016
set track_pitch_um 0.192

proc verdict {passed figure} {
    global check
    puts "CHECK $check [expr {$passed ? "PASS" : "FAIL"}] $figure"
    exit [expr {$passed ? 0 : 1}]
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    verdict 0 "no readable database in ODB"
}
if {[catch {read_db $::env(ODB)} message]} {
    verdict 0 "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL"} {
    verdict 0 "$::env(ODB) holds no block"
}
set layer [$tech findLayer $track_layer]
if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
    verdict 0 "$track_layer is missing or not vertical"
}
set top_level [$layer getRoutingLevel]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set offset [expr {[$die xMin] + round($track_offset_um * $dbu)}]
set pitch [expr {round($track_pitch_um * $dbu)}]
set half_width [expr {[$layer getWidth] / 2}]
set tracks [expr {([$die xMax] - $offset + $pitch - 1) / $pitch}]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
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

# The reserved track that a shape from x_min to x_max on the layer covers
proc covered_track {x_min x_max} {
    global offset pitch half_width
    set k [expr {int(floor(double($x_min + $half_width - $offset) / $pitch))}]
    for {} {$offset + $k * $pitch - $half_width < $x_max} {incr k} {
        set centre [expr {$offset + $k * $pitch}]
        if {$k >= 0 && $x_max > $centre - $half_width && $x_min < $centre + $half_width} {
            return $centre
        }
    }
    return ""
}

proc check_span {kind owner x_min x_max} {
    set centre [covered_track $x_min $x_max]
    if {$centre ne ""} {
        finding $kind "$owner at x = [um $centre]"
    }
}

# x spans on the track layer of a via placed at x
proc via_spans {via x} {
    global layer
    set spans {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
    }
    return $spans
}

proc above_top {tech_layer} {
    global top_level
    return [expr {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $top_level}]
}

proc via_above_top {via} {
    return [expr {[above_top [$via getTopLayer]]}]
}

# Special wires
set special_shapes 0
foreach net [$block getNets] {
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    set kind [expr {$signal ? "signal special wire" : "supply wire"}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set x [lindex [$box getViaXY] 0]
                foreach span [via_spans $via $x] {
                    incr special_shapes
                    check_span "$kind via" [$net getName] {*}$span
                }
                if {$signal && [via_above_top $via]} {
                    finding "signal above $track_layer" "[$net getName] via [$via getName]"
                }
            } else {
                if {[$box getTechLayer] eq $layer} {
                    incr special_shapes
                    check_span $kind [$net getName] [$box xMin] [$box xMax]
                }
                if {$signal && [above_top [$box getTechLayer]]} {
                    finding "signal above $track_layer" "[$net getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}

# Routed wires
set routed_nets 0
set wire_shapes 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    if {$signal} { incr routed_nets }
    set kind [expr {$signal ? "signal wire" : "supply wire"}]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach span [via_spans $via [lindex [$shape getViaXY] 0]] {
                    incr wire_shapes
                    check_span "$kind via" [$net getName] {*}$span
                }
                if {$signal && [via_above_top $via]} {
                    finding "signal above $track_layer" "[$net getName] via [$via getName]"
                }
            } else {
                if {[$shape getTechLayer] eq $layer} {
                    incr wire_shapes
                    check_span $kind [$net getName] [$shape xMin] [$shape xMax]
                }
                if {$signal && [above_top [$shape getTechLayer]]} {
                    finding "signal above $track_layer" "[$net getName] on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
}

# Block pins
set pin_shapes 0
foreach bterm [$block getBTerms] {
    set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                incr pin_shapes
                check_span "pin" [$bterm getName] [$box xMin] [$box xMax]
            }
            if {$signal && [above_top [$box getTechLayer]]} {
                finding "signal above $track_layer" "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Cell and macro geometry
# Only masters with shapes on the layer are traced, and only the x extent
# after the instance's orientation matters for a vertical track.
set master_shapes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $master_shapes $master]} continue
    set boxes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} { lappend boxes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list "pin [$mterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    dict set master_shapes $master $boxes
}
set cell_shapes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set boxes [dict get $master_shapes $master]
    if {![llength $boxes]} continue
    set width [$master getWidth]
    set height [$master getHeight]
    set x [lindex [$inst getLocation] 0]
    foreach box $boxes {
        lassign $box what x_min y_min x_max y_max
        switch [$inst getOrient] {
            R0 - MX { set span [list [expr {$x + $x_min}] [expr {$x + $x_max}]] }
            R180 - MY { set span [list [expr {$x + $width - $x_max}] [expr {$x + $width - $x_min}]] }
            R270 - MXR90 { set span [list [expr {$x + $y_min}] [expr {$x + $y_max}]] }
            R90 - MYR90 { set span [list [expr {$x + $height - $y_max}] [expr {$x + $height - $y_min}]] }
        }
        incr cell_shapes
        check_span "cell or macro $what" "[$inst getName] ([$master getName])" {*}$span
    }
}

# Fill
set fill_shapes 0
foreach fill [$block getFills] {
    if {[$fill getTechLayer] ne $layer} continue
    incr fill_shapes
    set rect [$fill getRect]
    check_span "fill" "fill" [$rect xMin] [$rect xMax]
}

# Routing blockages draw no metal. They are counted, not judged.
set blockages 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} { incr blockages }
}

puts [format "%d reserved %s tracks at x = %s + %s k um over a die %s um wide" \
    $tracks $track_layer [um $offset] [um $pitch] [um [$die dx]]]
puts [format "%s shapes: %d special wire, %d routed wire, %d pin, %d cell or macro, %d fill; %d routing blockages" \
    $track_layer $special_shapes $wire_shapes $pin_shapes $cell_shapes $fill_shapes $blockages]
set failed 0
dict for {key value} $findings {
    if {[lindex $key end] ne "count"} continue
    set kind [lrange $key 0 end-1]
    incr failed $value
    puts "  $value $kind: [join [dict get $findings "$kind places"] {, }]"
}

set routing [expr {$routed_nets ? "$routed_nets routed signal nets" : "no signal routing was there to check"}]
set figure "$tracks tracks, $failed shapes on them or signals above $track_layer, $routing, [file tail $::env(ODB)]"
verdict [expr {$failed == 0}] $figure
