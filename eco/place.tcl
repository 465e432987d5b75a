# Gain floor ECO: the new and changed logic on the released database, placed and stitched

source flow/common.tcl
set ::clock_tree_built 1
set eco_dir build/eco/flow
if {[info exists ::env(ECO_DIR)]} { set eco_dir $::env(ECO_DIR) }
set report_dir $eco_dir/reports
file mkdir $report_dir
open_stage final {slow fast}
read_lef $eco_lef
foreach corner {slow fast} {
    foreach lib [set eco_${corner}_libs] { read_liberty -corner $corner $lib }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names from Verilog keep their brackets escaped in the database.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [db_name $name]] }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [db_name $name]] }
    return $net
}

proc buffer_like {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# patch commands
# The patch names released objects in four ways: a new net, a released net,
# a pin of a released register or gate, or a port. Every pin that the patch
# hangs on a released net is kept, so it can later move to the nearest net of
# that net's buffer tree.
set new_cells {}
set touched [dict create]
set hung {}

proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc eco_target {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new - net - redrive { set net [find_net [lindex $args 0]] }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
            set net [$bterm getNet]
        }
        pin {
            lassign $args name pin
            set inst [find_inst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name" }
            set net [[$inst findITerm $pin] getNet]
        }
    }
    if {$net eq "NULL"} { error "eco: $kind $args has no net" }
    return $net
}

proc eco_cell {name master source} {
    global new_cells clock_gate_cell
    set block [ord::get_db_block]
    # Flip-flops go in as their scan twins and clock gates as the tree's
    # gate cell, as in the flow. An ICGx1 gave its eight flip-flops 76 ps of
    # clock slew at TT.
    set scan [scan_twin $master]
    if {[string match ICG* $master]} { set master $clock_gate_cell }
    set cell [expr {$scan ne "" ? $scan : [[ord::get_db] findMaster $master]}]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $block $cell [db_name $name]]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    lappend new_cells $inst
}

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[find_net $name] ne "NULL"} { error "eco: net $name exists" }
    odb::dbNet_create $block [db_name $name]
}

# A redriven net keeps its loads and wires; its old driver lets go of it.
proc eco_redrive {name} {
    set net [find_net $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco: net $name has no driver" }
    $driver disconnect
    touch $net
}

proc eco_connect {name pin kind args} {
    global hung
    set iterm [[find_inst $name] findITerm $pin]
    set net [eco_target $kind {*}$args]
    $iterm connect $net
    touch $net
    if {$kind ni {new redrive}} { lappend hung $iterm }
}

proc eco_rewire {name pin kind args} {
    global hung
    set iterm [[find_inst $name] findITerm $pin]
    set net [eco_target $kind {*}$args]
    if {$net eq [$iterm getNet]} return
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    if {$kind ne "new"} { lappend hung $iterm }
}

# A removed gate's sites are filled again later, unless a new cell takes them.
set removed 0
set removed_sites {}
proc eco_remove {name} {
    global removed removed_sites
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    lappend removed_sites [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr removed
}

# Each net's pins before the patch; a net is touched when they change.
set released_pins [dict create]
foreach net [$block getNets] {
    dict set released_pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

source build/eco/patch.tcl
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $new_cells {
    set se [$inst findITerm SE]
    if {$se ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        $se connect $scan_enable
        lappend hung $se
    }
}

# Nets that lost every pin go too.
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
puts "eco_place: [llength $new_cells] cells added, $removed removed, $emptied nets emptied"

# first places
# Each new cell starts at the mean of the placed pins on its data nets of at
# most 40 pins. Clock, scan and enable trees do not pull: a new flip-flop
# gets its clock from whichever leaf or gate lies nearest once placed. Nor
# does a D input that another new flip-flop drives, so each copy of the
# floor sits by what it drives and the last copy ends beside the clamps.
# Every new cell starts at the core's centre, and a cone ten gates deep
# needs about sixty passes to settle between its released ends.
set is_new [dict create]
foreach inst $new_cells { dict set is_new [$inst getName] 1 }

proc input_pin {iterm} {
    return [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
}

# places of a net's released cells
proc net_pins {net} {
    global is_new
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isPlaced] && ![dict exists $is_new [$inst getName]]} { lappend points [centre $inst] }
    }
    return $points
}

set core [$block getCoreArea]
foreach inst $new_cells {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set pass 0} {$pass < 60} {incr pass} {
    foreach inst $new_cells {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SE SI}} continue
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            if {$pin eq "D"} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [dict exists $is_new [[$driver getInst] getName]]
                    && [string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
            }
            foreach other [$net getITerms] {
                set load [$other getInst]
                if {$load eq $inst || (![$load isPlaced] && [lsearch -exact $new_cells $load] < 0)} continue
                lassign [centre $load] load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
        }
    }
}

