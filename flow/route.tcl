# Global and detailed routing

set ::pnc_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $results/5_cts.odb
set_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
set period [get_property [get_clocks core_clk] period]

# Route globally
# Signals use M2 to M7 and clocks M4 to M7 (set_layers). No overflow is
# accepted: global_route stops with an error on any.
global_route -congestion_report_file $results/6_1_congestion.rpt
estimate_parasitics -global_routing
puts "route: on global routes, before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at SS and hold at FF on the global routes
# Hold aims 5 ps past zero, for extraction to come.
repair_timing -setup -max_passes 4
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Route again on the repaired placement
global_route -congestion_report_file $results/6_1_congestion.rpt
estimate_parasitics -global_routing
save_stage 6_1_groute

# Judge the global routes before detailed routing
# Detailed routing starts only on routes without overflow (global_route has
# stopped otherwise) and with setup within 2% of the period of being met.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "route: global routes, worst setup %.1f ps, worst hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -0.02 * $period} {
    error "route: setup misses by [format %.1f [expr {-$setup_slack}]] ps on global routes; mend the paths first"
}

# Route in detail
# Violations left by the router are written out; the finish stage fails on
# any.
detailed_route -output_drc $results/6_2_route_drc.rpt -verbose 1

save_stage 6_2_route
