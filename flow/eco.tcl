# Timing ECO on the routed design

set ::pnc_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_2_route.odb
set_layers

# Time on extracted wires
# The router's own extraction feeds the timer; the SDC follows it so that
# port budgets count from the extracted mean clock arrival.
set rules [list -ext_model_file $stack/rcx_patterns.rules]
extract_parasitics {*}$rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
foreach corner $::pnc_corners {
    puts [format "eco: before, %s, worst setup %.1f ps, worst hold %.1f ps" $corner \
              [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Repair hold and setup on the routed design
# Each round repairs, routes the changed nets again and extracts; a round
# that makes timing worse is taken back. Hold aims 5 ps past zero, for the
# difference between this extraction and sign-off's.
repair_routed_timing -rounds 4 -hold_margin 5 -extract_args $rules
check_placement -verbose

foreach corner $::pnc_corners {
    puts [format "eco: after, %s, worst setup %.1f ps, worst hold %.1f ps" $corner \
              [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
save_stage 6_3_eco
