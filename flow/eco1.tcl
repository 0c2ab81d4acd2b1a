# Release 1.2 metal-only ECO

set ::pnc_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# Read release 1.1's routed database
# NO_CONVERGE goes onto the 1.1 spares by metal and vias alone: no cell is
# added, removed, resized or moved, fill included.
set base $::env(PNC_ECO_BASE)
read_db $base/6_final.odb
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
# flow/eco1_plan.py has mapped the change onto spares and listed, for each
# new flip-flop, the nearest leaves of its clock with a scan link beside
# each.
set uses {}
set new_nets {}
set connects {}
set moves {}
set leaf_options [dict create]
set stream [open $::env(PNC_ECO_PLAN)]
while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
        eco_use { lappend uses [lrange $line 1 end] }
        eco_net { lappend new_nets [lindex $line 1] }
        eco_connect { lappend connects [lrange $line 1 end] }
        eco_move { lappend moves [lrange $line 1 end] }
        eco_leaf { dict lappend leaf_options [lindex $line 1] [lrange $line 2 end] }
    }
}
close $stream
if {[llength $uses] == 0 || [dict size $leaf_options] == 0} {
    error "eco1: the plan $::env(PNC_ECO_PLAN) holds no spare or no leaf"
}

# Time the base on its own extraction
# The leaves are judged before any edit, at FF and SS together: a pin's
# hold slack is its worst over both.
foreach corner $::pnc_corners {
    read_spef -corner $corner $base/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)

# Worst hold slack over the data pins of a leaf's registers
proc leaf_hold {net} {
    set worst 1e9
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set inst [$iterm getInst]
        foreach pin {D SI} {
            if {[$inst findITerm $pin] eq "NULL"} continue
            set slack [get_property [get_pins "[$inst getName]/$pin"] slack_min]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Choose each new flip-flop's leaf
# The nearest leaf wins whose registers keep LEAF_HOLD_MARGIN of hold slack
# and which drives at most LEAF_MAX_SINKS registers: a new flop adds about
# 2.6 fF and moves its leaf by about 3 ps at FF and 7 ps at SS. If none
# qualifies, the leaf with the most hold slack is taken.
set LEAF_HOLD_MARGIN 15.0
set LEAF_MAX_SINKS 24
set chosen [dict create]
dict for {spare options} $leaf_options {
    set best {}
    set fallback {}
    foreach option $options {
        lassign $option leaf reach sinks link_to si_net se_net
        set net [$block findNet $leaf]
        if {$net eq "NULL"} {
            error "eco1: no leaf net $leaf"
        }
        set hold [leaf_hold $net]
        puts [format "eco1: %s: leaf %s, %d sinks, %.1f um, worst hold %.1f ps" $spare $leaf $sinks $reach $hold]
        if {$best eq {} && $hold >= $LEAF_HOLD_MARGIN && $sinks <= $LEAF_MAX_SINKS} {
            set best [list $leaf $hold {*}[lrange $option 3 end]]
        }
        if {$fallback eq {} || $hold > [lindex $fallback 1]} {
            set fallback [list $leaf $hold {*}[lrange $option 3 end]]
        }
    }
    if {$best eq {}} {
        set best $fallback
    }
    dict set chosen $spare $best
    puts "eco1: $spare takes leaf [lindex $best 0] and joins the chain before [lindex $best 2]"
}

# Open an incremental routing session
# The global router keeps the 1.1 routes and updates only the nets that the
# edits touch when the session ends.
global_route -start_incremental

# Track the nets that the edits touch
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# Free the used spares
# dont_touch is cleared on the used spares and on their rows' tie nets
# only, and each used input leaves its tie net.
set tie_nets {}
foreach use $uses {
    lassign $use spare kind role what
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        error "eco1: no spare $spare"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} continue
        if {[lsearch -exact $tie_nets $net] < 0} {
            lappend tie_nets $net
        }
        $net setDoNotTouch 0
        touch $net
        $iterm disconnect
    }
}

# Create the new nets and connect the spares
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco1: net $name exists already"
    }
    touch [odb::dbNet_create $block $name]
}
# A tap lists its nets nearest first; a dont_touch net (the reset's fanout
# tree, say) is passed over, since only spares and their tie nets are freed.
# Where a tap has several nets, those that settle within TAP_ARRIVAL_SPREAD
# of the latest come first: the reset's early nets, next to its input
# buffer, would miss hold at the new flip-flops by about 25 ps.
set TAP_ARRIVAL_SPREAD 10.0
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min]
        }
    }
    return 0.0
}
foreach connect $connects {
    set spare [lindex $connect 0]
    set pin [lindex $connect 1]
    set iterm [[$block findInst $spare] findITerm $pin]
    set allowed {}
    set latest -1e9
    foreach name [lrange $connect 2 end] {
        set candidate [$block findNet $name]
        if {$candidate ne "NULL" && ![$candidate isDoNotTouch]} {
            set arrival [net_arrival $candidate]
            lappend allowed [list $candidate $arrival]
            set latest [expr {max($latest, $arrival)}]
        }
    }
    set net NULL
    foreach candidate $allowed {
        if {[llength $allowed] == 1 || [lindex $candidate 1] >= $latest - $TAP_ARRIVAL_SPREAD} {
            set net [lindex $candidate 0]
            break
        }
    }
    if {$net eq "NULL" || $iterm eq "NULL"} {
        error "eco1: can't connect $spare/$pin to any of [lrange $connect 2 end]"
    }
    $iterm connect $net
    touch $net
}

