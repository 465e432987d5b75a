# Final database, netlist and DEF

source flow/common.tcl
set ::clock_tree_built 1
open_stage detail_route
read_lef $eco_lef
foreach lib $eco_slow_libs { read_liberty $lib }

# threshold-voltage swaps of the ECO
set block [ord::get_db_block]
set channel [open $build_dir/eco_swaps.txt]
set swaps 0
while {[gets $channel line] >= 0} {
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr swaps
}
close $channel
puts "final: $swaps ECO swaps applied"

global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def
