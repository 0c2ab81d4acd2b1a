# Final placement

source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_stitch.odb
read_sdc $::env(PNC_SDC)
set_layers

# Let repairs spend more area on speed where the level asks
# PNC_AREA_PER_PERIOD is the per cent of area that 1% of the period is
# worth; the setting is stored in the database, so later stages keep it.
set area_per_period [level_param AREA_PER_PERIOD ""]
if {$area_per_period ne ""} {
    set_opt_config -effort high -area_per_period $area_per_period
    puts "place: repairs at high effort, 1% of the period worth $area_per_period% of area"
}

# Hold the wide nets apart
# The placer's own repair strings wide nets (scan_en, the selects of the
# 128-bit holding registers) into chains of 40 and more inverters, which cost
# up to 1.5 ns. These nets are kept from it and get balanced trees below.
source [file join [file dirname [info script]] fanout.tcl]
set block [ord::get_db_block]
set wide [wide_nets]
foreach name $wide {
    [$block findNet $name] setDoNotTouch 1
}
puts "fanout: [llength $wide] nets over $fanout_limit loads held apart"

# Place again for timing
# The clock tree is not built yet; -virtual_cts times the ports against the
# latency it will add.
global_placement -timing_driven -virtual_cts -skip_initial_place -density $::env(PNC_DENSITY)

# Build the wide nets' trees on the final places
# This gives scan_en, which reaches every scan flop and clock gate, its tree.
# dont_touch keeps the trees from later repairs.
set tree_cells {}
set index 0
foreach name $wide {
    [$block findNet $name] setDoNotTouch 0
    build_tree $name fanout_$index
    incr index
}
foreach name $tree_cells {
    [$block findInst $name] setDoNotTouch 1
    [$block findNet ${name}_out] setDoNotTouch 1
}

# Repair slew, load and fanout, then setup
# Setup repair here starts the clock tree stage from a placement whose
# paths already fit the period under ideal clocks.
estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes 4

# Legalize
detailed_placement
check_placement -verbose

save_stage 4_place

# Report placed timing at SS
estimate_parasitics -placement
source [file join [file dirname [info script]] timing.tcl]
