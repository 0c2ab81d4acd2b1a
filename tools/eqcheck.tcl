# Placed netlist for eqcheck

# Read the placed database
read_db $::env(EQCHECK_DB)
set block [ord::get_db_block]

# List the cells without logic
# Well taps, end caps and fillers have supply pins only and no Liberty view.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {WELLTAP|ENDCAP|SPACER|^COVER} [$master getType]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "eqcheck: leaving out the cells without logic: $physical"

# Write the whole netlist
write_verilog -remove_cells $physical $::env(EQCHECK_PLACED)
puts "eqcheck: wrote $::env(EQCHECK_PLACED)"

# Take the scan outputs off a copy
# The RTL ties scan_out low and the stitched chains drive it, so neither
# design compares these ports. Their nets stay in the copy as wires.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 16} {
    error "eqcheck: found $removed scan_out bits, not 16"
}
write_verilog -remove_cells $physical $::env(EQCHECK_CANDIDATE)
puts "eqcheck: wrote $::env(EQCHECK_CANDIDATE) without the $removed scan_out bits"