# legal places
# The released cells are held firm, so only new cells move. Fillers make way:
# all come out for the legalizer, and afterwards each released filler that
# no new cell overlaps goes back in its place, under its own name.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
set held {}
# Each new cell keeps four free sites on either side, so the cells that one
# centroid pulls together do not pack into a block whose pins the held
# wires above leave no room to reach.
foreach inst $new_cells { $inst setPlacementStatus PLACED }
set_placement_padding -instances [lmap inst $new_cells { sta::find_instance [$inst getName] }] -left 4 -right 4
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

# hanging on the nearest net of a tree
# A pin that the patch hung on a released net moves to the net, in that
# net's buffer tree or among the clones of its clock gate, whose nearest pin
# is closest. Clock leaves keep at most 24 sinks.
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![input_pin $iterm]} continue
        set inst [$iterm getInst]
        if {[buffer_like $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[tree_nets [$output getNet]]
                }
            }
        }
    }
    return $found
}

set clones [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    dict lappend clones [regsub {_[0-9]+$} [$inst getName] {}] $output
}

proc gate_clones {net} {
    global clones
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list $net] }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} { return [list $net] }
    return [dict get $clones [regsub {_[0-9]+$} [$gate getName] {}]]
}

# the net above a buffer tree
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# A clock pin may take any leaf of the tree above its net, other pins only
# the nets below theirs, which keeps hold buffers ahead of them.
set tree_cache [dict create]
proc candidates_of {net {whole 0}} {
    global tree_cache
    set key [list [$net getName] $whole]
    if {![dict exists $tree_cache $key]} {
        set candidates {}
        set top [expr {$whole ? [tree_root $net] : $net}]
        foreach root [gate_clones $top] { lappend candidates {*}[tree_nets $root] }
        dict set tree_cache $key $candidates
    }
    return [dict get $tree_cache $key]
}

# The nearest pin of a leaf with room for more sinks
proc nearest_leaf {candidates x y room} {
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        set loads 0
        set leaf 0
        foreach load [$candidate getITerms] {
            if {![input_pin $load]} continue
            incr loads
            if {![buffer_like [$load getInst]]} { set leaf 1 }
        }
        if {$loads + $room > 24 || !$leaf} continue
        foreach point [net_pins $candidate] {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# clock gates beside the new flip-flops
# New flip-flops whose gate has no leaf with room within 20 um get a clone of
# the gate among them, with the gate's enable and scan enable. The clone's
# clock pin is then hung like any other pin, so it takes the nearest leaf of
# the clock tree above the gate. A long gated net to a far group gave the
# flip-flops 200 ps of clock slew and a late launch.
# buffers between a net and the top of its tree
proc tree_depth {net} {
    set depth 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} { return $depth }
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
}

set level_of [dict create]
set groups [dict create]
foreach iterm $hung {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend groups [[$iterm getNet] getName] $iterm
}
set clock_gates 0
dict for {name pins} $groups {
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lassign [centre [$iterm getInst]] px py
        set x [expr {$x + $px / [llength $pins]}]
        set y [expr {$y + $py / [llength $pins]}]
    }
    set net [$block findNet $name]
    lassign [nearest_leaf [candidates_of $net] $x $y [llength $pins]] best distance
    if {$best ne "" && $distance <= 20 * $dbu} continue

    set gate [[$net getFirstOutput] getInst]
    set clone [odb::dbInst_create $block [$gate getMaster] eco_clock_gate_$clock_gates]
    set clone_net [odb::dbNet_create $block eco_clock_gate_net_$clock_gates]
    $clone_net setSigType [$net getSigType]
    [$clone findITerm GCLK] connect $clone_net
    foreach pin {CLK SE} {
        set iterm [$clone findITerm $pin]
        $iterm connect [[$gate findITerm $pin] getNet]
        touch [$iterm getNet]
        lappend hung $iterm
    }
    # The enable crosses to the clone through a buffer beside its driver,
    # which would otherwise carry the long wire itself and slow the
    # released gates on the same net.
    set enable [[$gate findITerm ENA] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] eco_clock_gate_enable_$clock_gates]
    set buffered [odb::dbNet_create $block eco_clock_gate_enable_net_$clock_gates]
    [$buffer findITerm A] connect $enable
    [$buffer findITerm Y] connect $buffered
    [$clone findITerm ENA] connect $buffered
    touch $enable
    $buffer setLocation {*}[[[$enable getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set is_new [$buffer getName] 1
    dict set level_of [$clone getName] [tree_depth [[$gate findITerm CLK] getNet]]
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    lappend new_cells $clone
    dict set is_new [$clone getName] 1
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $clone_net
        set hung [lsearch -all -inline -not -exact $hung $iterm]
    }
    touch $net
    incr clock_gates
}
puts "eco_place: $clock_gates clock gates cloned beside their new flip-flops"

set moved_pins 0
set stayed 0
foreach iterm $hung {
    set net [$iterm getNet]
    set candidates [candidates_of $net [expr {[[$iterm getMTerm] getName] eq "CLK"}]]
    # A cloned gate takes a leaf as deep in the tree as its original's, so
    # that its flip-flops keep the original's clock latency.
    if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $level_of [[$iterm getInst] getName]]} {
        set level [dict get $level_of [[$iterm getInst] getName]]
        set candidates [lmap candidate $candidates { expr {[tree_depth $candidate] == $level ? $candidate : [continue]} }]
    }
    if {[llength $candidates] < 2} continue
    lassign [centre [$iterm getInst]] x y
    set best [lindex [nearest_leaf $candidates $x $y 1] 0]
    if {$best ne "" && $best ne $net} {
        $iterm disconnect
        $iterm connect $best
        touch $best
        incr moved_pins
    } elseif {$best eq ""} {
        incr stayed
    }
}
puts "eco_place: $moved_pins pins moved to a nearer net of their tree, $stayed kept where no tree net has room"

