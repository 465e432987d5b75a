# Challis-TSVAD flow settings, sourced by every stage from the project root

set design challis_tsvad
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir build/flow
set report_dir $build_dir/reports
set threads 8

# libraries
# LVT comes first, so the flip-flops are LVT. SLVT, whose share of the cells
# the specification caps, is not used.
set vt_tags {L R}
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty by corner: slow (SS, setup) and fast (FF, hold)
proc corner_libs {vts corner} {
    global platform
    set libs {}
    foreach vt $vts {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {AO_ OA_ SIMPLE_} {
            lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    return $libs
}
set vts [lmap tag $vt_tags { dict get {L LVT R RVT} $tag }]
set slow_libs [corner_libs $vts SS]
set fast_libs [corner_libs $vts FF]
set sram_master fakeram_256x128
set sram_lib $platform/lib/NLDM/$sram_master.lib
set sram_lef $platform/lef/$sram_master.lef
set tech_lef $platform/lef/asap7_tech_1x_201209.lef

# synthesis
# DFFHQx4 has no scan twin, and the fractional drives crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set flop_lib [lindex $slow_libs 0]
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set abc_buffer BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set clock_period 909

# floorplan
set site_name asap7sc7p5t
# Core fixed at RTL freeze: 52% of the cells after scan and the SRAMs then,
# at 3:2, rounded to whole sites and eight-row groups
set core_size {280.206 185.760}
set core_margin 1.08
set sram_channel 10.0
# SRAM pairs from west to east, each with its index in the memory map, which
# names its instances memory.pairs[INDEX].macros[HALF].sram.macro (the
# database escapes the brackets)
set sram_pairs {W0 0 W1 1 K 3 V 4 W2 2}
set sram_name_pattern {^memory\.pairs\\?\[%d\\?\]\.macros\\?\[%d\\?\]\.}
set sram_halves {west 0 east 1}
# ports: edge, then the span along it as fractions from the west or south end
set pin_groups {
    {{scan_in*}                      south 0.05 0.15}
    {{s_axis_*}                      south 0.15 0.47}
    {{rst_n cfg_clk_en scan_en}      south 0.47 0.53}
    {{m_axis_*}                      south 0.53 0.85}
    {{scan_out*}                     south 0.85 0.95}
    {{s_axil_* irq cfg_rst_n}        west  0.05 0.45}
}
set pin_layers {south M5 west M4}
# M1 carries only the cell pins
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set reserved_layer M7
set reserved_offset 0.016
set reserved_pitch 0.192

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.0

# scan
set scan_chains 8
set scan_strip 4.0
set scan_enable_fanout 24
array set scan_enable_buffers {leaf BUFx6f_ASAP7_75t_L upper BUFx12f_ASAP7_75t_L}

# placement
set place_density 0.60
set max_utilization 70

# clock tree
# LVT buffers, so the tree is fast and its insertion delay short
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Every gate is an ICGx5, whose delay stays within 25 to 50 ps at the slow
# corner from one register to sixteen.
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_register_buffer BUFx4_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx6f_ASAP7_75t_L
# Clock wire is about 19 ohm/um on M5, so a leaf net longer than some 25 um
# takes the clock pin slew over the 60 ps allowed at the typical corner.
set gate_direct_sinks 16
set gate_direct_span 25
set cts_max_fanout 8
set cts_cluster_size 8
set cts_cluster_diameter 20
set clock_wire_layer M5
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_wire 40
set clock_slew_limit 50
set clock_early_limit 20
# The routed database gets only threshold-voltage swaps, so hold is repaired
# before routing with room for the routed wires.
set hold_margin 15
set setup_margin 10

# routing
# Global routing keeps more room free on M2 and M3, where pin access crowds
# the detailed router (run r3 had 11,493 M2 end-of-line violations after its
# first pass, with 0.25 on every layer), and moves wire up to M4 to M7.
set routing_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.15 M6 0.15 M7 0.15}
set droute_end_iteration 64

# filler
# Rows take the Vt of their neighbours, so the filler comes in both flavours.
set filler_cells {}
foreach vt $vt_tags {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}

# ECO
# SLVT is left to the routed ECO's setup swaps, within the specification's
# cap of 28% of the cells.
set eco_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set eco_slow_libs [corner_libs SLVT SS]
set eco_fast_libs [corner_libs SLVT FF]
