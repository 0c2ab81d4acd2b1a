# Placement and scan checks

source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] common.tcl]

# Read the placed design, or the stage that PNC_CHECK_STAGE names
set stage 4_place
if {[info exists ::env(PNC_CHECK_STAGE)]} {
    set stage $::env(PNC_CHECK_STAGE)
}
read_db $results/$stage.odb
set block [ord::get_db_block]

# Check that every cell is placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
check placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Check the macro halos
# No standard cell within 2 um of a macro.
set halo [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set intruding {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set cell_box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    lassign $cell_box left bottom right top
    foreach box $boxes {
        lassign $box box_left box_bottom box_right box_top
        if {$right > $box_left && $left < $box_right && $top > $box_bottom && $bottom < $box_top} {
            lappend intruding [$inst getName]
        }
    }
}
check macro_halos [expr {[llength $intruding] == 0}] "[llength $intruding] cells within 2 um of a macro [lrange $intruding 0 4]"

# Check the SLVT share of cells
# Taps, end caps, fill and decap cells are not counted, since they carry no
# logic and would dilute the share on the final layout.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap] || [$master isFiller]} continue
    if {[string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $cells}]
check slvt_share [expr {$share <= 35.0}] [format "%d of %d cells, %.1f%% (limit 35%%)" $slvt $cells $share]

# Find the clock root of a flop
proc clock_root {inst} {
    global clock_roots
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[dict exists $clock_roots $net]} {
            set root [dict get $clock_roots $net]
            break
        }
        lappend path $net
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    foreach net $path {
        dict set clock_roots $net $root
    }
    return $root
}
set clock_roots [dict create]

# Find where a net's value comes from
# Repair may have put buffers or inverter pairs between a flop and the next,
# so the driver is followed back through them to a flop's QN or a port.
proc source_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [list flop [$inst getName]]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Link each scan flop to what drives its SI
# Spare flip-flops are off the chains by plan while SE is on a spare tie
# net; the spare check holds them to that, so they are left out here. A
# spare that an ECO used has SE on the scan enable and is chained.
set next [dict create]
set flops 0
set spare_flops 0
set used_spares {}
set faults {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        if {[string match spare_* [[[$inst findITerm SE] getNet] getName]]} {
            incr spare_flops
            continue
        }
        lappend used_spares [$inst getName]
    }
    incr flops
    set from [source_of [[$inst findITerm SI] getNet]]
    if {$from eq ""} {
        lappend faults "[$inst getName] has no scan source"
        continue
    }
    if {[dict exists $next $from]} {
        lappend faults "[join $from { }] feeds two scan inputs"
    }
    dict set next $from [$inst getName]
}

# Trace the chains from scan_in to scan_out
set lengths [dict create]
set chained 0
for {set i 0} {$i < 16} {incr i} {
    set last [source_of [[$block findBTerm scan_out\[$i\]] getNet]]
    set at [list port scan_in\[$i\]]
    set length 0
    set domains {}
    while {[dict exists $next $at] && $length <= $flops} {
        set name [dict get $next $at]
        dict set domains [clock_root [$block findInst $name]] 1
        incr length
        set at [list flop $name]
    }
    if {$at ne $last} {
        lappend faults "chain $i ends at [join $at { }], scan_out\[$i\] is fed from [join $last { }]"
    }
    if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ni {core_clk ctrl_clk}} {
        lappend faults "chain $i is clocked from [dict keys $domains]"
    }
    dict lappend lengths [lindex [dict keys $domains] 0] $length
    incr chained $length
    puts "check: chain $i: $length flops on [dict keys $domains]"
}
if {$chained != $flops} {
    lappend faults "[expr {$flops - $chained}] scan flops in no chain"
}

# Hold chains of one domain to within one flop of each other
# A domain with few flops (ctrl_clk) has one short chain of its own.
set summary {}
dict for {domain counts} $lengths {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    if {$longest - $shortest > 1} {
        lappend faults "$domain chains of $shortest to $longest flops"
    }
    lappend summary "[llength $counts] on $domain of $shortest to $longest flops"
}
check scan_chains [expr {[llength $faults] == 0}] \
    "[join $summary {, }]; $chained of $flops scan flops chained ([llength $used_spares] used spares among them), $spare_flops spares off the chains [join [lrange $faults 0 3] {; }]"

# Check the scan enable tree
# The port drives a buffer tree, and no net of the tree takes over 64 loads.
set net [[$block findBTerm scan_en] getNet]
set widest 0
set sinks 0
set nets [list $net]
for {set depth 0} {[llength $nets] && $depth < 32} {incr depth} {
    set later {}
    foreach net $nets {
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend later [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
    }
    set nets $later
}
check scan_enable_tree [expr {$widest <= 64 && $sinks >= $flops}] "$sinks sinks in $depth levels, widest net $widest loads"

check_verdict placement
