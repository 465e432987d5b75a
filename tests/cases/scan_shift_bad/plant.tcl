# Breaks chain 3 in the middle and holds one flip-flop of chain 6 out of shift
#   ODB=IN.odb PLANTED=OUT.odb openroad -no_init -no_splash -exit tests/cases/scan_shift_bad/plant.tcl
#
# The SI of the middle flip-flop of chain 3 is moved to the QN of a flip-flop
# further down, which leaves the head of the chain open and closes a loop.
# The middle flip-flop of chain 6 gets its SE from a tie-low net, so it loads
# D while the rest shift; the chain still traces whole.

read_db $::env(ODB)
set block [ord::get_db_block]

# The next scan flip-flop after a net, through buffers and inverters
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_flop [$output getNet]]
                    if {$found ne ""} { return $found }
                }
            }
        }
    }
    return ""
}

proc chain_flops {block chain} {
    set flops {}
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {[set inst [next_flop $net]] ne ""} {
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

# Chain 3
set flops [chain_flops $block 3]
set middle [lindex $flops [expr {[llength $flops] / 2}]]
set later [lindex $flops [expr {[llength $flops] * 3 / 4}]]
set scan_input [$middle findITerm SI]
$scan_input disconnect
$scan_input connect [[$later findITerm QN] getNet]
puts "chain 3: SI of [$middle getName] (flop [expr {[llength $flops] / 2 + 1}] of [llength $flops]) moved to the QN of [$later getName]"

# Chain 6
set flops [chain_flops $block 6]
set middle [lindex $flops [expr {[llength $flops] / 2}]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_shift_bad_tie]
set low [odb::dbNet_create $block scan_shift_bad_low]
[$tie findITerm L] connect $low
set enable [$middle findITerm SE]
$enable disconnect
$enable connect $low
puts "chain 6: SE of [$middle getName] (flop [expr {[llength $flops] / 2 + 1}] of [llength $flops]) tied low"

write_db $::env(PLANTED)
