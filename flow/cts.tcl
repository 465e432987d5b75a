# Clock tree and its timing repair

source flow/common.tcl
open_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. Each SRAM clock pin is taken off core_clk here and
# gets a buffer of its own below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}
if {[llength $srams] != 10} { error "expected 10 SRAMs, found [llength $srams]" }

# cfg_clk as a plain gated branch
# With cfg_clk defined, the tree builder takes its gate for a sink with no
# tree below and pads it with some 480 ps of delay buffers to match the
# deepest gated branch of core_clk. The constraints are read again after the
# tree.
delete_generated_clock [get_clocks cfg_clk]

# cfg_clk gate beside its enable pin
# cfg_clk_en has 360 ps of the cycle outside, and the gate, at the head of
# the cfg_clk branch, is clocked early. It sits by the pin, next to the
# clock root, so the enable has no wire to cross.
set cfg_gate [$block findInst cfg_clock_gate.gate]
set enable_box [[lindex [[$block findBTerm cfg_clk_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
$cfg_gate setLocation [$enable_box xMin] [expr {[$core yMin] + 2 * [[$cfg_gate getMaster] getHeight]}]
detailed_placement

# clock gates split by placement
# A gate whose registers are many or spread is split into clones, each
# placed at the centre of one local group of its registers and driving them
# directly, so every register is one gate below a leaf of the tree. Each
# clone takes the gate's enable, and the scan enable of the registers it
# clocks, which is the same signal on a leaf of the scan-enable tree nearby.
# The cfg_clk gate stays whole, because cfg_clk is defined on its output.
proc local_groups {sinks} {
    global gate_direct_sinks gate_direct_span dbu
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $sinks]
    if {$count <= $gate_direct_sinks && $width + $height <= $gate_direct_span * $dbu} {
        return [list $sinks]
    }
    set parts [expr {max(2, ($count + $gate_direct_sinks - 1) / $gate_direct_sinks)}]
    set cut [expr {$count * ($parts / 2) / $parts}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    return [concat [local_groups [lrange $sorted 0 [expr {$cut - 1}]]] [local_groups [lrange $sorted $cut end]]]
}

proc pin_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
    }
    return $sinks
}

proc place_at_centre {inst group} {
    set xs [lmap sink $group { lindex $sink 0 }]
    set ys [lmap sink $group { lindex $sink 1 }]
    set master [$inst getMaster]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $cfg_gate} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set index 0
    foreach group [local_groups [pin_sinks $net]] {
        if {$index} {
            set clone [odb::dbInst_create $block $gate_master [$gate getName]_$index]
            set clone_net [odb::dbNet_create $block [$net getName]_$index]
            foreach pin {CLK ENA} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            [$clone findITerm GCLK] connect $clone_net
            set scan_enables {}
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $clone_net
                set scan_enable [[$iterm getInst] findITerm SE]
                if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} {
                    dict incr scan_enables [[$scan_enable getNet] getName]
                }
            }
            set scan_enable_net [[$gate findITerm SE] getNet]
            if {[dict size $scan_enables]} {
                set scan_enable_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_enables] 0]]
            }
            [$clone findITerm SE] connect $scan_enable_net
            incr clones
        } else {
            set clone $gate
            $clone swapMaster $gate_master
        }
        place_at_centre $clone $group
        incr index
    }
}
$cfg_gate swapMaster $gate_master
puts "cts: [llength $gates] clock gates, $clones clones added"

