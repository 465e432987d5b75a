# Hold ECO on the routed database, with setup watched at the slow corner

source flow/common.tcl
source flow/eco_procs.tcl
set ::clock_tree_built 1
set ::hold_view 1
open_stage eco {slow fast}
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco.spef }
report_stage eco_hold_before

# The hold view, as in the hold stage, leaves cfg_clk out, so both corners
# can be loaded without the slow latency reaching the cfg_clk registers at
# the fast corner.
eco_begin
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
eco_finish eco_hold
write_db $build_dir/eco_hold.odb

extract_routed $build_dir/eco_hold.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco_hold.spef }
report_stage eco_hold
