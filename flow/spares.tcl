# Spare cells
#
# The spares go in after the scan swap and before the first placement, so
# that both placements work around them. flow/spare_plan.py has written
# each group's box and each spare's place, orientation and tie cell from
# the specification's plan.

source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_scan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the places
set stream [open $::env(PNC_SPARE_PLAN)]
set cells {}
set groups 0
while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
        spare_group { incr groups }
        spare_cell { lappend cells [lrange $line 1 end] }
    }
}
close $stream
if {$groups == 0 || [llength $cells] == 0} {
    error "spares: the plan $::env(PNC_SPARE_PLAN) holds no group"
}

# Create each spare fixed on its site
# FIRM keeps every later placement, legalization, repair and fill from
# moving it. Tie cells come first in each row, so their nets exist before
# the spares that they hold.
set orients {N R0 FS MX}
foreach cell $cells {
    lassign $cell group name master x y orient tie
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: could not create $name ($master)"
    }
    $inst setOrient [dict get $orients $orient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    if {$name eq $tie} {
        set net [odb::dbNet_create $block ${tie}_lo]
        [$inst findITerm L] connect $net
        continue
    }

    # Hold every input low from the row's tie cell; leave outputs open
    # The flip-flops' clock pins are tied too: they load no clock tree and
    # draw no clock power until an ECO connects them to a leaf.
    set net [$block findNet ${tie}_lo]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
        }
    }
}
global_connect

# Keep the spares and their tie nets as they are
# dont_touch is set once every pin is connected, since it bars connecting.
set flops 0
foreach cell $cells {
    lassign $cell group name master x y orient tie
    [$block findInst $name] setDoNotTouch 1
    if {$name eq $tie} {
        [$block findNet ${tie}_lo] setDoNotTouch 1
    }
    if {[string match SDF* $master]} {
        incr flops
    }
}
puts "spares: $groups groups, [llength $cells] cells, $flops flip-flops, placed FIRM and dont_touch"

save_stage 2_1_spares
