# Clock tree

set ::pnc_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $results/4_place.odb
read_sdc $::env(PNC_SDC)
set_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer every port
# Sign-off wants a buffer between each switching port and the logic, and
# placement's repairs left 53 ports without one. Later repairs keep these.
set_opt_config -keep_port_buffers 1
buffer_ports
detailed_placement

# Find the unit clock gates and their enable flops
# Each enable reaches its gate from a pnc_seq flop through one inverter, since
# the kit's scan flop has QN only; there is no other logic on the path.
set units {u_gate_lane u_gate_ptrs u_gate_packer u_gate_drain}
set gate_cells {}
foreach unit $units {
    set gate [$block findInst $unit.u_icg]
    if {$gate eq "NULL"} {
        error "cts: no clock gate $unit.u_icg"
    }
    set inverter [[[[$gate findITerm ENA] getNet] getFirstOutput] getInst]
    set flop [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
    if {![string match INV* [[$inverter getMaster] getName]] || ![string match SDF* [[$flop getMaster] getName]]} {
        error "cts: $unit is enabled through [$inverter getName] from [$flop getName], not flop and inverter"
    }
    lappend gate_cells [list $gate $inverter $flop]
    puts "cts: $unit enabled by [$flop getName]"
}

# Place the gates beside the clock port
# The four gates stand in a row a few rows under the core_clk pin at the
# north edge, each with its inverter and enable flop right beside it, so that
# the trunk from the port to the gates is short and the enable wires are too.
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core_top [[$block getCoreArea] yMax]
set row [expr {int(0.27 * $dbu)}]
set gate_y [expr {$core_top - 6 * $row}]
set pitch [expr {int(4.0 * $dbu)}]
set index 0
foreach cells $gate_cells {
    lassign $cells gate inverter flop
    set x [expr {$port_x + int(($index - 1.5) * $pitch)}]
    $gate setLocation $x $gate_y
    $inverter setLocation $x [expr {$gate_y - $row}]
    $flop setLocation $x [expr {$gate_y - 2 * $row}]
    foreach cell $cells {
        $cell setPlacementStatus PLACED
    }
    incr index
}
detailed_placement
puts [format "cts: unit gates placed at y = %.2f um, around x = %.2f um" \
          [expr {$gate_y / double($dbu)}] [expr {$port_x / double($dbu)}]]

# Free the scan_en tree for repair
# Placement built it as a balanced tree and kept it from repair. With the
# tree built, the clock gates inside the units take their clock before the
# registers do, and their scan_en checks need the tree to be faster.
set freed 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 0
        incr freed
        lappend queue [[$inst findITerm Y] getNet]
    }
}
puts "cts: $freed buffers of the scan_en tree freed for repair"

# Feed the unit gates' test enables straight from the port
# The gates take the earliest clock, so their scan_en check has 130 ps less
# than a register's. The shared scan_en tree is too slow for that; three
# buffers on a direct line from the west port to the gates are not.
set scan_port [[$block findBTerm scan_en] getBBox]
set start [list [$scan_port xMax] [expr {([$scan_port yMin] + [$scan_port yMax]) / 2}]]
set end [list $port_x [expr {$gate_y - 3 * $row}]]
set feed [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
for {set i 0} {$i < 3} {incr i} {
    set buffer [odb::dbInst_create $block $buffer_master scan_en_gate_buffer_$i]
    set net [odb::dbNet_create $block scan_en_gate_$i]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set x [expr {int([lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $i / 2.0)}]
    set y [expr {int([lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $i / 2.0)}]
    $buffer setLocation [expr {max($x, [[$block getCoreArea] xMin])}] $y
    $buffer setPlacementStatus PLACED
    set feed $net
}
foreach cells $gate_cells {
    set enable [[lindex $cells 0] findITerm SE]
    $enable disconnect
    $enable connect $feed
}
detailed_placement

# Take the SRAM clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked well
# before the registers that talk to them. They are hung on the register
# tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_pins $pin
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock"

# Estimate clock wires on M5
# The platform's default of 51 ohm/um is the lower layers'; trunks run on
# M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the trees
# Leaves aim at 50 ps of slew at SS, which keeps every clock pin under the
# 60 ps that sign-off allows at TT. Skew is bounded, or the builder spends it
# on timing and pulls port registers off the mean arrival. The trunks get no
# non-default rule: its DEF entry names only M1 to M7, which sign-off's
# reader, on the kit's nine-layer LEF, refuses.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_slew 50 \
    -max_skew 40 \
    -apply_ndr none
report_cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean latency of a clock's registers at SS
proc mean_latency {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# List the nets of a clock's tree that no gate stops
# These are the nets that run whenever the clock does.
proc free_tree_nets {root} {
    set found {}
    set queue [list [[ord::get_db_block] findNet $root]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend queue $out
            }
        }
    }
    return $found
}

# Pick the free tree net whose arrival is nearest a time
proc nearest_net {time} {
    set best ""
    foreach net [free_tree_nets core_clk] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getName] eq "sram_clock_root"} continue
        set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
        if {$best eq "" || abs($arrival - $time) < abs([lindex $best 1] - $time)} {
            set best [list $net $arrival]
        }
    }
    return $best
}

