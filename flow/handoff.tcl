# Hand-off abstract and copies

source [file join [file dirname [info script]] setup.tcl]
# The stage whose layout is handed off: 6_final, or 7_eco1 for release 1.2
set final [expr {[info exists ::env(PNC_FINAL_STAGE)] ? $::env(PNC_FINAL_STAGE) : "6_final"}]
set handoff $::env(PNC_HANDOFF)
file mkdir $handoff/work

# Read the final layout
read_db $results/$final.odb
set block [ord::get_db_block]

# Write the abstract
# Every layer that the block uses is blocked over the whole die. The grid
# and the signals fill M1 to M7, so the top level has no free track across
# the block and must route to the pins from outside.
write_abstract_lef -bloat_occupied_layers $handoff/work/pnc_abstract.lef

# Keep the obstructions on M1 to M7
# The abstract also blocks the cells' threshold-voltage implant layers over
# the die. They are no routing layers, and the GDS carries them, so their
# obstructions are dropped.
set allowed {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
set lef [open $handoff/work/pnc_abstract.lef]
set kept {}
set in_obstructions 0
set keep_layer 1
set dropped {}
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
        set keep_layer 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep_layer [expr {$layer in $allowed}]
        if {!$keep_layer} {
            lappend dropped $layer
        }
    }
    if {$keep_layer} {
        lappend kept $line
    }
}
close $lef
set lef [open $handoff/pnc.lef w]
puts -nonewline $lef [join $kept "\n"]
close $lef
puts "handoff: wrote $handoff/pnc.lef without the obstructions on [join $dropped {, }]"

# Check the abstract's layers
# Only the seven metals and the six vias between them may appear.
set lef [open $handoff/pnc.lef]
set lef_text [read $lef]
close $lef
set used {}
foreach {line layer} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $lef_text] {
    if {$layer ni $used} {
        lappend used $layer
    }
}
set foreign {}
foreach layer $used {
    if {$layer ni $allowed} {
        lappend foreign $layer
    }
}
puts "handoff: abstract layers [lsort $used]"
if {[llength $foreign]} {
    error "handoff: the abstract uses [join $foreign {, }], outside M1 to M7"
}
if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef_text -> width height]} {
    error "handoff: the abstract has no SIZE"
}
puts "handoff: abstract size $width by $height um"

# Check the abstract's pins
# Every block terminal, the supplies included, must be a PIN of the macro.
set missing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp -line "^\\s*PIN\\s+[regsub -all {[][\\]} $name {\\&}]\\s*$" $lef_text]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "handoff: the abstract lacks the pins [join $missing {, }]"
}
puts "handoff: abstract names all [llength [$block getBTerms]] pins"

# Copy the parasitics for SS and FF
# extract_parasitics extracts one model of the rules file, and the derived
# rules hold one, so both corners get the flow's own extraction. A rules
# file with more models needs one extraction for each corner instead.
set rules [open $stack/rcx_patterns.rules]
set rules_text [read $rules]
close $rules
if {![regexp -line {^DensityRate\s+(\d+)} $rules_text -> models]} {
    error "handoff: the extraction rules have no DensityRate line"
}
if {$models != 1} {
    error "handoff: the extraction rules hold $models models, so each corner needs its own extraction"
}
foreach view {ss ff} {
    file copy -force $results/$final.spef $handoff/pnc_$view.spef
}
puts "handoff: the extraction rules hold one RC model, so pnc_ss.spef and pnc_ff.spef are copies of $final.spef"

# Copy the layout and the netlist
# The constraints are written apart, by flow/handoff_sdc.tcl.
file copy -force $results/$final.gds $handoff/pnc.gds
file copy -force $results/$final.v $handoff/pnc.v
puts "handoff: copied pnc.gds and pnc.v"

# Write the SDC for the timing models
# write_timing_model adds the clock port's driving cell to every arc, and
# the top level adds its own driver again, so the drivers are left out.
set sdc [open $::env(PNC_SDC)]
set sdc_lines [split [read $sdc] "\n"]
close $sdc
set kept [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\M}]
set dropped [expr {[llength $sdc_lines] - [llength $kept]}]
if {$dropped == 0} {
    error "handoff: the func SDC has no set_driving_cell line to drop"
}
set sdc [open $handoff/work/pnc_func_views.sdc w]
puts -nonewline $sdc [join $kept "\n"]
close $sdc
puts "handoff: wrote $handoff/work/pnc_func_views.sdc without $dropped set_driving_cell line(s)"
