# Copy of a floorplan with one macro moved

# The floorplan check must fail on it: flow/check/floorplan.tcl reads the
# copy's 2_scan.odb from PNC_FAULT.
source [file join [file dirname [info script]] .. setup.tcl]
read_db $results/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the macro east by the given distance
set inst [$block findInst $::env(PNC_FAULT_MACRO)]
if {$inst eq "NULL"} {
    error "move_macro: no instance $::env(PNC_FAULT_MACRO)"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round($::env(PNC_FAULT_SHIFT) * $dbu)}] $y
$inst setPlacementStatus FIRM
write_db $::env(PNC_FAULT)/2_scan.odb
puts "move_macro: $::env(PNC_FAULT_MACRO) moved $::env(PNC_FAULT_SHIFT) um east into $::env(PNC_FAULT)"
