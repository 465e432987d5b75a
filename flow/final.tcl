# Final database, netlist and DEF

source flow/common.tcl
set ::clock_tree_built 1
open_stage eco

global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def
