# Hemipode-PNC functional mode, level pnc_fast: the 1.2 GHz speed grade
#
# Release 1.4's own constraints. They differ from the base's in the two
# clock periods and in the budget of the ports timed at half a period.
# Every other budget stays in picoseconds, because the neighbours'
# clock-to-output and wire delays do not shrink with the period. Sections
# follow the clocks, then each interface, then the exceptions.

# Create the clocks
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
# ctrl_clk is core_clk divided by two outside the block, so its rising edges
# fall on every other core_clk edge. Both start at 0 and are timed as related.
create_clock -name core_clk -period 833 -waveform {0 416.5} [get_ports core_clk]
create_clock -name ctrl_clk -period 1666 -waveform {0 833} [get_ports ctrl_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Set the uncertainty
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 56 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctrl_clk}]

# Add the port skew allowance between the clocks
# The two clock ports may differ by up to 20 ps at the block's edge, so every
# path between the domains gets 20 ps more setup and hold uncertainty.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -setup 76
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -setup 48
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -hold 28
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -hold 28

# Set loads and drivers on every port
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Port groups
set sym_inputs [get_ports {s_sym_tdata[*] s_sym_tuser[*] s_sym_tlast s_sym_tvalid}]
set sym_outputs [get_ports s_sym_tready]
set coef_inputs [get_ports {s_coef_tdata[*] s_coef_tuser[*] s_coef_tlast s_coef_tvalid}]
set coef_outputs [get_ports s_coef_tready]
set out_inputs [get_ports m_out_tready]
set out_outputs [get_ports {m_out_tdata[*] m_out_tuser[*] m_out_tlast m_out_tvalid}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Time the symbol input, west
set_input_delay {*}$core_outside -max 376 $sym_inputs
set_input_delay {*}$core_outside -min 0 $sym_inputs
set_output_delay {*}$core_outside -max 376 $sym_outputs
set_output_delay {*}$core_outside -min 0 $sym_outputs

# Time the coefficient input, north
set_input_delay {*}$core_outside -max 470 $coef_inputs
set_input_delay {*}$core_outside -min 0 $coef_inputs
set_output_delay {*}$core_outside -max 470 $coef_outputs
set_output_delay {*}$core_outside -min 0 $coef_outputs

# Time the demapper output, east
set_input_delay {*}$core_outside -max 423 $out_inputs
set_input_delay {*}$core_outside -min 0 $out_inputs
set_output_delay {*}$core_outside -max 423 $out_outputs
set_output_delay {*}$core_outside -min 0 $out_outputs

# Time the AXI4-Lite slave and irq on ctrl_clk, north
set_input_delay {*}$ctrl_outside -max 1035 $axi_inputs
set_input_delay {*}$ctrl_outside -min 0 $axi_inputs
set_output_delay {*}$ctrl_outside -max 1035 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0 $axi_outputs

# Time reset and scan ports at half the core_clk period, 416.5 ps
# Scan ports carry no function in this mode; their budget is the one for
# other ports, and scan_en stays free so that shift paths are timed too.
set_input_delay {*}$core_outside -max 416.5 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 416.5 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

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
