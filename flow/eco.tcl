# Timing ECO on the routed database, from extracted parasitics

source flow/common.tcl
source flow/eco_procs.tcl
set ::clock_tree_built 1
set ::hold_view 1
open_stage detail_route {slow fast}

# Parasitics are extracted in this session. The resizer stopped on this
# routed database with the SPEF read (RSZ-0074 with the incremental global
# router, EST-0104 with placement estimates), and ran with the session's own
# extraction (run r4: 769 hold endpoints repaired down to -8.1 ps).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
