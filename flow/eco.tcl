# Timing ECO on the routed design

set ::pnc_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_2_route.odb
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time on extracted wires
# The router's own extraction feeds the timer; the SDC follows it so that
# port budgets count from the extracted mean clock arrival.
set rules [list -ext_model_file $stack/rcx_patterns.rules]
extract_parasitics {*}$rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
foreach corner $::pnc_corners {
    puts [format "eco: before, %s, worst setup %.1f ps, worst hold %.1f ps" $corner \
              [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Bring far input buffers to their pins
# A port net that runs far inside the block is lumped into the hand-off
# model's pin capacitance, and the trial top level then times the model
# more than 3 ps off the block. A level that names a reach (PNC_PORT_REACH,
# in um) moves each signal input's lone buffer that lies farther than that
# from its pin to the pin; the clock ports keep their roots. The base
# names none and keeps its routed layout.
set reach [level_param PORT_REACH ""]
if {$reach ne ""} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set core [$block getCoreArea]
    set moved {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        set sinks [$net getITerms]
        if {[llength $sinks] != 1} continue
        set inst [[lindex $sinks 0] getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        lassign [$inst getLocation] x y
        set distance [expr {hypot($pin_x - $x, $pin_y - $y) / double($dbu)}]
        if {!$found || $distance <= $reach} continue
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        lappend moved [list $inst $net [[$inst findITerm Y] getNet] $x $y $distance]
    }
    if {[llength $moved]} {
        global_route -start_incremental
        # Only the moved buffers may move: every other placed cell is locked
        # while they are legalized.
        set movers {}
        foreach one $moved {
            lassign $one inst - - x y
            $inst setLocation $x $y
            dict set movers [$inst getName] 1
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        foreach one $moved {
            lassign $one inst in_net out_net - - distance
            foreach net [list $in_net $out_net] {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
            set bterm [lindex [$in_net getBTerms] 0]
            lassign [$bterm getFirstPinLocation] - pin_x pin_y
            lassign [$inst getLocation] x y
            puts [format "eco: %s moved from %.1f um to %.1f um of %s" [$inst getName] $distance \
                      [expr {hypot($pin_x - $x, $pin_y - $y) / double($dbu)}] [$bterm getName]]
        }
        global_route -end_incremental
        detailed_route -output_drc $results/6_3_eco_route_drc.rpt
        extract_parasitics {*}$rules -for_timing
    }
    puts "eco: [llength $moved] input buffers brought within $reach um of their pins"
}

# Even out the clock trees on extracted wires
# The tree stage balances the trees on wires estimated from the placement.
# Routed, release 1.5's trunk ahead of the PTRS and drain gates came out
# 16 ps earlier than estimated, and its register skew rose from 29.4 ps to
# 42.8 ps at SS with nothing after the tree stage to measure it (review
# R15-1, runs/lp-04.rst). A level that names a skew limit
# (PNC_ECO_CLOCK_SKEW, ps) has the routed trees evened out to it, with
# their pins held under the slew aim (PNC_ECO_CLOCK_SLEW, ps), rerouted and
# extracted; a round that loses setup slack is taken back.
set eco_skew [level_param ECO_CLOCK_SKEW ""]
if {$eco_skew ne ""} {
    repair_clock_tree -max_skew $eco_skew -max_slew [level_param ECO_CLOCK_SLEW 50] -rounds 3 \
        -extract_args $rules
    foreach corner $::pnc_corners {
        puts [format "eco: trees evened out, %s, worst setup %.1f ps, worst hold %.1f ps" $corner \
                  [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
}

# Repair hold and setup on the routed design
# Each round repairs, routes the changed nets again and extracts; a round
# that makes timing worse is taken back. Hold aims 5 ps past zero, for the
# difference between this extraction and sign-off's. A level whose routed
# layout misses setup narrowly also aims setup past zero
# (PNC_ECO_SETUP_MARGIN, in ps) and routes rounds for any gain
# (PNC_ECO_ALL_GAINS): without it the repair stops at a round of too little
# gain, short of its target.
set repair_options {}
set setup_margin [level_param ECO_SETUP_MARGIN ""]
if {$setup_margin ne ""} {
    lappend repair_options -setup_margin $setup_margin
}
if {[level_param ECO_ALL_GAINS 0]} {
    lappend repair_options -all_gains
}
repair_routed_timing -rounds 4 -hold_margin 5 {*}$repair_options -extract_args $rules
check_placement -verbose

foreach corner $::pnc_corners {
    puts [format "eco: after, %s, worst setup %.1f ps, worst hold %.1f ps" $corner \
              [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
save_stage 6_3_eco
