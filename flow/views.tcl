# Hand-off views: abstract, timing model and parasitics at one corner
#   CORNER=slow|fast, one session each, because with both corners loaded the
#   fast model gets the slow clock-to-output.

source flow/common.tcl
set corner $::env(CORNER)
set view_dir build/views
file mkdir $view_dir
set tag [dict get {slow ss fast ff} $corner]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_liberty $sram_lib
read_db $build_dir/final.odb

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${design}_$tag.spef

set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/func.sdc
write_timing_model -library_name ${design}_$tag $view_dir/${design}_$tag.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    report_checks -path_delay max -format end -group_path_count 5
}
puts "views: $corner written to $view_dir"