# Move the D pins of the registers whose next value gains a term
foreach move $moves {
    lassign $move name pin new_name
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [$block findNet $new_name]
    $iterm connect $net
    touch $net
}

# Connect each new flip-flop's clock and scan
# CLK goes to the chosen leaf. The flop joins the chain ahead of register
# B: it takes B's SI net and B's SE net, and its QN drives B's SI.
# Two new flops that pick the same B go one after the other: the later one
# goes ahead of the earlier, which then stands where B stood.
set link_head [dict create]
dict for {spare choice} $chosen {
    lassign $choice leaf hold link_to si_name se_name
    set inst [$block findInst $spare]
    set leaf_net [$block findNet $leaf]
    [$inst findITerm CLK] connect $leaf_net
    touch $leaf_net
    set head $link_to
    if {[dict exists $link_head $link_to]} {
        set head [dict get $link_head $link_to]
    }
    dict set link_head $link_to $spare
    set b_si [[$block findInst $head] findITerm SI]
    if {[[$b_si getNet] getName] ne $si_name} {
        error "eco1: $head/SI is not on $si_name"
    }
    set si_net [$block findNet $si_name]
    set se_net [$block findNet $se_name]
    $b_si disconnect
    [$inst findITerm SI] connect $si_net
    [$inst findITerm SE] connect $se_net
    touch $si_net
    touch $se_net
    set qn_net [[$inst findITerm QN] getNet]
    $b_si connect $qn_net
    touch $qn_net
    puts "eco1: $spare joins the chain ahead of $head"
}

# Keep the tie nets that still hold unused spares
foreach net $tie_nets {
    if {[llength [$net getITerms]] > 1} {
        $net setDoNotTouch 1
    }
}

# Wire length of a set of nets, in um
proc wire_um {nets} {
    global dbu
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    return [expr {$length / double($dbu)}]
}
set total_before [wire_um [$block getNets]]
set touched_before [wire_um [dict values $touched]]

# Route the touched nets again
# Their old wires go; the other nets keep theirs, though the detailed
# router may move a neighbour to make way.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco1: [llength $uses] spares used, [llength $new_nets] new nets, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $results/7_eco1_route_drc.rpt -verbose 1
set total_after [wire_um [$block getNets]]
puts [format "eco1: wire on the rerouted nets %.1f um before, %.1f um after; all nets %.1f um before, %.1f um after" \
          $touched_before [wire_um [dict values $touched]] $total_before $total_after]

# Check that the rows stay filled
# No cell moved, so no gap may open.
set free 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr free [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr free [expr {-[[$inst getMaster] getWidth]}]
}
puts [format "eco1: %.3f um of row left unfilled" [expr {$free / double($dbu)}]]
if {$free > 0} {
    error "eco1: rows are not filled"
}

# Check the wiring and the router's rules
set wiring_faults [check_wiring]
puts "eco1: $wiring_faults wiring faults"
detailed_route -check_only -output_drc $results/7_eco1_drc.rpt
set markers [file size $results/7_eco1_drc.rpt]
puts "eco1: router's check [expr {$markers ? "left violations in $results/7_eco1_drc.rpt" : "clean"}]"
if {$wiring_faults || $markers} {
    error "eco1: the wiring is not clean"
}

# List the used spares
set stream [open $results/7_eco1_spares.csv w]
puts $stream "# Generated by flow/eco1.tcl: the spares that the release 1.2 ECO used"
puts $stream "spare,cell,role,function,x_um,y_um"
foreach use $uses {
    lassign $use spare kind role what
    set inst [$block findInst $spare]
    lassign [$inst getLocation] x y
    puts $stream [format "%s,%s,%s,\"%s\",%.3f,%.3f" $spare [[$inst getMaster] getName] $role $what \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $stream

# Write the views
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
save_stage 7_eco1
write_verilog -remove_cells $fillers $results/7_eco1.v

# Extract and time at SS and FF
extract_parasitics -ext_model_file $stack/rcx_patterns.rules
write_spef $results/7_eco1.spef
foreach corner $::pnc_corners {
    read_spef -corner $corner $results/7_eco1.spef
}
read_sdc $::env(PNC_SDC)
foreach corner $::pnc_corners {
    puts [format "eco1: %s, worst setup %.1f ps, worst hold %.1f ps" $corner \
              [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Time every sink of a touched leaf at FF and SS
dict for {spare choice} $chosen {
    set leaf [lindex $choice 0]
    puts [format "eco1: leaf %s after the ECO: worst hold %.1f ps (before %.1f)" $leaf \
              [leaf_hold [$block findNet $leaf]] [lindex $choice 1]]
}
foreach use $uses {
    lassign $use spare kind role what
    if {$kind ne "SDFH"} continue
    foreach pin {D SI} {
        set p [get_pins $spare/$pin]
        puts [format "eco1: %s/%s (%s) setup %.1f ps, hold %.1f ps" $spare $pin $role \
                  [get_property $p slack_max] [get_property $p slack_min]]
    }
}
source [file join [file dirname [info script]] timing.tcl]
