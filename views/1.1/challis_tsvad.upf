# Copied by make views from constraints/challis_tsvad.upf; do not edit.
# Challis-TSVAD power intent: one always-on domain on VDD and VSS

upf_version 2.0
set_design_top challis_tsvad

create_power_domain TOP -include_scope

create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD -domain TOP
create_supply_net VSS -domain TOP
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
set_domain_supply_net TOP -primary_power_net VDD -primary_ground_net VSS

# SS 0.63 V and FF corners; the block has no switch, retention or isolation
add_port_state VDD -state {ON_SS 0.63} -state {ON_TT 0.70} -state {ON_FF 0.77}
add_port_state VSS -state {GND 0.0}
create_pst block_states -supplies {VDD VSS}
add_pst_state ss -pst block_states -state {ON_SS GND}
add_pst_state tt -pst block_states -state {ON_TT GND}
add_pst_state ff -pst block_states -state {ON_FF GND}
