# Puts an M7 obstruction on a reserved track, opens another track and drops VDD
#   LEF=IN.lef PLANTED=OUT.lef tclsh tests/cases/lef_tracks_bad/plant.tcl

set channel [open $::env(LEF)]
set lines [split [read -nonewline $channel] \n]
close $channel

# Reserved track 100 is at x = 0.016 + 19.2 um, and the track east of
# reserved track 200 at x = 0.016 + 38.4 + 0.064 um.
set planted {}
set opened 0
set dropped 0
set in_obstruction 0
set layer ""
set in_vdd 0
foreach line $lines {
    if {[regexp {^\s*PIN VDD\s*$} $line]} { set in_vdd 1 }
    if {$in_vdd} {
        incr dropped
        if {[regexp {^\s*END VDD\s*$} $line]} { set in_vdd 0 }
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction} { regexp {^\s*LAYER\s+(\S+)} $line -> layer }
    if {$layer eq "M7" && [regexp {^\s*RECT\s+38\.464\s+0\s+38\.496\s} $line]} {
        incr opened
        continue
    }
    lappend planted $line
    if {$in_obstruction && [regexp {^\s*LAYER M7 ;} $line]} {
        lappend planted "     RECT  19.184 20 19.248 30 ;"
    }
}
if {!$opened || !$dropped || [llength $planted] != [llength $lines] - $opened - $dropped + 1} {
    puts "the abstract has no M7 obstruction at x = 38.480 or no VDD pin"
    exit 1
}

set channel [open $::env(PLANTED) w]
puts $channel [join $planted \n]
close $channel
puts "planted on track 100, opened the track at x = 38.480, dropped VDD ($dropped lines)"
