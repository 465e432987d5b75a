# Global placement

source flow/common.tcl
open_stage scan

# One tie cell for each constant input, next to it
set tie_lo [lrange $tie_cells 2 3]
set tie_hi [lrange $tie_cells 0 1]
repair_tie_fanout -separation 0.5 [join $tie_lo /]
repair_tie_fanout -separation 0.5 [join $tie_hi /]

# Timing-driven placement took 15 minutes against 1.5 and left the repaired
# placement only 40 ps better, with 14% more cells: the worst paths lie
# inside single units, so wire length is what placement can give.
global_placement -density $place_density -pad_left 1 -pad_right 1

write_db $build_dir/global_place.odb
estimate_parasitics -placement
report_stage global_place