# ungated registers behind a buffer
# Registers on core_clk or cfg_clk itself get a clock buffer for each local
# group, so they are a buffer delay below a leaf, as the gated registers are
# a gate delay below one.
set core_clock_net [[$block findBTerm core_clk] getNet]
set cfg_clock_net [[$cfg_gate findITerm GCLK] getNet]
set buffer_master [[ord::get_db] findMaster $clock_register_buffer]
foreach net [list $core_clock_net $cfg_clock_net] {
    set registers {}
    foreach sink [pin_sinks $net] {
        if {![string match ICG* [[[[lindex $sink 2] getInst] getMaster] getName]]} { lappend registers $sink }
    }
    if {![llength $registers]} continue
    set index 0
    foreach group [local_groups $registers] {
        set name [$net getName]_registers_$index
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set buffer_net [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        foreach sink $group {
            [lindex $sink 2] disconnect
            [lindex $sink 2] connect $buffer_net
        }
        place_at_centre $buffer $group
        incr index
    }
    puts "cts: [llength $registers] registers on [$net getName] behind $index buffers"
}

# SRAM clock buffers
# Each SRAM clock pin (25 fF, some fifty flip-flops' worth) gets a buffer of
# its own below the macro, whose input is a sink of the tree like a gate's.
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach inst $srams {
    set name [regsub {macro$} [$inst getName] clock]
    set buffer [odb::dbInst_create $block $sram_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $core_clock_net
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    lassign [[$inst findITerm clk] getAvgXY] found x y
    $buffer setLocation $x [expr {[[$inst getBBox] yMin] - 2 * [$sram_master getHeight]}]
    $buffer setPlacementStatus PLACED
}
detailed_placement

# clock root buffer
# The builder puts its root buffer at the centre of the sinks, some 70 um
# from the clock pin, and the pin's own driver would take that wire to a
# slew of over 300 ps. A buffer at the pin drives the wire instead.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_master [[ord::get_db] findMaster $cts_root_buffer]
set root_buffer [odb::dbInst_create $block $root_master core_clk_root_buffer]
set tree_net [odb::dbNet_create $block core_clk_root]
foreach sink [pin_sinks $core_clock_net] {
    [lindex $sink 2] disconnect
    [lindex $sink 2] connect $tree_net
}
[$root_buffer findITerm A] connect $core_clock_net
[$root_buffer findITerm Y] connect $tree_net
$root_buffer setLocation [$port_box xMin] [expr {[$core yMin] + 2 * [$root_master getHeight]}]
$root_buffer setPlacementStatus PLACED
detailed_placement

# tree
# The cfg_clk gate comes off core_clk while the trees are built, so the main
# tree does not balance its clock pin against the leaf gates, and goes back
# on the clock pin afterwards. It is fixed meanwhile, because the builder
# would move the driver of cfg_clk to its sinks. The builder sizes its
# H-tree regions by the fanout limit: at 32 its last H-tree buffers drove up
# to 26 leaf buffers across 60 um, with 110 ps of slew, so the limit is
# lowered while the tree is built (the constraints are read again after).
# The platform's clock wire estimate is 51 ohm/um; the tree routes on M4 to
# M7, and M5 (19 ohm/um) is the layer it mostly uses.
[$cfg_gate findITerm CLK] disconnect
set main_sinks {}
foreach sink [pin_sinks $tree_net] { lappend main_sinks [[lindex $sink 2] getName] }
set cfg_sinks {}
foreach sink [pin_sinks $cfg_clock_net] { lappend cfg_sinks [[lindex $sink 2] getName] }
$cfg_gate setPlacementStatus FIRM
set_wire_rc -clock -layer $clock_wire_layer
set_max_fanout $cts_max_fanout [current_design]
clock_tree_synthesis -clk_nets "[$tree_net getName] [$cfg_clock_net getName]" \
    -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter
[$cfg_gate findITerm CLK] connect $core_clock_net
$cfg_gate setPlacementStatus PLACED
estimate_parasitics -placement

# cfg_clk trunk
# The cfg_clk gate stays at the clock pin, and the builder puts the root of
# the cfg_clk tree among the CSR registers by the AXI4-Lite pins, some
# 150 um away. Repeaters go along that wire every $clock_max_wire um.
lassign [$cfg_gate getLocation] gate_x gate_y
set repeaters 0
foreach sink [pin_sinks $cfg_clock_net] {
    lassign $sink x y iterm
    set pin [$iterm getName]
    set count [expr {int(ceil((abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) / $clock_max_wire)) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
        set fraction [expr {double($i) / ($count + 1)}]
        set location [list [expr {($gate_x + $fraction * ($x - $gate_x)) / $dbu}] \
            [expr {($gate_y + $fraction * ($y - $gate_y)) / $dbu}]]
        insert_buffer -buffer_cell $cts_root_buffer -net [get_full_name [get_nets -of_objects [get_pins $pin]]] \
            -load_pins [get_pins $pin] -location $location -buffer_name cfg_clk_repeater
        incr repeaters
    }
}
puts "cts: $repeaters repeaters on the cfg_clk trunk"
estimate_parasitics -placement

# tree buffers sized for the slew limit
# The builder sizes for the platform's 320 ps slew limit, so a tree buffer
# whose loads see more than $clock_slew_limit ps at the slow corner takes
# the next size up. Long wires are left to the builder's own buffering:
# repair_clock_nets buffers only the branches over its limit, and that put
# 200 ps of skew between the leaves.
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} continue
        lappend found $inst {*}[tree_buffers $output]
    }
    return $found
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    return $worst
}

