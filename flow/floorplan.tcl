# Floorplan: outline, rows, tracks, the reserved M7 tracks, SRAM row and pins

source flow/common.tcl

read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# area
# Scan flip-flops replace the DFFHQN cells two stages later, so each counts
# at its scan twin's area here and the start utilization holds after scan.
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend srams $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master $twin }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $srams] != 2 * [dict size $sram_pairs]} {
    error "expected [expr {2 * [dict size $sram_pairs]}] SRAMs, found [llength $srams]"
}

# outline
# The core was sized at RTL freeze for the cells and SRAMs at the start
# utilization and about 3:2, and is fixed since. Its height is a multiple of
# eight rows: with the margin of four rows, the north core edge then lies
# 0.024 um above a multiple of the M4 pitch, which puts the pins of the
# upside-down SRAMs on M4 tracks.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign $core_size core_width_um core_height_um
set core_width [to_dbu $core_width_um]
set core_height [to_dbu $core_height_um]
if {$core_width % $site_width != 0 || $core_height % (8 * $row_height) != 0} {
    error "core $core_size is not whole sites by a multiple of eight rows"
}
set margin [to_dbu $core_margin]
set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
initialize_floorplan -site $site_name \
    -die_area [lmap value $die { expr {$value / double($dbu)} }] \
    -core_area [lmap value $core { expr {$value / double($dbu)} }]
puts [format "floorplan: %.1f um2 of cells and %.1f um2 of SRAM, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $sram_area [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}] \
    [expr {[lindex $die 2] / double($dbu)}] [expr {[lindex $die 3] / double($dbu)}]]

# tracks
source $platform/openRoad/make_tracks.tcl

# reserved M7 tracks
# An obstruction one wire wide covers each reserved track over the die
# height. The router keeps clear of it; a track grid that merely left these
# tracks out still let wrong-way segments and vias onto them.
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set half_wire [expr {[$m7 getWidth] / 2}]
for {set x [to_dbu $reserved_offset]} {$x < [lindex $die 2]} {incr x [to_dbu $reserved_pitch]} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_wire}] 0 [expr {$x + $half_wire}] [lindex $die 3]
}

# SRAM row
# Pairs W0, W1, K, V and W2 stand west to east, flush with the north core
# edge, and the row is centred. The west SRAM of a pair holds bytes 0 to 15
# and is placed S, the east one FS, so both pin edges face the channel
# between them with the clock, enable and address pins at its mouth.
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set channel [to_dbu $sram_channel]
set pair_width [expr {2 * $sram_width + $channel}]
set row_width [expr {[dict size $sram_pairs] * $pair_width}]
if {$row_width > $core_width} { error "the SRAM row is wider than the core" }
set row_x [expr {$margin + ($core_width - $row_width) / 2 / $site_width * $site_width}]
set row_y [expr {[lindex $core 3] - $sram_height}]
set pair_index 0
dict for {pair index} $sram_pairs {
    set pair_x [expr {$row_x + $pair_index * $pair_width}]
    foreach half {west east} orient {R180 MX} x [list $pair_x [expr {$pair_x + $sram_width + $channel}]] {
        set pattern [format $sram_name_pattern $index [dict get $sram_halves $half]]
        set found [lsearch -all -inline -regexp [lmap inst $srams { $inst getName }] $pattern]
        if {[llength $found] != 1} { error "SRAM $pair $half: [llength $found] instances match $pattern" }
        set inst [$block findInst [lindex $found 0]]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
    }
    # The placer ignores this blockage. What keeps cells out of the channel
    # is the taps stage, which removes the rows of the whole SRAM band.
    set blockage [odb::dbBlockage_create $block [expr {$pair_x + $sram_width}] $row_y \
        [expr {$pair_x + $sram_width + $channel}] [lindex $core 3]]
    $blockage setSoft
    incr pair_index
}

# The SRAM pins must lie on M4 tracks, or the router can't reach them.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($centre - $m4_first) % $m4_pitch != 0} {
            error "[$inst getName]/[[$iterm getMTerm] getName] at y [expr {$centre / double($dbu)}] is off the M4 tracks"
        }
    }
}

# pins
# core_clk enters at the centre of the south edge. Streams, resets and scan
# share the south edge, which faces the DSP cluster: the input stream west of
# the clock and the output stream east of it. The AXI4-Lite port, irq and
# cfg_rst_n take the lower west edge beside the control registers.
set die_width [expr {[lindex $die 2] / double($dbu)}]
set die_height [expr {[lindex $die 3] / double($dbu)}]
set clock_pitch [expr {[[[ord::get_db_tech] findLayer [dict get $pin_layers south]] getPitchX] / double($dbu)}]
set clock_x [expr {round($die_width / 2 / $clock_pitch) * $clock_pitch}]
place_pin -pin_name core_clk -layer [dict get $pin_layers south] -location [list $clock_x 0] \
    -pin_size {0.024 0.240} -force_to_die_boundary
foreach group $pin_groups {
    lassign $group patterns edge from to
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} { error "no port matches $patterns" }
    set length [expr {$edge eq "south" ? $die_width : $die_height}]
    set side [dict get {south bottom west left} $edge]
    set_io_pin_constraint -pin_names $names \
        -region $side:[expr {$from * $length}]-[expr {$to * $length}]
}
place_pins -hor_layers [dict get $pin_layers west] -ver_layers [dict get $pin_layers south] -min_distance 2 \
    -min_distance_in_tracks

# routing layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

write_db $build_dir/floorplan.odb
report_stage floorplan
