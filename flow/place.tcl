# Placement repair and detailed placement

source flow/common.tcl
open_stage scan_stitch
estimate_parasitics -placement

# electrical repair
# A 40% slew margin gives faster buffer trees on the high-fanout nets. On
# the first full netlist it cut the endpoints failing setup ahead of
# repair_timing from 8,800 to 1,800, and the TNS after it from 427 to 148 ns.
buffer_ports
repair_design -slew_margin 40
repair_tie_fanout -separation 0.5 [join [lrange $tie_cells 2 3] /]
repair_tie_fanout -separation 0.5 [join [lrange $tie_cells 0 1] /]

# setup repair
repair_timing -setup -repair_tns 100 -max_utilization $max_utilization

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/place.odb
estimate_parasitics -placement
report_stage place