# fanout of released drivers
# A released net to which the patch gives many loads keeps its driver, and
# the new loads go behind buffers of their own, at most 20 to a buffer,
# each placed among its loads. The multiplexers after the four clamps, for
# one, take both nets of the released out_last register: 98 new loads on
# an x2 buffer and an x4 inverter.
set fanout_buffers 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $is_new [[$driver getInst] getName]]} continue
    set loads 0
    set new_loads {}
    set clock 0
    foreach iterm [$net getITerms] {
        if {![input_pin $iterm]} continue
        incr loads
        if {[[$iterm getMTerm] getName] in {CLK GCLK}} { set clock 1 }
        if {[dict exists $is_new [[$iterm getInst] getName]]} { lappend new_loads $iterm }
    }
    if {$clock || $loads <= 24 || [llength $new_loads] < 4} continue
    set ordered [lsort -integer -index 1 [lmap iterm $new_loads { list $iterm {*}[centre [$iterm getInst]] }]]
    set count [expr {int(ceil([llength $ordered] / 20.0))}]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lrange $ordered $first [expr {$first + $size - 1}]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] eco_fanout_buffer_$fanout_buffers]
        set output [odb::dbNet_create $block eco_fanout_net_$fanout_buffers]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set x 0.0
        set y 0.0
        foreach entry $group {
            lassign $entry iterm px py
            $iterm disconnect
            $iterm connect $output
            set x [expr {$x + $px / [llength $group]}]
            set y [expr {$y + $py / [llength $group]}]
        }
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        dict set is_new [$buffer getName] 1
        incr fanout_buffers
    }
}
puts "eco_place: $fanout_buffers buffers for new loads on released nets"

