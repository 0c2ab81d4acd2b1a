# Clock tree report
# Run with PNC_CLOCK_STAGE (a stage's database) and PNC_CLOCK_CORNER (slow,
# typical or fast); routed stages are timed on their extracted SPEF.

set ::pnc_corners $::env(PNC_CLOCK_CORNER)
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] common.tcl]

set stage $::env(PNC_CLOCK_STAGE)
read_db $results/$stage.odb
set_layers
set block [ord::get_db_block]
set corner $::pnc_corners
set slew_limit 60.0

# Read the wires
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
    puts "clock: $stage at $corner, extracted wires"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "clock: $stage at $corner, estimated wires"
}
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
foreach clock {core_clk ctrl_clk} {
    set period($clock) [get_property [get_clocks $clock] period]
}

# Mid arrival of a pin's rising clock edge
# Midway between the early and the late arrival, as sign-off counts it.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Name the sequential cells
# Registers, clock gates and macros all have a clock pin.
proc clocked {inst} {
    foreach name {CLK clk} {
        if {[$inst findITerm $name] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Find the registers on port paths
# Forward from each input and back from each output through logic alone.
set port_registers [dict create]
set seen [dict create]
set queue {}
set back {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {core_clk ctrl_clk}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend queue $net
    } else {
        lappend back $net
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[clocked $inst]} {
            dict set port_registers [$inst getName] 1
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
}
set seen [dict create]
while {[llength $back]} {
    set back [lassign $back net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[clocked $inst]} {
        dict set port_registers [$inst getName] 1
        continue
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend back [$input getNet]
        }
    }
}
puts "clock: [dict size $port_registers] registers and macros on port paths"

# Report insertion and skew by clock
# Skew counts registers and macro clock pins together. Port registers must
# lie within 5% of the period, or 30 ps if that is more, of the registers'
# mean arrival.
foreach clock {core_clk ctrl_clk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set inst [get_property $pin instance]
        if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
            lappend macros [list [get_full_name $inst] [arrival $pin]]
        } else {
            lappend registers [list [get_full_name $inst] [arrival $pin]]
        }
    }
    check ${clock}_tree [expr {[llength $registers] > 0}] "[llength $registers] registers and [llength $macros] macros clocked"
    if {![llength $registers]} continue
    set times [lmap item $registers { lindex $item 1 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set all [concat $times [lmap item $macros { lindex $item 1 }]]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "clock: %s insertion %.1f / %.1f / %.1f ps (least, registers' mean, most)" $clock $low $mean $high]
    puts [format "clock: %s skew %.1f ps over %d registers and %d macro clock pins" $clock \
              [expr {$high - $low}] [llength $registers] [llength $macros]]
    # Sign-off's clock skew counts the registers alone. A level may bound it
    # (PNC_CLOCK_SKEW_MAX, ps): the five-tap derivative holds release 1.2's
    # 29.6 ps at every corner (review R15-1).
    set register_skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "clock: %s skew %.1f ps over the registers alone" $clock $register_skew]
    set skew_max [level_param CLOCK_SKEW_MAX ""]
    if {$skew_max ne "" && $clock eq "core_clk"} {
        check ${clock}_skew [expr {$register_skew <= $skew_max}] \
            [format "%.1f ps over the registers, limit %.1f ps" $register_skew $skew_max]
    }
    foreach item $macros {
        puts [format "clock:   %s at %.1f ps" {*}$item]
    }
    set bound [expr {max(0.05 * $period($clock), 30.0)}]
    set worst 0.0
    set worst_name ""
    foreach item [concat $registers $macros] {
        lassign $item name time
        if {![dict exists $port_registers $name]} continue
        if {abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
            set worst_name $name
        }
    }
    check ${clock}_port_registers [expr {abs($worst) <= $bound}] \
        [format "farthest %+.1f ps from the mean (%s), limit %.1f ps" $worst $worst_name $bound]
}

# Report the instantiated clock gates' enable and test-enable slack
# These are the pnc_clock_gate cells (u_icg): the four unit gates, which
# sit at the root, and in a level with SRAM gates (PNC_SRAM_GATES) the
# eight gates ahead of the macros. Their enables meet an early clock. The
# test enables come from scan_en, which is free in function mode and meets
# the same early clock. The gates that synthesis infers inside the units
# take the units' gated clocks and are timed like registers.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_icg [$inst getName]]} {
        lappend gates [$inst getName]
    }
}
set gates [lsort $gates]
check clock_gates [expr {[llength $gates] > 0}] "[llength $gates] clock gates"
foreach gate $gates {
    set enable [get_pins $gate/ENA]
    set test [get_pins $gate/SE]
    set slacks [list [get_property $enable slack_max] [get_property $enable slack_min] \
                    [get_property $test slack_max] [get_property $test slack_min]]
    puts [format "clock: %s at %.1f ps, enable setup %.1f ps, hold %.1f ps; test enable setup %.1f ps, hold %.1f ps" \
              $gate [arrival [get_pins $gate/CLK]] {*}$slacks]
    check ${gate}_enable [expr {[tcl::mathfunc::min {*}$slacks] >= 0}] \
        [format "enable slack %.1f ps setup, %.1f ps hold; test enable %.1f ps setup, %.1f ps hold" {*}$slacks]
}

# Measure the slew at every pin of the clock networks
# The networks run from the clock ports through buffers, inverters and
# clock gates to the clock pins of registers and macros.
set pins {}
set seen [dict create]
set queue [list [[$block findBTerm core_clk] getNet] [[$block findBTerm ctrl_clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![$iterm isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
            set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
}
set worst 0.0
set worst_pin ""
set over 0
foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $slew_limit} {
        incr over
    }
}
puts [format "clock: %d pins on the clock networks, worst slew %.1f ps at %s" [llength $pins] $worst $worst_pin]
# Sign-off judges the slew at TT. A level may hold it at SS as well
# (PNC_CLOCK_SLEW_CORNERS): the five-tap derivative's clock pins stay within
# 60 ps at SS and at TT (review R15-2).
set slew_corners [level_param CLOCK_SLEW_CORNERS typical]
if {$corner in $slew_corners} {
    set name [dict get {typical TT slow SS fast FF} $corner]
    check clock_slew [expr {$over == 0}] [format "%d pins over %.0f ps at %s" $over $slew_limit $name]
}

check_verdict "clock tree of $stage at $corner"
