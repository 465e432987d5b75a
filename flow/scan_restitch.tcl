# Scan chains stitched again after the clock tree, in the order of the leaves

source flow/common.tcl
set ::clock_tree_built 1
open_stage cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains were stitched by placement alone, so consecutive flip-flops hang on
# different leaves of the tree, and every step from a leaf clocked early to
# one clocked late needs hold delay: 70% of the hold buffers of run r3 drove a
# scan input. Each chain keeps its flip-flops and its band of the core, but
# now takes them leaf by leaf: the leaves in the band's snake order, and the
# flip-flops of one leaf together.

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the chains as they stand, from each scan input through SI and QN
proc scan_flops_on {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[string match BUF* $master]} {
            lappend found {*}[scan_flops_on [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set order {}
    while {1} {
        set next [scan_flops_on $net]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        lappend order $flop
        set net [[$flop findITerm QN] getNet]
    }
    lappend chains $order
}
set traced [tcl::mathop::+ {*}[lmap order $chains { llength $order }]]
set total [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
if {$traced != $total} { error "traced $traced scan flip-flops of $total" }

# the scan inputs come off their old nets, with any buffer that fed them alone
proc remove_unloaded {inst} {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$output getBTerms]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            remove_unloaded [$iterm getInst]
        }
    }
}

set steps_before 0
set crossings_before 0
set crossings_after 0
set chain 0
foreach order $chains {
    set previous ""
    foreach flop $order {
        if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
            incr crossings_before
        }
        set previous $flop
    }

    # leaves in snake order of their centres over the band
    set groups [dict create]
    foreach flop $order {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set leaves {}
    dict for {name members} $groups {
        set xs [lmap flop $members { lindex [centre $flop] 0 }]
        set ys [lmap flop $members { lindex [centre $flop] 1 }]
        lappend leaves [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
    }
    set ys [lmap leaf $leaves { lindex $leaf 1 }]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set strip_count [expr {max(1, round(($top - $bottom) / double($dbu) / $scan_strip))}]
    if {$strip_count % 2 == 0} { incr strip_count }
    set strip_height [expr {max(1, ($top - $bottom + 1) / double($strip_count))}]
    set strips [lrepeat $strip_count {}]
    foreach leaf $leaves {
        set strip [expr {min($strip_count - 1, int(([lindex $leaf 1] - $bottom) / $strip_height))}]
        lset strips $strip [linsert [lindex $strips $strip] end $leaf]
    }
    set new_order {}
    set strip 0
    foreach members $strips {
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach leaf [lsort -integer $direction -index 0 $members] {
            set flops [lmap flop [lindex $leaf 2] { list {*}[centre $flop] $flop }]
            foreach flop [lsort -integer $direction -index 0 $flops] { lappend new_order [lindex $flop 2] }
        }
        incr strip
    }

    # new nets
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set previous ""
    foreach flop $new_order {
        set scan_input [$flop findITerm SI]
        set old [$scan_input getNet]
        $scan_input disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} { remove_unloaded $inst }
        }
        $scan_input connect $net
        if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
            incr crossings_after
        }
        set net [[$flop findITerm QN] getNet]
        set previous $flop
    }
    # The port keeps the buffer that drives it alone, and only that buffer's
    # input moves to the new end of the chain. Run r4 joined the ports to the
    # last flip-flops' nets, and sign-off found scan_out[0] and scan_out[1]
    # meeting logic with no buffer between.
    set output [$block findBTerm scan_out\[$chain\]]
    set port_net [$output getNet]
    set port_driver [$port_net getFirstOutput]
    if {$port_driver ne "NULL" && [llength [$port_net getITerms]] == 1
        && [string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
        set port_input [[$port_driver getInst] findITerm A]
        set old [$port_input getNet]
        $port_input disconnect
        $port_input connect $net
    } else {
        set old $port_net
        $output disconnect
        $output connect $net
    }
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} { remove_unloaded $inst }
    }
    incr steps_before [expr {[llength $order] - 1}]
    incr chain
}
puts "scan_restitch: $traced flip-flops in $scan_chains chains; steps between leaves $crossings_before before, $crossings_after after, of $steps_before"

# scan-enable leaves over the fanout limit
# Each clock gate clone of the tree stage joins the scan-enable leaf of its
# registers, so some leaves grew past the limit of 32 (34 on run r5, which
# shift mode saw and the functional repair did not, since scan_en is
# constant there). Such a leaf gets a twin on the same parent net, which
# takes the east half of its loads.
set scan_enable_limit 32
set split_leaves 0
foreach inst [$block getInsts] {
    if {![string match scan_en_tree_0_* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $scan_enable_limit} continue
    set master [$inst getMaster]
    set twin [odb::dbInst_create $block $master [$inst getName]_split]
    set twin_net [odb::dbNet_create $block [$inst getName]_split_out]
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set loads [lsort -integer -index 0 [lmap iterm $loads { list {*}[centre [$iterm getInst]] $iterm }]]
    set east [lrange $loads [expr {[llength $loads] / 2}] end]
    foreach load $east {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $twin_net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $east { lindex $load 0 }]] / [llength $east]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $east { lindex $load 1 }]] / [llength $east]}]
    $twin setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $twin setPlacementStatus PLACED
    incr split_leaves
}
puts "scan_restitch: $split_leaves scan-enable leaves split for fanout"

# The step from one leaf to the next can be a long wire, so the new scan
# nets get buffered where slew or load asks for it.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_design -slew_margin 20
detailed_placement
check_placement -verbose

write_db $build_dir/scan_restitch.odb
