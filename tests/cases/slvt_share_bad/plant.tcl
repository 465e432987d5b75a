# Swaps every third logic cell to its SLVT twin, so the share is about 33%
#   ODB=IN.odb PLANTED=OUT.odb openroad -no_init -no_splash -exit tests/cases/slvt_share_bad/plant.tcl

if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
read_db $::env(ODB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[incr index] % 3} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(PLANTED)
