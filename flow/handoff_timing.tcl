# Hand-off timing model of one corner

# Load this corner's libraries alone
# With several corners loaded, every model takes the slow corner's
# clock-to-output, which hides hold misses at the top level.
set corner $::env(PNC_HANDOFF_CORNER)
set view [dict get {slow ss typical tt fast ff} $corner]
set ::pnc_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
# The stage whose layout is handed off: 6_final, or 7_eco1 for release 1.2
set final [expr {[info exists ::env(PNC_FINAL_STAGE)] ? $::env(PNC_FINAL_STAGE) : "6_final"}]
set handoff $::env(PNC_HANDOFF)

# Read the final layout and its parasitics
read_db $results/$final.odb
set block [ord::get_db_block]
read_spef $results/$final.spef

# Read the constraints without port drivers
# The SDC follows the parasitics, so that the port budgets count from the
# mean clock arrival on the extracted tree.
set ::clock_tree_built 1
read_sdc $handoff/work/pnc_func_views.sdc
puts [format "handoff: %s, worst setup %.1f ps, worst hold %.1f ps" $corner \
          [worst_slack -max] [worst_slack -min]]

# Write the model
set model $handoff/pnc_$view.lib
write_timing_model -library_name pnc_$view -cell_name pnc $model
puts "handoff: wrote $model"

# Collect the model's pin names
# The model lists every bit of a bus as a pin of its own.
set liberty [open $model]
set liberty_text [read $liberty]
close $liberty
set named {}
foreach {group name} [regexp -all -inline {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)} $liberty_text] {
    dict set named $name 1
}
set arcs [regexp -all {\mtiming\s*\(\s*\)} $liberty_text]

# Check that the model names every signal port
set missing {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    if {![dict exists $named $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "handoff: $model lacks the ports [join $missing {, }]"
}
puts "handoff: pnc_$view.lib names all $ports signal ports and has $arcs timing groups"
