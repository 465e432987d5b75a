# Clock tree and its timing repair

source flow/common.tcl
open_stage place
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. Each SRAM clock pin is taken off core_clk here and
# put on the leaf net of its wrapper's command gate once the tree is built.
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

# clock gates sized for their load
# A gate with few registers close together drives them itself, so its clock
# pin is clocked only a gate delay ahead of its registers, which keeps the
# enable paths short of a whole subtree. A larger or wider gated net gets a
# tree of its own under a small gate.
set dbu [$block getDbUnitsPerMicron]
set tree_nets [list [[[$block findBTerm core_clk] getNet] getName]]
set direct 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$sinks > $gate_direct_sinks || $span > $gate_direct_span} {
        lappend tree_nets [$net getName]
        set size 2
    } else {
        incr direct
        set size [expr {$sinks <= 8 ? 2 : 5}]
    }
    $inst swapMaster [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_L]
}
puts "cts: [expr {[llength $tree_nets] - 1}] gated nets get a tree, $direct are driven by their gate"
detailed_placement

# tree
# The platform's clock wire estimate is 51 ohm/um; the tree routes on M4 to
# M7, and M5 (19 ohm/um) is the layer it mostly uses.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

# ungated registers onto the main tree
# The builder gives the few core_clk registers outside every gate (reset
# captures, stall copies) a small tree of their own across the die, whose
# long leaves took the clock slew to 209 ps at the typical corner. Each goes
# to the nearest leaf buffer of the main tree, and the emptied tree is
# removed. This runs before the long clock wires are buffered, while the
# small tree's buffers still carry its name.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_core_clk [$inst getName]]} { lappend leaves $inst }
}
set moved 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *_core_clk_regs [[$driver getInst] getName]]} continue
    lassign [$clock getAvgXY] found x y
    set nearest ""
    set best inf
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    $clock disconnect
    $clock connect [[$nearest findITerm Y] getNet]
    incr moved
}
set removed 0
set emptied 1
while {$emptied} {
    set emptied 0
    foreach inst [$block getInsts] {
        if {![string match *_core_clk_regs [$inst getName]] && ![string match clkbuf_regs_*_core_clk [$inst getName]]
            && ![string match delaybuf_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set emptied 1
    }
}
puts "cts: $moved ungated registers moved to the main tree, $removed buffers removed"
repair_clock_nets -max_wire_length $clock_max_wire

# SRAM clock pins onto the register tree
# Each SRAM clock pin (25 fF, some fifty flip-flops' worth) gets a buffer of
# its own on the leaf net of its command gate, so the leaf keeps its delay.
foreach inst $srams {
    set name [$inst getName]
    set gate [$block findInst [regsub {macro$} $name command_gate.gate]]
    if {$gate eq "NULL"} { error "no command gate for $name" }
    set leaf [[$gate findITerm CLK] getNet]
    set pin [$inst findITerm clk]
    $pin connect $leaf
    lassign [[$gate getBBox] xMin] gate_x
    set gate_y [[$gate getBBox] yMin]
    lassign [$pin getAvgXY] found pin_x pin_y
    set location [list [expr {($gate_x + $pin_x) / 2.0 / [$block getDbUnitsPerMicron]}] \
        [expr {($gate_y + $pin_y) / 2.0 / [$block getDbUnitsPerMicron]}]]
    insert_buffer -buffer_cell $sram_clock_buffer -net [$leaf getName] -load_pins [get_pins $name/clk] \
        -location $location -buffer_name sram_clock_buffer
    puts "cts: $name clocked from [$leaf getName] through a buffer at $location"
}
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
