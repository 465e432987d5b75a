# Hangs every load of the stall registers, past their buffers, on the first one
#   ODB=IN.odb PLANTED=OUT.odb openroad -no_init -no_splash -exit tests/cases/stall_broadcast_bad/plant.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Input pins reached from a net through buffers and inverters
proc leaves {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[leaves [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^sequencer\.stall_} [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
if {![llength $registers]} {
    puts "no stall register found"
    exit 1
}
set target ""
set moved {}
foreach register $registers {
    foreach output [$register getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {$target eq ""} { set target [$output getNet] }
        lappend moved {*}[leaves [$output getNet]]
    }
}
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $target
}
puts "hung [llength $moved] loads on [$target getName]"
write_db $::env(PLANTED)