# scan
# The chains stay within 1% of the shortest.
proc scan_flops_on {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[buffer_like $inst]} {
            lappend found {*}[scan_flops_on [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set chain_of [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while {1} {
        set next [scan_flops_on $net]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {[lsearch -exact $new_cells $flop] >= 0} break
        dict set chain_of [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
}
puts "eco_place: chains before [join $lengths { }]"

set new_flops {}
foreach inst $new_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
# The clock of a flip-flop: cfg_clk if its tree passes the cfg_clk gate,
# core_clk otherwise.
set domain_cache [dict create]
proc clock_domain {net} {
    global domain_cache
    set start [$net getName]
    if {[dict exists $domain_cache $start]} { return [dict get $domain_cache $start] }
    set domain core
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match cfg_clock_gate* [$inst getName]]} {
            set domain cfg
            break
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[buffer_like $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    dict set domain_cache $start $domain
    return $domain
}

# A buffer ahead of a scan input, beside its flip-flop
set scan_hold_buffers 0
proc scan_hold_buffer {iterm} {
    global scan_hold_buffers new_cells is_new
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_scan_hold_$scan_hold_buffers]
    set output [odb::dbNet_create $block eco_scan_hold_net_$scan_hold_buffers]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set is_new [$buffer getName] 1
    incr scan_hold_buffers
}

# The new flip-flops of one clock leaf form one run of a chain, ordered by
# nearest neighbour, after the nearest released flip-flop of the same clock
# domain, on the same leaf where one is. Shift steps inside a run keep one
# leaf, so only its two ends can need a hold buffer.
set released_flops {}
dict for {name chain} $chain_of {
    set inst [$block findInst $name]
    set clock [[$inst findITerm CLK] getNet]
    lappend released_flops [list $inst $chain [$clock getName] [clock_domain $clock]]
}
set runs [dict create]
foreach flop $new_flops {
    dict lappend runs [[[$flop findITerm CLK] getNet] getName] $flop
}
foreach leaf [lsort [dict keys $runs]] {
    set flops [dict get $runs $leaf]
    set clock [$block findNet $leaf]
    set domain [clock_domain $clock]
    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [centre $flop] px py
        set x [expr {$x + $px / [llength $flops]}]
        set y [expr {$y + $py / [llength $flops]}]
    }
    set ranked {}
    foreach entry $released_flops {
        lassign $entry inst chain flop_leaf flop_domain
        if {$flop_domain ne $domain} continue
        lassign [centre $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$flop_leaf ne $leaf} { set distance [expr {$distance + 1000000000}] }
        lappend ranked [list $distance $inst $chain]
    }
    set placed 0
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry distance previous chain
        set length [lindex $lengths $chain]
        set trial [lreplace $lengths $chain $chain [expr {$length + [llength $flops]}]]
        if {[tcl::mathfunc::max {*}$trial] > floor(1.01 * [tcl::mathfunc::min {*}$trial])} continue
        set following [scan_flops_on [[$previous findITerm QN] getNet]]
        if {[llength $following] != 1} continue
        set next [lindex $following 0]

        # nearest neighbour from the released flip-flop ahead
        set order {}
        set left $flops
        set here [centre $previous]
        while {[llength $left]} {
            set best_index 0
            set best_distance ""
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [centre [lindex $left $index]] px py
                set distance [expr {abs($px - [lindex $here 0]) + abs($py - [lindex $here 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_index $index
                    set best_distance $distance
                }
            }
            set flop [lindex $left $best_index]
            lappend order $flop
            set left [lreplace $left $best_index $best_index]
            set here [centre $flop]
        }

        set si [$next findITerm SI]
        set link [$si getNet]
        $si disconnect
        foreach flop $order {
            [$flop findITerm SI] connect $link
            set link [[$flop findITerm QN] getNet]
        }
        $si connect $link
        # A shift step between two clock leaves gets a buffer for hold.
        if {[[$previous findITerm CLK] getNet] ne $clock} { scan_hold_buffer [[lindex $order 0] findITerm SI] }
        if {[[$next findITerm CLK] getNet] ne $clock} { scan_hold_buffer $si }
        lset lengths $chain [expr {$length + [llength $flops]}]
        foreach flop $order { lappend released_flops [list $flop $chain $leaf $domain] }
        set placed 1
        break
    }
    if {!$placed} { error "eco: no chain can take the new flip-flops on $leaf" }
}
puts "eco_place: chains after [join $lengths { }], $scan_hold_buffers hold buffers on shift steps between clock leaves"

# timing of the new logic
# The nets that the ECO leaves alone keep the parasitics of their released
# wires, and the new and touched nets are estimated from placement.
proc touched_nets {} {
    global released_pins
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        if {![dict exists $released_pins $name] || [dict get $released_pins $name] ne $pins} { lappend names $name }
    }
    return $names
}

proc write_touched {path} {
    set channel [open $path w]
    foreach name [touched_nets] { puts $channel $name }
    close $channel
}

# A clock net keeps its released parasitics even where it gained a pin,
# because placement's estimate of a routed clock net was up to 140 ps off
# in the arrival at its registers.
proc eco_parasitics {} {
    global eco_dir
    write_touched $eco_dir/touched_nets.txt
    set block [ord::get_db_block]
    set channel [open $eco_dir/touched_data_nets.txt w]
    foreach name [touched_nets] {
        set clock 0
        foreach iterm [[$block findNet $name] getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK GCLK}} { set clock 1 }
        }
        if {!$clock} { puts $channel $name }
    }
    close $channel
    puts [exec python3 eco/spef_without.py build/flow/eco.spef $eco_dir/touched_data_nets.txt $eco_dir/held.spef]
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $eco_dir/held.spef }
}

eco_parasitics
report_stage eco_place_unrepaired

