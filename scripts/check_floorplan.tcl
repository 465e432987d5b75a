# Holds a placed database and the flow settings to the floorplan and scan
# targets of the specification. Run from the project root:
#   PLACED=build/flow/place.odb openroad -no_init -exit scripts/check_floorplan.tcl

source flow/settings.tcl

# targets
set target_utilization 52.0
set utilization_tolerance 0.5
set target_aspect 1.5
set aspect_tolerance 0.05
set target_pairs {W0 W1 K V W2}
set target_channel 10.0
set target_orients {west R180 east MX}
set target_edges {
    south {core_clk rst_n cfg_clk_en s_axis_* m_axis_* scan_en scan_in* scan_out*}
    west  {s_axil_* irq cfg_rst_n}
}
set target_top_layer M7
set target_reserved {layer M7 offset 0.016 pitch 0.192}
set target_chains 8

set failures 0
proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "FAIL $name"
        foreach problem [lrange $problems 0 9] { puts "     $problem" }
        if {[llength $problems] > 10} { puts "     ... [expr {[llength $problems] - 10}] more" }
    } else {
        puts "PASS $name"
    }
}

if {![info exists ::env(PLACED)]} { set ::env(PLACED) $build_dir/place.odb }
read_db $::env(PLACED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# settings
set problems {}
if {[dict keys $sram_pairs] ne $target_pairs} { lappend problems "SRAM pairs run [dict keys $sram_pairs]" }
if {abs($sram_channel - $target_channel) > 1e-6} { lappend problems "SRAM channel is $sram_channel um" }
if {[lindex $signal_layers end] ne $target_top_layer || [lindex $clock_layers end] ne $target_top_layer} {
    lappend problems "top routing layers are [lindex $signal_layers end] and [lindex $clock_layers end]"
}
if {$reserved_layer ne [dict get $target_reserved layer] || abs($reserved_offset - [dict get $target_reserved offset]) > 1e-9
    || abs($reserved_pitch - [dict get $target_reserved pitch]) > 1e-9} {
    lappend problems "reserved tracks are $reserved_layer at $reserved_offset + k $reserved_pitch"
}
if {$scan_chains != $target_chains} { lappend problems "$scan_chains scan chains" }
verdict "flow settings" $problems

# start utilization
# Cells and SRAMs over the core of the database just after the scan swap,
# before taps count and before placement adds buffers.
set problems {}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build_dir/scan.odb
set start_block [[$start_db getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_core [$start_block getCoreArea]
set start_utilization [expr {100.0 * $area / ([um [$start_core dx]] * [um [$start_core dy]])}]
if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
    lappend problems [format "start utilization %.2f%%" $start_utilization]
}
foreach corner {xMin yMin xMax yMax} {
    if {[$start_core $corner] != [$core $corner]} { lappend problems "core $corner moved after the start" }
}
verdict [format "start utilization %.2f%%" $start_utilization] $problems

# outline
set core_aspect [expr {double([$core dx]) / [$core dy]}]
verdict [format "outline %.1f x %.1f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $core_aspect] \
    [expr {abs($core_aspect - $target_aspect) > $aspect_tolerance ? [list "aspect $core_aspect"] : {}}]

# SRAM row and channel keep-outs
set problems {}
set previous_east ""
dict for {pair index} $sram_pairs {
    set boxes {}
    foreach half {west east} {
        set pattern [format $sram_name_pattern $index [dict get $sram_halves $half]]
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $sram_master && [regexp $pattern [$inst getName]]} { lappend found $inst }
        }
        if {[llength $found] != 1} {
            lappend problems "$pair $half: [llength $found] SRAMs match $pattern"
            continue
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        dict set boxes $half $box
        if {[$inst getOrient] ne [dict get $target_orients $half]} {
            lappend problems "$pair $half [$inst getName] is [$inst getOrient]"
        }
        if {[$box yMax] != [$core yMax]} { lappend problems "$pair $half is not flush with the north core edge" }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
            lappend problems "$pair $half lies outside the core"
        }
    }
    if {[dict size $boxes] != 2} continue
    set west [dict get $boxes west]
    set east [dict get $boxes east]
    if {$previous_east ne "" && [$west xMin] < [$previous_east xMax]} { lappend problems "$pair is out of order" }
    set previous_east $east
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    if {abs($channel - $target_channel) > 0.001} { lappend problems "$pair channel is $channel um" }
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$west xMax] && [$area xMax] >= [$east xMin] && [$area yMin] <= [$west yMin] && [$area yMax] >= [$west yMax]} {
            set covered 1
        }
    }
    if {!$covered} { lappend problems "$pair channel has no placement blockage" }
}
verdict "SRAM row: pairs [dict keys $sram_pairs] west to east, S and FS, flush north, channels kept out" $problems

# SRAM band
# No row and no standard cell beside the SRAMs, from the bottom of the row
# (less the halo) to the north core edge.
set problems {}
set band_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}] }
}
set band_bottom [expr {$band_bottom - round($macro_halo * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $band_bottom} { lappend problems "row [$row getName] at y = [um [[$row getBBox] yMin]] um" }
}
set band_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $band_bottom} {
        if {[incr band_cells] <= 5} { lappend problems "[$inst getName] at y = [um [[$inst getBBox] yMin]] um" }
    }
}
if {$band_cells > 5} { lappend problems "[expr {$band_cells - 5}] more cells in the band" }
verdict [format "SRAM band above y = %.2f um: no rows, no cells" [um $band_bottom]] $problems

