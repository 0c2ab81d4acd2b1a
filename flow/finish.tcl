# Fill, final checks and final views

set ::pnc_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# Read the routed design after its timing ECO
read_db $results/6_3_eco.odb
set_layers
set block [ord::get_db_block]

# Fill every row
# Decaps go first, plain fillers close the gaps. The kit's decaps draw metal
# on M1 alone, where no signal is routed. A gap takes the flavour of its
# neighbours' implant, so all three flavours are offered.
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Count the row length left unfilled
# Every standard cell is one row tall, so the rows' length less the cells'
# widths is what no cell covers.
set free 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr free [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr free [expr {-[[$inst getMaster] getWidth]}]
}
puts [format "finish: %.3f um of row left unfilled" [expr {$free / double([$block getDbUnitsPerMicron])}]]
if {$free > 0} {
    error "finish: rows are not filled"
}

# Check the wiring and the router's rules
# The router writes one line for each violation that it finds.
set wiring_faults [check_wiring]
puts "finish: $wiring_faults wiring faults"
detailed_route -check_only -output_drc $results/6_final_drc.rpt
set markers [file size $results/6_final_drc.rpt]
puts "finish: router's check [expr {$markers ? "left violations in $results/6_final_drc.rpt" : "clean"}]"
if {$wiring_faults || $markers} {
    error "finish: the wiring is not clean"
}

# Check antennas
# The kit's LEF has no antenna rules, so this finds nothing by design; it is
# run so that a later kit with rules is checked.
set antennas [check_antennas -report_file $results/6_final_antenna.rpt]
puts "finish: $antennas antenna violations"

# Write the final views before extraction
# extract_parasitics drops the router's patches from the database.
save_stage 6_final
write_verilog -remove_cells $fillers $results/6_final.v

# Extract and report timing at SS and FF
# The timer takes the extraction through SPEF, read for each corner. The
# SDC is read after it, so that the port budgets count from the mean
# arrival on the extracted clock wires.
extract_parasitics -ext_model_file $stack/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $::pnc_corners {
    read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
puts "finish: extracted timing"
source [file join [file dirname [info script]] timing.tcl]
foreach corner $::pnc_corners {
    puts [format "finish: %s, worst setup %.1f ps, worst hold %.1f ps" $corner \
              [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_design_area
