# Copy of a floorplan with a netlist over the utilization bound

# The floorplan check must fail on it: flow/check/floorplan.tcl reads the
# copy's 2_scan.odb from PNC_FAULT. Unconnected buffers stand in for the
# cells that a larger synthesis would bring; the check counts every cell of
# the netlist but taps, so it must see the copy over its upper bound.
source [file join [file dirname [info script]] .. setup.tcl]
read_db $results/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# Add buffers until the cells and macros pass the bound by one point
set target [expr {($::env(PNC_FAULT_UTILIZATION) + 1.0) / 100.0 * $core_area}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$master eq "NULL"} {
    error "grow_netlist: no master BUFx4_ASAP7_75t_L"
}
set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
set added 0
while {$area < $target} {
    odb::dbInst_create $block $master fault_grow_$added
    set area [expr {$area + $cell_area}]
    incr added
}
write_db $::env(PNC_FAULT)/2_scan.odb
puts [format "grow_netlist: %d buffers added, cells and macros %.1f um2 over a core of %.1f um2 (%.2f%%), into %s" \
          $added $area $core_area [expr {100.0 * $area / $core_area}] $::env(PNC_FAULT)]
