# Well taps and end caps

source flow/common.tcl
open_stage floorplan

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SRAM band
# No cell goes beside the SRAMs, neither in the channels nor in the strips
# west and east of the row, so the rows that tapcell left there go, with
# their taps and end caps. With rows in the channels, the placer put the
# read multiplexer and repair buffers among the SRAM read-data pins, and
# their nets from one pair to another had only M6 over the macros to cross
# the row: run r7 kept one at 375 ps of slew after routing, run r5 fifteen.
# Global placement still puts a few hundred cells over the band, and
# legalization then moves them to the nearest row below it.
set block [ord::get_db_block]
set band_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}] }
}
set band_bottom [expr {$band_bottom - round($macro_halo * [$block getDbUnitsPerMicron])}]
set band_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $band_bottom} {
        odb::dbInst_destroy $inst
        incr band_cells
    }
}
set band_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $band_bottom} {
        odb::dbRow_destroy $row
        incr band_rows
    }
}
puts [format "taps: %d row pieces and %d taps taken out of the SRAM band above y = %.2f um" \
    $band_rows $band_cells [expr {double($band_bottom) / [$block getDbUnitsPerMicron]}]]

write_db $build_dir/taps.odb
report_stage taps