set resized 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [concat [tree_buffers $core_clock_net] [tree_buffers $cfg_clock_net]] {
        set size [lsearch -exact $clock_buffer_sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $clock_buffer_sizes] - 1} continue
        if {[worst_load_slew $inst] <= $clock_slew_limit} continue
        replace_cell [$inst getName] [lindex $clock_buffer_sizes [expr {$size + 1}]]
        incr resized
        set changed 1
    }
}
puts "cts: $resized tree buffers sized up for slew"
estimate_parasitics -placement

# early sinks delayed
# The builder drives a lone sink straight from an upper buffer now and then,
# which clocks it a leaf buffer early. A sink more than $clock_early_limit ps
# ahead of the mean of the main tree's sinks gets a buffer ahead of it, as
# many times as it takes.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}

set padded 0
for {set round 0} {$round < 4} {incr round} {
    set mean [mean_arrival $main_sinks]
    set early {}
    foreach pin $main_sinks {
        if {[get_property [get_pins $pin] arrival_max_rise] < $mean - $clock_early_limit} { lappend early $pin }
    }
    if {![llength $early]} break
    foreach pin $early {
        set net [get_nets -of_objects [get_pins $pin]]
        lassign [[[$block findITerm $pin] getInst] getLocation] x y
        insert_buffer -buffer_cell $clock_delay_buffer -net [get_full_name $net] -load_pins [get_pins $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_delay
        incr padded
    }
    estimate_parasitics -placement
}
puts "cts: $padded delay buffers ahead of early sinks"

# cfg_clk branch delay
# The cfg_clk tree is smaller than the main one and its gate sits at the
# clock pin, so its gates would be clocked early. Buffers go ahead of the
# cfg_clk gate until the mean clock arrival at the gates of the two trees is
# equal to within half a buffer.
set early [expr {[mean_arrival $main_sinks] - [mean_arrival $cfg_sinks]}]
set step 0
set delays 0
lassign [$cfg_gate getLocation] x y
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
while {$early > $step / 2} {
    insert_buffer -buffer_cell $clock_delay_buffer -net [[[$cfg_gate findITerm CLK] getNet] getName] \
        -load_pins [get_pins [$cfg_gate getName]/CLK] -location $location -buffer_name cfg_clock_delay
    incr delays
    estimate_parasitics -placement
    set later [expr {[mean_arrival $main_sinks] - [mean_arrival $cfg_sinks]}]
    set step [expr {$early - $later}]
    set early $later
    if {$step <= 0} { error "a delay buffer ahead of the cfg_clk gate made it no later" }
}
puts [format "cts: %d delay buffers ahead of the cfg_clk gate, cfg_clk gates %.1f ps from the main tree's" $delays [expr {-$early}]]
detailed_placement
write_db $build_dir/cts_tree.odb

# constraints with the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage cts_unrepaired

# setup repair
# Hold is repaired in a session of its own with the fast corner alone: with
# both corners loaded, cfg_clk takes the slow corner's latency down to its
# gate at the fast corner too, which shows some 150 ps of hold misses on
# every path into it that are not there.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/cts.odb
estimate_parasitics -placement
report_stage cts