# pin sides
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    dict for {side patterns} $target_edges {
        foreach pattern $patterns { if {[string match $pattern $name]} { set edge $side } }
    }
    if {$edge eq ""} { lappend problems "$name has no edge in the targets"; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend problems "$name is not placed"; continue }
    foreach box [[lindex $pins 0] getBoxes] {
        set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box xMin] == [$die xMin]}]
        if {!$on_edge} { lappend problems "$name is not on the $edge edge" }
        if {[[$box getTechLayer] getName] ne [dict get $pin_layers $edge]} {
            lappend problems "$name is on [[$box getTechLayer] getName]"
        }
        if {$name eq "core_clk" && abs([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) > 2 * $dbu} {
            lappend problems "core_clk is [um [expr {abs([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2}]] um from the centre"
        }
    }
}
verdict "pin sides" $problems

# routing layers
set problems {}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != 0 && [$block getMaxRoutingLayer] > $top_level} {
    lappend problems "the database routes signals up to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT
                $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
                lappend problems "[$net getName] has a wire on [[$decoder getLayer] getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend problems "[$bterm getName] is above $target_top_layer" }
        }
    }
}
verdict "signals on M1 to $target_top_layer" $problems

# reserved M7 tracks
# x = offset + k pitch from the die origin. One obstruction over the die
# height, and no power or signal metal on any of them.
set problems {}
set layer [$tech findLayer [dict get $target_reserved layer]]
set offset [expr {round([dict get $target_reserved offset] * $dbu)}]
set pitch [expr {round([dict get $target_reserved pitch] * $dbu)}]
set half [expr {[$layer getWidth] / 2}]
proc reserved_overlap {x_min x_max} {
    upvar offset offset pitch pitch half half
    set k [expr {int(floor(double($x_min - $offset - $half) / $pitch))}]
    for {} {$offset + $k * $pitch - $half < $x_max} {incr k} {
        set centre [expr {$offset + $k * $pitch}]
        if {$x_max > $centre - $half && $x_min < $centre + $half} { return $centre }
    }
    return ""
}
# x spans of a via's shapes on a layer, the via standing at x
proc via_spans {via x layer} {
    set spans {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} { lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]] }
    }
    return $spans
}
# x spans of a routed wire's segments and vias on a layer
proc wire_spans {wire layer} {
    set spans {}
    set half [expr {[$layer getWidth] / 2}]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set current ""
    set previous ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set current [$decoder getLayer]
            set previous ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set x [lindex [$decoder getPoint] 0]
            if {$current eq $layer} {
                set from [expr {$previous eq "" ? $x : $previous}]
                lappend spans [list [expr {min($from, $x) - $half}] [expr {max($from, $x) + $half}]]
            }
            set previous $x
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            if {$previous ne ""} { lappend spans {*}[via_spans $via $previous $layer] }
            set current [$decoder getLayer]
        }
    }
    return $spans
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
for {set x $offset} {$x < [$die xMax]} {incr x $pitch} {
    if {![dict exists $obstructed $x]} { lappend problems "no obstruction over x = [um $x]" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set spans [via_spans $via [lindex [$box getViaXY] 0] $layer]
            } elseif {[$box getTechLayer] eq $layer} {
                set spans [list [list [$box xMin] [$box xMax]]]
            } else {
                set spans {}
            }
            foreach span $spans {
                set centre [reserved_overlap {*}$span]
                if {$centre ne ""} { lappend problems "[$net getName] covers the track at x = [um $centre]" }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach span [wire_spans $wire $layer] {
        set centre [reserved_overlap {*}$span]
        if {$centre ne ""} { lappend problems "[$net getName] covers the track at x = [um $centre]" }
    }
}
verdict "reserved $target_top_layer tracks" $problems

# scan chains
# Each chain runs from scan_in[N] to scan_out[N] through SI and QN, across
# any buffers and inverters that repair put in, and every SDFH lies on one.
set problems {}
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}
# The SI pins and scan outputs that a net reaches through repeaters
proc scan_targets {net} {
    set targets {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend targets [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend targets [list flop $inst]
        } elseif {[is_repeater $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend targets {*}[scan_targets [$output getNet]]
                }
            }
        }
    }
    return $targets
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops $inst 0 }
}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set input [$block findBTerm scan_in\[$chain\]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { lappend problems "scan_in\[$chain\] drives nothing"; continue }
    set net [$input getNet]
    set length 0
    while 1 {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            lappend problems "chain $chain forks or stops after $length flip-flops ([llength $targets] scan loads)"
            break
        }
        lassign [lindex $targets 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at $target" }
            break
        }
        if {![dict exists $flops $target] || [dict get $flops $target]} {
            lappend problems "chain $chain loops at [$target getName]"
            break
        }
        dict set flops $target 1
        incr length
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} { lappend problems "chain $chain stops at [$target getName]"; break }
    }
    lappend lengths $length
}
set missing [dict size [dict filter $flops value 0]]
if {$missing} { lappend problems "$missing scan flip-flops lie on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "chain lengths $lengths"
}
set enabled 0
set scan_enable [$block findBTerm scan_en]
set pending [list [$scan_enable getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
            incr enabled
        } elseif {[is_repeater [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
}
if {$enabled != [dict size $flops]} { lappend problems "scan_en reaches $enabled of [dict size $flops] SE pins" }
verdict "scan: [dict size $flops] flip-flops in chains of $lengths" $problems

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
