# The shift constraints with a clock-path slew limit that no tree meets
source constraints/shift.sdc
set_max_transition -clock_path 20 [all_clocks]
