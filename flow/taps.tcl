# Well taps and end caps

source flow/common.tcl
open_stage floorplan

# Rows in the SRAM channels stay, 8 um wide, for buffers at the SRAM pins,
# and get an end cap (the tap cell) at both ends, so no cell there is far
# from a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/taps.odb
report_stage taps