# sizing of the new gates
set released_cells {}
set released_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
        lappend released_cells $inst
        dict set released_names [$inst getName] 1
    }
}
# Each new gate and flip-flop is sized for its load: at least one drive
# step for each 3 fF, counted as 0.6 fF a pin and 0.15 fF a micron of the
# net's half perimeter. Drives of one cell are found by name (AO21x1,
# AO21x2). The new gates are SLVT: the clamp sits on a path that had
# 394 ps at SS in release 1.0 and is some 450 ps deep in the other flavors.
# They add about 1% to the SLVT share.
proc barred {name} {
    global dont_use
    foreach pattern $dont_use {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc drive_for {master need} {
    if {![regexp {^(.*x)([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> stem drive vt]} { return "" }
    set drives {}
    foreach lib [[ord::get_db] getLibs] {
        foreach cell [$lib getMasters] {
            set name [$cell getName]
            # scan flip-flops are barred from synthesis only
            if {[string first $stem $name] != 0 || ($stem ne "SDFHx" && [barred $name])} continue
            if {![regexp "^[string map {. \\.} $stem](\[0-9\]+)f?_ASAP7_75t_${vt}\$" $name -> other]} continue
            lappend drives [list $other $name]
        }
    }
    set drives [lsort -integer -index 0 $drives]
    foreach entry $drives {
        if {[lindex $entry 0] >= $need} { return [lindex $entry 1] }
    }
    return [lindex $drives end 1]
}

proc load_estimate {net} {
    global dbu
    set pins 0
    set box ""
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        if {[input_pin $iterm]} { incr pins }
        if {$box eq ""} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
    lassign $box x0 y0 x1 y1
    return [expr {0.6 * $pins + 0.15 * (($x1 - $x0) + ($y1 - $y0)) / $dbu}]
}

set resized 0
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ICG|TIE)} $master] || [string match eco_scan_hold_* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set flavor $master
    if {![string match SDFH* $master]} {
        regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL flavor
    }
    set need [expr {int(ceil([load_estimate [$output getNet]] / 3.0))}]
    set sized [drive_for $flavor $need]
    if {$sized eq "" || $sized eq $master} continue
    replace_cell [$inst getName] $sized
    incr resized
}
puts "eco_place: $resized new gates sized for their loads"

# The rest of the timing is repaired on the routed wires, by threshold
# voltage swaps of new cells, which keep every footprint and wire. The
# stronger gates are legalized again.
set held {}
foreach inst $released_cells {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

set occupied [dict create]
foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set cell [[ord::get_db] findMaster $master]
    set x_end [expr {$x + [$cell getWidth]}]
    set free 1
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            lassign $span low high
            if {$x < $high && $x_end > $low} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        lappend displaced $filler
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}

# The sites of a displaced filler that no new cell took get one-site
# fillers of the same Vt. The legalizer's own filler command would not see
# the fillers put back above.
set added_fillers 0
foreach filler $displaced {
    lassign $filler name master x y orient
    set cell [[ord::get_db] findMaster $master]
    set single [[ord::get_db] findMaster [regsub {^FILLER(xp5)?_} $master FILLERxp5_]]
    set step [$single getWidth]
    for {set site $x} {$site < $x + [$cell getWidth]} {incr site $step} {
        set free 1
        foreach span [dict get $occupied $y] {
            lassign $span low high
            if {$site < $high && $site + $step > $low} {
                set free 0
                break
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $single eco_filler_$added_fillers]
        $inst setOrient $orient
        $inst setLocation $site $y
        $inst setPlacementStatus PLACED
        incr added_fillers
    }
}
# the sites of removed gates, likewise, in the gate's Vt
set gap_fillers 0
foreach entry $removed_sites {
    lassign $entry name master x y orient
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
    set single [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$vt]
    set step [$single getWidth]
    set width [[[ord::get_db] findMaster $master] getWidth]
    for {set site $x} {$site < $x + $width} {incr site $step} {
        set free 1
        if {[dict exists $occupied $y]} {
            foreach span [dict get $occupied $y] {
                lassign $span low high
                if {$site < $high && $site + $step > $low} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $single eco_filler_$added_fillers]
        $inst setOrient $orient
        $inst setLocation $site $y
        $inst setPlacementStatus PLACED
        incr added_fillers
        incr gap_fillers
    }
}
puts "eco_place: [llength $fillers] fillers, $restored back in place, [llength $displaced] displaced by new cells, $added_fillers one-site fillers added, $gap_fillers of them where removed gates stood"


global_connect
check_placement -verbose
eco_parasitics
report_stage eco_place

write_db $eco_dir/place.odb
set channel [open $eco_dir/new_cells.txt w]
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $channel
puts "eco_place: [llength $new_cells] cells added, [llength [touched_nets]] nets touched"
