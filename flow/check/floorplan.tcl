# Floorplan checks

source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] common.tcl]

read_db $results/2_scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Check utilization and aspect
# Cells of the scan netlist and the macros over the core; taps do not count.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$die_width / $die_height}]
# The base is sized for 52%, within half a point. The compact derivative has
# a fixed outline, a die of at most 33,547 um2 and 65% or more at the start;
# its make include gives these bounds.
set utilization_min [level_param UTILIZATION_MIN 51.5]
set utilization_max [level_param UTILIZATION_MAX 52.5]
set die_area_max [level_param DIE_AREA_MAX 41935.0]
set die_area [expr {$die_width * $die_height}]
check utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "%.2f%% (cells %.1f + macros %.1f um2 over core %.1f um2; bounds %s%% to %s%%)" $utilization $cell_area \
         $macro_area $core_area $utilization_min $utilization_max]
check aspect [expr {abs($aspect - 1.4) <= 0.005}] \
    [format "%.4f (die %.3f x %.3f um; target 1.4)" $aspect $die_width $die_height]
check die_area [expr {$die_area <= $die_area_max}] [format "%.1f um2 (at most %s um2)" $die_area $die_area_max]
check macro_area [expr {abs($macro_area - 14012.9) < 0.5}] [format "%.1f um2 (14,012.9 planned)" $macro_area]

# Check the pin edges
# Ports by prefix: west, north or east; clocks and reset within 10 um of the
# north edge's centre.
proc edge_of {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} { return [list west $x $y] }
            if {[$box xMax] >= [$die xMax]} { return [list east $x $y] }
            if {[$box yMax] >= [$die yMax]} { return [list north $x $y] }
            if {[$box yMin] <= [$die yMin]} { return [list south $x $y] }
            return [list inside $x $y]
        }
    }
    return [list none 0 0]
}
set wanted {
    {^s_sym_} west {^scan_in} west {^scan_en$} west
    {^s_coef_} north {^s_axi_} north {^irq$} north {^core_clk$} north {^ctrl_clk$} north {^rst_n$} north
    {^m_out_} east {^scan_out} east
}
set misplaced {}
set unknown {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern edge} $wanted {
        if {[regexp $pattern $name]} {
            set expected $edge
            break
        }
    }
    if {$expected eq ""} {
        lappend unknown $name
        continue
    }
    lassign [edge_of $bterm] edge x y
    incr counted
    if {$edge ne $expected} {
        lappend misplaced "$name ($edge, not $expected)"
    } elseif {$name in {core_clk ctrl_clk rst_n} && abs([microns $x] - $die_width / 2.0) > 10.0} {
        lappend misplaced [format "%s (%.1f um from the centre)" $name [expr {[microns $x] - $die_width / 2.0}]]
    }
}
check pin_edges [expr {[llength $misplaced] == 0 && [llength $unknown] == 0}] \
    "$counted ports; misplaced: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] {, }] : {none}}]; unknown: [expr {[llength $unknown] ? [join [lrange $unknown 0 5] {, }] : {none}}]"

# Check the macros
# Eight along the south edge, west to east in slot order, R0 or MY, each pin
# edge facing its pair's pin edge across a channel of about 10 um.
set slots {u_sa0 u_sa1 u_sb0 u_sb1 u_c0 u_c1 u_o0 u_o1}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [list [$inst getName] [microns [[$inst getBBox] xMin]] $inst]
}
set macros [lsort -real -index 1 $macros]
set order [lmap one $macros { unit_of_instance [lindex $one 0] }]
check macro_order [expr {$order eq $slots}] "west to east: $order"
set faults {}
foreach one $macros {
    lassign $one name x inst
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "$name is [$inst getOrient]"
    }
    if {[$box yMin] != [$core yMin]} {
        lappend faults "$name is not on the core's south edge"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name reaches past the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
}
foreach {west east} $macros {
    lassign $west west_name - west_inst
    lassign $east east_name - east_inst
    set channel [microns [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
    if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0"} {
        lappend faults "$west_name and $east_name do not face each other"
    }
    if {$channel < 8.0 || $channel > 12.0} {
        lappend faults [format "%s to %s channel %.2f um" $west_name $east_name $channel]
    }
}
check macro_placement [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults {; }] : "8 macros in 4 facing pairs"}]

# Check the keep-outs
# No row within 2 um of a macro, and a placement blockage over each channel.
set halo [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
set intruding 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach one $macros {
        set box [[lindex $one 2] getBBox]
        if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
            && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
            incr intruding
        }
    }
}
set blocked 0
foreach {west east} $macros {
    set left [[[lindex $west 2] getBBox] xMax]
    set right [[[lindex $east 2] getBBox] xMin]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $left && [$box xMax] >= $right} {
            incr blocked
            break
        }
    }
}
check macro_keepouts [expr {$intruding == 0 && $blocked == 4}] "$intruding rows within 2 um of a macro; $blocked of 4 channels blocked"

# Check the macros' supply pins
set open {}
foreach one $macros {
    foreach iterm [[lindex $one 2] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[lindex $one 0]/[[$iterm getMTerm] getName]"
        }
    }
}
check macro_supplies [expr {[llength $open] == 0}] [expr {[llength $open] ? [join $open {, }] : "VDD and VSS joined on all 8"}]

# Check the routing layers
# The stack ends at M7, ports are on M4 and M5, supply pins on M7, and no
# shape lies above M7.
set top [$tech getRoutingLayerCount]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
set pin_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict lappend pin_layers [$bterm getSigType] [[$box getTechLayer] getName]
        }
    }
}
set signal_layers [lsort -unique [dict get $pin_layers SIGNAL]]
set supply_layers [lsort -unique [concat [dict get $pin_layers POWER] [dict get $pin_layers GROUND]]]
check routing_layers [expr {$top == 7 && [lindex $layers end] eq "M7" && [lsort $signal_layers] eq {M4 M5} && $supply_layers eq {M7}}] \
    "stack [join $layers { }]; signal pins on $signal_layers; supply pins on $supply_layers"

# Check the grid's track share on M6 and M7
# A track counts as taken where a strap, widened by the layer's spacing and
# half a wire, covers it; the share is weighted by length over the core.
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
    set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
    set along_low [expr {$vertical ? [$core yMin] : [$core xMin]}]
    set along_high [expr {$vertical ? [$core yMax] : [$core xMax]}]
    set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    lappend straps [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] [$box yMin] [$box yMax]]
                } else {
                    lappend straps [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}] [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set count 0
    set taken 0.0
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        incr count
        set spans {}
        foreach strap $straps {
            lassign $strap from to start end
            if {$track > $from && $track < $to} {
                lappend spans [list [expr {max($start, $along_low)}] [expr {min($end, $along_high)}]]
            }
        }
        set reach $along_low
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            set start [expr {max($start, $reach)}]
            if {$end > $start} {
                set taken [expr {$taken + $end - $start}]
                set reach $end
            }
        }
    }
    set share [expr {100.0 * $taken / ($count * double($along_high - $along_low))}]
    check grid_tracks_$name [expr {$share <= 25.0}] [format "%.1f%% of %d tracks (limit 25%%)" $share $count]
}

check_verdict floorplan
