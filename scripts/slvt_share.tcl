# SLVT share of the standard cells in a database
#   ODB=build/flow/final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl

set check slvt_share
set limit_pct 28.0

proc verdict {passed figure} {
    global check
    puts "CHECK $check [expr {$passed ? "PASS" : "FAIL"}] $figure"
    exit [expr {$passed ? 0 : 1}]
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    verdict 0 "no readable database in ODB"
}
if {[catch {read_db $::env(ODB)} message]} {
    verdict 0 "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict 0 "$::env(ODB) holds no block"
}

# Count by threshold voltage
# Macros, taps, fillers and decaps are not logic and are left out of both
# counts. A standard cell whose name has no Vt suffix cannot be judged.
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr left_out
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> vt]} {
        lappend unknown $name
        continue
    }
    dict incr counts $vt
}
if {[llength $unknown]} {
    verdict 0 "[llength $unknown] cells with no Vt suffix, such as [lindex $unknown 0]"
}

set cells 0
dict for {vt count} $counts { incr cells $count }
if {$cells == 0} {
    verdict 0 "no standard cells in $::env(ODB)"
}
set slvt [dict get $counts SL]
set share [expr {100.0 * $slvt / $cells}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, SRAM-Vt %d; %d macros, taps and fillers left out" \
    $cells [dict get $counts L] [dict get $counts R] $slvt [dict get $counts SRAM] $left_out]

verdict [expr {$share <= $limit_pct}] [format "%d of %d cells SLVT, %.2f%% (limit %.0f%%), %s" \
    $slvt $cells $share $limit_pct [file tail $::env(ODB)]]
