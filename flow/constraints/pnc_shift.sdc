# Hemipode-PNC scan shift mode

# Create the clocks
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
# Both clocks shift at 100 MHz, in phase.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name ctrl_clk -period 10000 -waveform {0 5000} [get_ports ctrl_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan enable high
# Shift mode is defined by scan_en = 1: every scan flip-flop takes SI and
# every clock gate is forced open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Set the uncertainty
set_clock_uncertainty -setup 28 [get_clocks {core_clk ctrl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctrl_clk}]

# Add the port skew allowance between the clocks
# The two clock ports may differ by up to 20 ps at the block's edge.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -setup 48
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -setup 48
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -hold 28
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -hold 28

# Set loads and drivers on every port
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Port groups
set core_inputs [get_ports {s_sym_tdata[*] s_sym_tuser[*] s_sym_tlast s_sym_tvalid
                            s_coef_tdata[*] s_coef_tuser[*] s_coef_tlast s_coef_tvalid
                            m_out_tready rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {s_sym_tready s_coef_tready m_out_tdata[*] m_out_tuser[*] m_out_tlast m_out_tvalid
                             scan_out[*]}]
set ctrl_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set ctrl_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                             s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Time every port at 2.0 ns outside
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ctrl_outside -max 2000 $ctrl_inputs
set_input_delay {*}$ctrl_outside -min 0 $ctrl_inputs
set_output_delay {*}$ctrl_outside -max 2000 $ctrl_outputs
set_output_delay {*}$ctrl_outside -min 0 $ctrl_outputs

# Derate cells and nets by 5% for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%
# The fakeram models have a typical view only, so they carry twice the
# margin: their delays shrink or grow by 10%, and their setup and hold
# checks both grow by 10%. OpenSTA scales a hold check by the early factor,
# so the early check factor is 1.10 as well.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells
