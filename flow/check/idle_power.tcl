# Standard-cell power of one activity

set libs $::env(POWER_LIB_DIR)
set kit $::env(POWER_KIT)
set stack $::env(POWER_STACK)

# Read the typical corner
# Power is judged at TT. The macros' Liberty has a single corner.
foreach vt {LVT SLVT} {
    foreach part [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                      SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $libs/asap7sc7p5t_$part
    }
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram7_256x256.lib

# Read the design and its parasitics
# The SDC propagates the clocks where ::clock_tree_built is set.
if {$::env(POWER_SPEF) ne ""} {
    # Link the final netlist and read its extracted parasitics
    read_lef $stack/asap7_tech_7m.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $kit/lef/fakeram_256x128.lef
    read_lef $kit/lef/fakeram7_256x256.lef
    read_verilog $::env(POWER_NETLIST)
    link_design pnc
    read_spef $::env(POWER_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(POWER_SDC)
    puts "power: parasitics from $::env(POWER_SPEF), propagated clocks"
} else {
    # Estimate the parasitics from the placement
    read_db $::env(POWER_DB)
    set ::clock_tree_built $::env(POWER_CLOCK_TREE)
    read_sdc $::env(POWER_SDC)
    source $stack/setRC.tcl
    estimate_parasitics -placement
    puts "power: parasitics estimated from the placement, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
}

# Read the window's activity
read_saif -scope pnc_tb/dut $::env(POWER_ACTIVITY)

# Report power by group and the annotation
report_power
puts "power: annotation"
report_activity_annotation
puts "power: annotation end"

# Sum the standard cells
# design_power lists total, sequential, combinational, clock, macro and pad
# power, each as internal, switching, leakage and total.
set groups [sta::design_power [sta::cmd_corner]]
set total [lindex $groups 3]
set macros [lindex $groups 19]
set pads [lindex $groups 23]
puts [format "power: standard_cells_w %.6e" [expr {$total - $macros - $pads}]]
puts [format "power: macros_w %.6e" $macros]
puts [format "power: total_w %.6e" $total]
