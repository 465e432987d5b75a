# Hold ECO at the fast corner alone

source flow/common.tcl
source flow/eco_procs.tcl
set ::clock_tree_built 1
open_stage eco fast
read_spef $build_dir/eco.spef
report_stage eco_hold_before

# With both corners in one session, cfg_clk registers take the slow corner's
# latency at the fast corner too, which hides up to 120 ps of hold misses on
# paths out of them and shows false ones on paths into them. This pass sees
# the fast corner as sign-off does. It cannot see setup at the slow corner,
# so it runs last, on the few misses that are left.
eco_begin
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
eco_finish eco_hold
write_db $build_dir/eco_hold.odb

extract_routed $build_dir/eco_hold.spef
read_spef $build_dir/eco_hold.spef
report_stage eco_hold
