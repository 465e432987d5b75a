# Scan flip-flops in place of every flip-flop; the chains are stitched after global placement

source flow/common.tcl
open_stage pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }

# An SDFH cell has only QN, like the DFFHQN cell that it replaces, so the
# function is unchanged. Along a chain each stage inverts the shifted data.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} continue
    set twin [scan_twin $master_name]
    if {$twin eq ""} { error "[$inst getName] is a $master_name, which has no scan twin" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan_swap: $swapped flip-flops swapped"

write_db $build_dir/scan.odb
report_stage scan_swap
