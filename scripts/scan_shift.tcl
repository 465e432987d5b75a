# Scan chains traced from the ports, and the netlist for the shift simulation
#   ODB=build/flow/final.odb NETLIST=OUT.v CHAINS=OUT.txt openroad -no_init -no_splash -exit scripts/scan_shift.tcl

set scan_chains 8

proc fail {message} {
    puts "scan_shift: $message"
    exit 1
}

foreach name {ODB NETLIST CHAINS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(ODB)]} { fail "cannot read $::env(ODB)" }
if {[catch {read_db $::env(ODB)} message]} { fail "cannot read $::env(ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(ODB) holds no block" }

proc is_scan_flop {inst} {
    return [regexp {^SDF} [[$inst getMaster] getName]]
}

# Inverting or not; anything else ends the search
proc repeater_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $name]} { return inverter }
    if {[regexp {^(BUF|HB)} $name]} { return buffer }
    return ""
}

# Scan inputs and scan_out ports reached from a net through repeaters, each
# as {kind object inversions}
proc scan_loads {net {inversions 0} {depth 0}} {
    set found {}
    if {$depth > 32} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
            continue
        }
        set kind [repeater_kind $inst]
        if {$kind eq ""} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set next [expr {$kind eq "inverter" ? $inversions + 1 : $inversions}]
            lappend found {*}[scan_loads [$output getNet] $next [expr {$depth + 1}]]
        }
    }
    return $found
}

# The net after a scan flop, and whether its output inverts
proc flop_output {inst} {
    foreach {pin inverts} {QN 1 Q 0} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return [list [$iterm getNet] $inverts] }
    }
    return [list NULL 0]
}

proc names {loads} {
    set result {}
    foreach load $loads { lappend result [[lindex $load 1] getName] }
    return [join $result ", "]
}

set flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr flops }
}
if {$flops == 0} { fail "no scan flip-flops in $::env(ODB)" }

# Trace
# Each chain is followed from scan_in[N] through every SI and QN to a
# scan_out port. A chain counts only if it arrives at scan_out[N].
set faults {}
set whole {}
array set chain_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm scan_in\[$chain\]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend faults "chain $chain has no connected scan_in\[$chain\]"
        continue
    }
    set net [$input getNet]
    set driver scan_in\[$chain\]
    set length 0
    set inversions 0
    set first ""
    while {1} {
        if {$net eq "NULL"} {
            lappend faults "chain $chain broken after $length flops, the output of $driver is unconnected"
            break
        }
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            lappend faults "chain $chain broken after $length flops, $driver reaches no SI and no scan_out"
            break
        }
        if {[llength $loads] > 1} {
            lappend faults "chain $chain forks after $length flops, $driver reaches [names $loads]"
            break
        }
        lassign [lindex $loads 0] kind object path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at [$object getName] after $length flops"
            } else {
                lappend whole [list $chain $length [expr {$inversions % 2}] $first $driver]
            }
            break
        }
        if {[info exists chain_of($object)]} {
            lappend faults "chain $chain loops back to [$object getName] after $length flops"
            break
        }
        set chain_of($object) $chain
        incr length
        if {$first eq ""} { set first [$object getName] }
        lassign [flop_output $object] net inverts
        incr inversions $inverts
        set driver [$object getName]
    }
}

# Flops on no chain
# Every SI has one driver, so each stray flop is followed backwards from its
# SI, through repeaters, to the flop before it. A walk that comes back to
# one of its own flops has found a loop.
proc scan_driver {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} { return "" }
        if {[is_scan_flop $source]} { return $source }
        if {[repeater_kind $source] eq ""} { return "" }
        set input [$source findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set strays {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![info exists chain_of($inst)]} { lappend strays $inst }
}
if {[llength $strays]} {
    lappend faults "[llength $strays] of $flops scan flops on no chain, such as [[lindex $strays 0] getName]"
}
array set walk_of {}
array set step_of {}
set walk 0
foreach inst $strays {
    incr walk
    set step 0
    while {$inst ne "" && ![info exists walk_of($inst)] && ![info exists chain_of($inst)]} {
        set walk_of($inst) $walk
        set step_of($inst) $step
        incr step
        set inst [scan_driver $inst]
    }
    if {$inst ne "" && [info exists walk_of($inst)] && $walk_of($inst) == $walk} {
        lappend faults "loop of [expr {$step - $step_of($inst)}] scan flops through [$inst getName]"
    }
}

# Balance
set lengths {}
foreach entry $whole { lappend lengths [lindex $entry 1] }
if {[llength $whole] == $scan_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {[info exists ::env(BALANCE_PERCENT)]} {
        set spread [expr {int(floor($::env(BALANCE_PERCENT) / 100.0 * $shortest))}]
        if {$longest - $shortest > $spread} {
            lappend faults "chains of $shortest to $longest flops, more than $::env(BALANCE_PERCENT)% of the shortest apart"
        }
    } elseif {$longest - $shortest > 1} {
        lappend faults "chains of $shortest to $longest flops, more than one flop apart"
    }
}

# Port names
# A net that keeps the name of a port that has moved to another net is
# written as that port, so in the netlist the two nets become one.
foreach bterm [$block getBTerms] {
    set namesake [$block findNet [$bterm getName]]
    if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
        lappend faults "net [$bterm getName] is not on port [$bterm getName] but has its name, so the netlist joins them"
    }
}

set channel [open $::env(CHAINS) w]
foreach entry $whole {
    lassign $entry chain length inverted first last
    puts $channel "chain $chain length $length inverted $inverted first $first last $last"
}
foreach fault $faults { puts $channel "fault $fault" }
puts $channel "flops $flops"
close $channel

# Netlist
# The scan-enable tree gives a buffer and its output net the same name,
# which is legal in the database but not in Verilog, so such nets are
# renamed here before writing. The database is not saved.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
write_verilog $::env(NETLIST)
puts "scan_shift: traced [llength $whole] whole chains, [llength $faults] faults, $renamed nets renamed"
