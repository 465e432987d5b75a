# Puts metal on reserved M7 tracks and a signal on M8
#   ODB=IN.odb PLANTED=OUT.odb openroad -no_init -no_splash -exit tests/cases/m7_tracks_bad/plant.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

# Track 100 is at x = 0.016 + 19.2 um.
set track_x [expr {[[$block getDieArea] xMin] + 16 + 100 * 192}]

# a signal wire up that track, ending in a via to M8
set net [$block findNet rst]
if {$net eq "NULL"} { set net [lindex [$block getNets] 0] }
set wire [$net getWire]
if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {$track_x - 4000}] 20000
$encoder addPoint $track_x 20000
$encoder addTechVia [$tech findVia VIA67]
$encoder addPoint $track_x 30000
$encoder addTechVia [$tech findVia VIA78]
$encoder end

# a VDD strap across track 200
set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
set strap_x [expr {[[$block getDieArea] xMin] + 16 + 200 * 192}]
odb::dbSBox_create $strap $m7 [expr {$strap_x - 100}] 40000 [expr {$strap_x + 100}] 50000 STRIPE

# a VDD via from M6 to M7 on track 300
odb::dbSBox_create $strap [$tech findVia VIA67] [expr {[[$block getDieArea] xMin] + 16 + 300 * 192}] 60000 STRIPE

# an M7 obstruction at the pin edge of every fakeram, 0.1 um wide
set master [[ord::get_db] findMaster fakeram_256x128]
odb::dbBox_create $master $m7 0 0 100 [$master getHeight]

puts "planted on tracks 100, 200 and 300 and at the fakeram pin edges"
write_db $::env(PLANTED)
