# Well taps and end caps

source flow/common.tcl
open_stage floorplan

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# The SRAM channels take no cells (see the floorplan), so the row pieces
# that tapcell left in them go, with their end caps. Global placement
# ignores the channels' blockages but keeps off sites without rows: with the
# blockages alone it left 444 cells in the channels, which detailed
# placement then could not move out.
set block [ord::get_db_block]
proc in_channel {box} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set channel [$blockage getBBox]
        if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] && [$box yMax] > [$channel yMin]} { return 1 }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [in_channel [$inst getBBox]]} { odb::dbInst_destroy $inst }
}
set channel_rows 0
foreach row [$block getRows] {
    if {[in_channel [$row getBBox]]} {
        odb::dbRow_destroy $row
        incr channel_rows
    }
}
puts "taps: $channel_rows row pieces taken out of the SRAM channels"

write_db $build_dir/taps.odb
report_stage taps
