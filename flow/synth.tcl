# Synthesis at the slow corner; run with yosys -c from the project root

yosys -import
source flow/settings.tcl
file mkdir $report_dir

# cells and the SRAM as black boxes
foreach lib [concat $slow_libs [list $sram_lib]] {
    read_liberty -lib -overwrite $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design \
    --threads $threads {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $design

# Every module keeps its boundary until after mapping, so cells can be counted
# by module and equal registers of different units are never merged.
setattr -mod -set keep_hierarchy 1 *

# Booth multipliers for the 909 ps clock
synth -top $design -noabc -booth
yosys rename -wire
opt -purge

# flip-flops
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# gates
setundef -zero
set lib_args {}
foreach lib $slow_libs { lappend lib_args -liberty $lib }
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_buffer"
puts $constraints "set_load $abc_load_ff"
close $constraints
# ABC's default script left the lane's 17 x 8 product 90 ps short of the
# clock before any wire. Five rounds of SOP balancing (&if -g) with gate
# sizing met it with 130 ps to spare, for 40% more cells in the lane.
abc -script flow/abc_speed.script -D $clock_period -constr $build_dir/abc.constr {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cells 0 1] -locell {*}[lrange $tie_cells 2 3]
insbuf -buf $abc_buffer A Y

tee -o $report_dir/synth_check.rpt check -mapped
tee -o $report_dir/synth_stat.rpt stat -liberty $sram_lib {*}$lib_args
tee -q -o $build_dir/synth_stat.json stat -json -liberty $sram_lib {*}$lib_args

# cells by module
# read_slang gives every instance a module of its own (name$path), so the
# counts are summed over the name before the dollar sign. The JSON areas
# include submodules and the file starts with Liberty reader messages.
package require json
set stat_text [read [open $build_dir/synth_stat.json]]
set modules [dict get [json::json2dict [string range $stat_text [string first "\{" $stat_text] end]] modules]
proc count_module {modules name copies totals_name} {
    upvar $totals_name totals
    set entry [dict get $modules $name]
    set base [regsub {\$.*} [string trimleft $name \\] {}]
    set area [dict get $entry area]
    dict for {type count} [dict get $entry num_cells_by_type] {
        if {[dict exists $modules \\$type]} {
            set area [expr {$area - $count * [dict get $modules \\$type area]}]
            count_module $modules \\$type [expr {$copies * $count}] totals
        }
    }
    if {![dict exists $totals $base,cells]} {
        dict set totals $base,instances 0
        dict set totals $base,cells 0
        dict set totals $base,area 0.0
    }
    dict incr totals $base,instances $copies
    dict incr totals $base,cells [expr {$copies * [dict get $entry num_cells]}]
    dict set totals $base,area [expr {[dict get $totals $base,area] + $copies * $area}]
}
set totals {}
count_module $modules \\$design 1 totals
set report [open $report_dir/synth_modules.rpt w]
puts $report [format "%-28s %9s %9s %12s" module instances cells area_um2]
set total_cells 0
set total_area 0.0
foreach key [lsort [dict keys $totals *,cells]] {
    set base [lindex [split $key ,] 0]
    puts $report [format "%-28s %9d %9d %12.1f" $base [dict get $totals $base,instances] \
        [dict get $totals $base,cells] [dict get $totals $base,area]]
    incr total_cells [dict get $totals $base,cells]
    set total_area [expr {$total_area + [dict get $totals $base,area]}]
}
puts $report [format "%-28s %9s %9d %12.1f" total "" $total_cells $total_area]
close $report

# netlist
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
