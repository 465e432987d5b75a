# Setup ECO on the routed database, from extracted parasitics

source flow/common.tcl
source flow/eco_procs.tcl
set ::clock_tree_built 1
open_stage detail_route {slow fast}
foreach corner {slow fast} { read_spef -corner $corner $build_dir/detail_route.spef }
report_stage eco_before

eco_begin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
eco_finish eco
write_db $build_dir/eco.odb

extract_routed $build_dir/eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco.spef }
report_stage eco