# Hang the SRAM clock pins on the free core_clk tree
# The macros must see every core_clk edge, since the packer writes them
# while the lane's gate is closed, so no gated net serves. They get a tree of
# their own under one root buffer, which is then fed from the free tree net
# whose arrival, with the macro tree's measured delay, meets the registers'
# mean arrival.
set target [mean_latency core_clk]
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$root findITerm Y] connect $sram_net
foreach pin $sram_pins {
    $pin connect $sram_net
}
proc feed_sram_root {time} {
    global root
    lassign [nearest_net $time] net arrival
    set input [$root findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    $root setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $root setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    return [list $net $arrival]
}

# Build the SRAM tree and feed its root
# A first guess of 120 ps for the SRAM tree's own delay places its root.
# Once the tree is built, its measured delay picks the feed.
feed_sram_root [expr {$target - 120.0}]
clock_tree_synthesis -clk_nets sram_clock \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_slew 50 \
    -max_skew 40 \
    -apply_ndr none

# Measure the SRAM tree's delay and feed its root again
estimate_parasitics -placement
set sum 0.0
foreach pin $sram_pins {
    set sum [expr {$sum + [get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise]}]
}
set delay [expr {$sum / [llength $sram_pins] - [get_property [get_pins sram_clock_root/A] arrival_max_rise]}]
lassign [feed_sram_root [expr {$target - $delay}]] net arrival
puts [format "cts: SRAM tree fed from %s at %.1f ps, its own delay %.1f ps" [$net getName] $arrival $delay]
foreach sram_pin $sram_pins {
    set name "[[$sram_pin getInst] getName]/clk"
    set pin [get_pins $name]
    puts [format "cts: %s at %.1f ps, slew %.1f ps, registers' mean %.1f ps" $name \
              [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] $target]
}

# Delay the ctrl_clk tree to the core_clk tree's insertion
# Both ports come from one source, and paths between the domains are
# single-cycle. A short ctrl_clk tree would fail hold into core_clk by the
# difference and take setup from paths into ctrl_clk. Buffers in series
# after the port make up the difference.
set port_box [[$block findBTerm ctrl_clk] getBBox]
set chain 0
while {[mean_latency ctrl_clk] < [mean_latency core_clk] - 12.0 && $chain < 16} {
    set net [[$block findBTerm ctrl_clk] getNet]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ctrl_clk_delay -net_name ctrl_clk_delay \
        -location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 3.0}]]
    detailed_placement
    estimate_parasitics -placement
    incr chain
}
puts [format "cts: %d buffers ahead of the ctrl_clk tree, mean arrival %.1f ps against core_clk's %.1f ps" \
          $chain [mean_latency ctrl_clk] [mean_latency core_clk]]
global_connect
report_clock_latency
save_stage 5_1_tree

# Time with the built tree
# The SDC is read again with the tree built, so that the port budgets count
# from the propagated mean arrival at the registers.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
puts "cts: before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at SS, then hold at FF
# Hold aims 10 ps past zero, for the routing and extraction to come.
repair_timing -setup -max_passes 4
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

save_stage 5_cts

# Report the timing after the tree
estimate_parasitics -placement
source [file join [file dirname [info script]] timing.tcl]
