# Hand-off trial top

source [file join [file dirname [info script]] check common.tcl]

# Take the paths from the Makefile's environment
# PNC_TRIAL_LEF names the abstract; the fault check gives a broken copy.
set kit $::env(PNC_KIT)
set stack $::env(PNC_STACK)
set libs $::env(PNC_LIB_DIR)
set handoff $::env(PNC_HANDOFF)
set abstract $::env(PNC_TRIAL_LEF)
set trial $::env(PNC_TRIAL)
set_thread_count $::env(PNC_THREADS)

# Read the seven-layer stack, the kit's cells and the abstract
read_lef $stack/asap7_tech_7m.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $abstract

# Read the SS libraries and the block's SS model
# The top's registers, ties and clock buffers are LVT cells.
foreach part {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
              SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $libs/asap7sc7p5t_$part
}
read_liberty $handoff/pnc_ss.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Read the netlist
read_verilog $trial/pnc_trial.v
link_design pnc_trial
set block [ord::get_db_block]
set pnc [$block findInst u_pnc]
set master [$pnc getMaster]
puts [format "trial: pnc is a %s of %.3f by %.3f um with %d pins" [$master getType] \
          [microns [$master getWidth]] [microns [$master getHeight]] [llength [$master getMTerms]]]

# Check that the abstract and the model name the same pins
set abstract_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend abstract_pins [$mterm getName]
    }
}
set model_pins {}
foreach lib_pin [get_lib_pins pnc_ss/pnc/*] {
    lappend model_pins [get_name $lib_pin]
}
set missing {}
foreach pin $model_pins {
    if {$pin ni $abstract_pins} {
        lappend missing $pin
    }
}
foreach pin $abstract_pins {
    if {$pin ni $model_pins} {
        lappend missing $pin
    }
}
check "trial pins" [expr {[llength $missing] == 0 && [llength $model_pins] > 0}] \
    [expr {[llength $missing] ? "only in one of abstract and model: [join $missing {, }]" :
           "abstract and model name the same [llength $model_pins] signal pins"}]

# Take the block's clocks from the hand-off SDC
# Only the clocks, their uncertainty and the global derates apply at the top;
# the port budgets name the block's own ports and registers.
set sdc [open $handoff/pnc_func.sdc]
set kept {}
foreach line [split [read $sdc] "\n"] {
    if {[regexp {^(set_units|create_clock|set_clock_uncertainty|set_propagated_clock)\M} $line] ||
        [regexp {^set_timing_derate\M[^\[]*$} $line]} {
        lappend kept $line
    }
}
close $sdc
set sdc [open $trial/pnc_trial.sdc w]
puts $sdc "# Clocks of the hand-off trial top, taken from pnc_func.sdc by flow/trial.tcl"
puts $sdc [join $kept "\n"]
close $sdc
set clocks [llength [lsearch -all -regexp $kept {^create_clock}]]
set derates [llength [lsearch -all -regexp $kept {^set_timing_derate}]]
puts "trial: took $clocks clocks, [llength $kept] lines in all, from pnc_func.sdc"
check "trial clocks" [expr {$clocks == 2 && $derates == 2}] "$clocks create_clock and $derates set_timing_derate lines"
read_sdc $trial/pnc_trial.sdc

# Make the die
# The block sits 17.28 um from the south-west corner, a multiple of the
# track pitches of M1 to M7, of the site width and of the row height, so
# its pins fall on the top's tracks. The margin holds the port registers.
# The die is the block with that margin on every side, rounded up to 4
# sites across and 2 rows up: 276.912 x 207.9 um for the base's outline.
set offset 17.28
set die_width [expr {ceil(round(1000 * ([microns [$master getWidth]] + 2 * $offset)) / 216.0) * 0.216}]
set die_height [expr {ceil(round(1000 * ([microns [$master getHeight]] + 2 * $offset)) / 540.0) * 0.54}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] -site asap7sc7p5t
source $stack/make_tracks.tcl
source $stack/setRC.tcl

# Route on M2 to M7
# M1 holds the cells' pins and rails, as in the block's own flow.
set_routing_layers -signal M2-M7 -clock M2-M7

# Place the block
place_macro -macro_name u_pnc -location [list $offset $offset] -orientation R0 -exact
$pnc setPlacementStatus FIRM
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
puts [format "trial: die %.3f by %.3f um, pnc at (%.3f, %.3f)" $die_width $die_height \
          [microns [lindex [$pnc getLocation] 0]] [microns [lindex [$pnc getLocation] 1]]]

# Place the clock pins above the block's clock pins
foreach clock {core_clk ctrl_clk} {
    set box [[lindex [[$master findMTerm $clock] getMPins] 0] getBBox]
    set x [expr {$offset + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name $clock -layer M5 -location [list $x $die_height] -force_to_die_boundary
}

# Join the supplies
# The trial routes no grid. The block takes its supply on its M7 pins from
# the top's bumps, and the registers' rails are left to the top's own grid.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Place the registers and ties
global_placement -density 0.4
detailed_placement
check_placement -verbose

# Build the top's clock trees
# The tree builder balances the port registers against the block's own
# insertion delay, which the model gives as its clock tree path.
clock_tree_synthesis
detailed_placement
check_placement -verbose
foreach clock {core_clk ctrl_clk} {
    set pin [get_pins u_pnc/$clock]
    puts [format "trial: %s at pnc, %.1f ps latency, %.1f ps slew" $clock \
              [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# Route the port nets
global_route
detailed_route -output_drc $trial/route_drc.rpt
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $trial/final_drc.rpt
set markers [file size $trial/final_drc.rpt]
check "trial wiring" [expr {$wiring_faults == 0}] "$wiring_faults opens or dead ends"
check "trial router rules" [expr {$markers == 0}] \
    [expr {$markers ? "violations in $trial/final_drc.rpt" : "no violation"}]

# Check that the net of every signal pin of the block is routed
set unwired {}
foreach iterm [$pnc getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} {
        lappend unwired [[$iterm getMTerm] getName]
    }
}
check "trial block pins" [expr {[llength $unwired] == 0}] \
    [expr {[llength $unwired] ? "no wire on [join $unwired {, }]" : "every signal pin of pnc has a wire"}]

# Check the stack's routing layers
# The technology that the trial reads ends at M7, so no wire can lie above.
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
check "trial stack" [expr {[lindex $routing end] eq "M7"}] "routing layers [join $routing {, }]"

# Extract and write the trial
extract_parasitics -ext_model_file $stack/rcx_patterns.rules
write_spef $trial/pnc_trial.spef
write_def $trial/pnc_trial.def
write_verilog $trial/pnc_trial_routed.v
puts "trial: wrote $trial/pnc_trial.def, pnc_trial_routed.v and pnc_trial.spef"
check_verdict "trial layout"
