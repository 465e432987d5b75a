# Clock margins, boundary conditions and port budgets, the same in every mode

# clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers, loads and fanout
# The block's timing views leave the driver out, because the model would
# count it into every arc and the top adds its own.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl

# DSP cluster: streams, core reset and cfg_clk_en
set core_side [at_mean_arrival core_clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready rst_n cfg_clk_en}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_side -max 360 $stream_inputs
set_input_delay {*}$core_side -min 0 $stream_inputs
set_output_delay {*}$core_side -max 400 $stream_outputs
set_output_delay {*}$core_side -min 0 $stream_outputs

# scan
# scan_en comes from a register of the SoC's test controller at the block
# edge, so it arrives early (100 ps) and its tree to some 15,000 scan
# flip-flops and every clock gate has the rest of the cycle. scan_in and
# scan_out sit on the south edge beside the streams and take their budgets.
set_input_delay {*}$core_side -max 100 [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
set_input_delay {*}$core_side -max 360 [get_ports {scan_in[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[*]}]

# audio fabric: AXI4-Lite, interrupt and control reset
set control_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready cfg_rst_n}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
if {[llength [get_clocks -quiet cfg_clk]]} {
    set cfg_side [at_mean_arrival cfg_clk]
    set_input_delay {*}$cfg_side -max 1000 $control_inputs
    set_output_delay {*}$cfg_side -max 900 $control_outputs
} else {
    # The flow's hold view has no cfg_clk (see the functional constraints),
    # so the budgets count from core_clk and only their hold side is kept.
    set cfg_side [at_mean_arrival core_clk]
}
set_input_delay {*}$cfg_side -min 0 $control_inputs
set_output_delay {*}$cfg_side -min 0 $control_outputs
