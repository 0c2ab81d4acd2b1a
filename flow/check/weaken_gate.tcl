# Copy of a final layout with one clock gate made too weak

# The clock check must fail on it at SS: flow/check/clock_tree.tcl reads the
# copy's database from PNC_FAULT, with the layout's own SPEF beside it. The
# gate's cell is swapped in place for a weaker one of the same family, whose
# pins stand where the original's do, so the extracted wires still fit.
source [file join [file dirname [info script]] .. setup.tcl]
set stage $::env(PNC_CLOCK_STAGE)
read_db $results/$stage.odb
set block [ord::get_db_block]

set inst [$block findInst $::env(PNC_FAULT_GATE)]
if {$inst eq "NULL"} {
    error "weaken_gate: no instance $::env(PNC_FAULT_GATE)"
}
set weak [[ord::get_db] findMaster $::env(PNC_FAULT_CELL)]
if {$weak eq "NULL"} {
    error "weaken_gate: no cell $::env(PNC_FAULT_CELL)"
}
set was [[$inst getMaster] getName]
if {![$inst swapMaster $weak]} {
    error "weaken_gate: $::env(PNC_FAULT_GATE) ($was) cannot take $::env(PNC_FAULT_CELL)"
}
write_db $::env(PNC_FAULT)/$stage.odb
puts "weaken_gate: $::env(PNC_FAULT_GATE) swapped from $was to $::env(PNC_FAULT_CELL) into $::env(PNC_FAULT)"
