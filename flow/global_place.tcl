# Global placement

source flow/common.tcl
open_stage scan

# One tie cell for each constant input, next to it
set tie_lo [lrange $tie_cells 2 3]
set tie_hi [lrange $tie_cells 0 1]
repair_tie_fanout -separation 0.5 [join $tie_lo /]
repair_tie_fanout -separation 0.5 [join $tie_hi /]

# Timing-driven, because the SRAM channels take no cells: placed for wire
# length alone, the read multiplexer went to the free strip west of the SRAM
# row, and select_macro to read_data missed setup by 80 ps after detailed
# placement (37 ps after a second repair). Timing-driven, the same netlist
# reached 0 ps at the place stage with 3,156 fewer cells, for 8 minutes of
# global placement against 1.5.
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

write_db $build_dir/global_place.odb
estimate_parasitics -placement
report_stage global_place
