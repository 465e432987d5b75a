# Timing ECO on the routed database, from extracted parasitics

source flow/common.tcl
source flow/eco_procs.tcl
set ::clock_tree_built 1
set ::hold_view 1
open_stage detail_route {slow fast}

# The repair sees placement estimates. With the extracted parasitics read,
# the resizer could not rebuild routed nets (RSZ-0074, then EST-0104 in run
# r4). The figures before and after come from extraction, in the
# detail_route stage's report and at the end of this one.
estimate_parasitics -placement
report_stage eco_before

# Setup and hold are repaired in the hold view, as in the hold stage, so both
# corners can be loaded without the slow latency reaching the cfg_clk
# registers at the fast corner. That view times paths between two cfg_clk
# registers in one core_clk period, which only asks more of them, and leaves
# the control port's setup budgets out, so sign-off judges those alone.
eco_begin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
eco_finish eco
write_db $build_dir/eco.odb

extract_routed $build_dir/eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco.spef }
report_stage eco
