# CI gate on the stitched global placement: constraints of both modes, SRAMs and supplies

source flow/common.tcl
read_libraries
read_db $build_dir/scan_stitch.odb
source $platform/setRC.tcl

set failures {}
proc fail {message} {
    global failures
    puts "FAIL $message"
    lappend failures $message
}

# A constraint that matches nothing
# Every object query of the SDC must find something, so the queries fail
# loudly here instead of warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::ci_$command
    proc ::$command {args} [format {
        set found [::ci_%1$s {*}$args]
        if {![llength $found]} { error "%1$s $args matches nothing" }
        return $found
    } $command]
}

# constraints of each mode
# The shift file redefines every clock and adds its case analysis, so reading
# it after the functional one leaves exactly the shift constraints. In shift,
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# the registers behind gates show as unconstrained there; signoff --early
# times them and judges that mode's endpoints.
foreach mode {func shift} checks {{} {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}} {
    if {[catch {read_sdc constraints/$mode.sdc} message]} {
        fail "$mode: $message"
        continue
    }
    estimate_parasitics -placement
    sta::redirect_string_begin
    check_setup -verbose {*}$checks
    set problems [string trim [sta::redirect_string_end]]
    if {$problems ne ""} { fail "$mode: check_setup\n[join [lrange [split $problems \n] 0 20] \n]" }
}

# SRAMs
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
    foreach other $srams {
        if {$other eq $inst} break
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [dict get {POWER VDD GROUND VSS} $type]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}

# The cells are not legal yet, so the grid is checked on its own shapes, and
# each SRAM by the vias that join its M4 supply rails to the grid above.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/power_grid_$net.rpt} connected] || !$connected} {
        fail "$net: the grid has unconnected shapes ($report_dir/power_grid_$net.rpt)"
    }
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "M4"} { lappend vias [$box getViaXY] }
        }
    }
    foreach inst $srams {
        set box [$inst getBBox]
        set joined 0
        foreach xy $vias {
            lassign $xy x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { incr joined }
        }
        if {!$joined} { fail "[$inst getName]: no via joins its $net rails to the grid" }
    }
}

if {[llength $failures]} {
    puts "ci_checks: [llength $failures] failed"
    exit 1
}
puts "ci_checks: passed"
