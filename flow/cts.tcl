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
# The macro gates' branch leaves the line after its first buffer, at the
# west port, and runs east along the top of the macro row, where the gates
# stand; repair buffers it further if its setup needs it.
if {[level_param SRAM_GATES 0]} {
    set macro_top 0
    set macro_west [[$block getCoreArea] xMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
        set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_en_sram_buffer]
    set sram_test_net [odb::dbNet_create $block scan_en_sram]
    [$buffer findITerm A] connect [$block findNet scan_en_gate_0]
    [$buffer findITerm Y] connect $sram_test_net
    $buffer setLocation [expr {max($macro_west, [[$block getCoreArea] xMin])}] [expr {$macro_top + int(1.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
}
detailed_placement

# Take the SRAM clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked well
# before the registers that talk to them. They are hung on the register
# tree once it is built.
# A level whose macros each have a clock gate in their wrapper
# (PNC_SRAM_GATES = 1) keeps each macro on its gate and takes the gate's
# clock pin off the clock instead; the SRAM tree then drives the gates and
# is balanced at the macro pins through them. Each gate stands beside its
# macro's clock pin, so that the gated net is a stub, and its test enable
# joins the unit gates' scan_en line: the gate takes the clock before the
# registers do, and the shared scan_en tree would miss its setup.
set sram_gates [level_param SRAM_GATES 0]
set sram_pins {}
set sram_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$sram_gates} {
        set gated [$pin getNet]
        set gate [[$gated getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName]/clk is driven by [$gate getName], not by a clock gate"
        }
        $gated setSigType CLOCK
        lassign [$pin getAvgXY] ok pin_x pin_y
        set box [$inst getBBox]
        set width [[$gate getMaster] getWidth]
        set west [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x}]
        # A level may drive each macro pin through a buffer beside it
        # (PNC_SRAM_GATE_BUFFER): the macro's clock pin is 25 fF, and the
        # largest gate outside the DC family, ICGx5, gives it 66.7 ps of
        # slew at SS by its Liberty table (review R15-2). The gate then
        # stands beside the buffer and drives only its input.
        set buffer_cell [level_param SRAM_GATE_BUFFER ""]
        set edge [expr {$west ? [$box xMin] - int(1.0 * $dbu) : [$box xMax] + int(1.0 * $dbu)}]
        if {$buffer_cell ne ""} {
            set gate_buffer_master [$db findMaster $buffer_cell]
            set buffer_width [$gate_buffer_master getWidth]
            set gate_buffer [odb::dbInst_create $block $gate_buffer_master "[$gate getName]_out_buffer"]
            set driven [odb::dbNet_create $block "[$gated getName]_buffered"]
            $driven setSigType CLOCK
            $pin disconnect
            $pin connect $driven
            [$gate_buffer findITerm Y] connect $driven
            [$gate_buffer findITerm A] connect $gated
            set buffer_x [expr {$west ? $edge - $buffer_width : $edge}]
            $gate_buffer setLocation $buffer_x $pin_y
            $gate_buffer setPlacementStatus PLACED
            set x [expr {$west ? $buffer_x - $width : $buffer_x + $buffer_width}]
        } else {
            set x [expr {$west ? $edge - $width : $edge}]
        }
        $gate setLocation $x $pin_y
        $gate setPlacementStatus PLACED
        set sink [$gate findITerm CLK]
        set test [$gate findITerm SE]
        $test disconnect
        $test connect $sram_test_net
    } else {
        set sink $pin
    }
    $sink disconnect
    lappend sram_pins $pin
    lappend sram_sinks $sink
}
if {$sram_gates} {
    detailed_placement
    puts "cts: [llength $sram_sinks] SRAM clock gates taken off the clock, beside their macros"
} else {
    puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock"
}

# Estimate clock wires on M5
# The platform's default of 51 ohm/um is the lower layers'; trunks run on
# M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the trees
# Leaves aim at 50 ps of slew at SS, which keeps every clock pin under the
# 60 ps that sign-off allows at TT. The aim binds at register pins, not at
# the clock gates that synthesis inferred nor on the nets between the
# builder's own cells: in release 1.1's first trees a leaf buffer drove
# clock gates 60 um away (81 ps at SS). Sink clusters are therefore held to
# 40 um across, and no wire of the tree runs over 50 um between its cells,
# so that the builder places the repeaters and balances them. Skew is
# bounded, or the builder spends it on timing and pulls port registers off
# the mean arrival. The trunks get no non-default rule: its DEF entry names
# only M1 to M7, which sign-off's reader, on the kit's nine-layer LEF,
# refuses.
# A level may hold clusters and wires shorter (PNC_CTS_CLUSTER_DIAMETER,
# PNC_CTS_BUFFER_DISTANCE, in um), so that the builder, not the guard
# below, mends far slow pins and balances what it adds.
# A level built for power may give the builder smaller buffers
# (PNC_CTS_BUFFERS) and an aim nearer the limit (PNC_CTS_MAX_SLEW, ps at
# SS): a buffer's own power grows with its size, and the tree's buffers
# drive about five sinks each.
# A level that bounds its registers' skew may hold the builder to a tighter
# limit (PNC_CTS_MAX_SKEW, ps), which takes in the builder's reserve for
# routing.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list [level_param CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}] \
    -max_slew [level_param CTS_MAX_SLEW 50] \
    -max_skew [level_param CTS_MAX_SKEW 40] \
    -sink_clustering_max_diameter [level_param CTS_CLUSTER_DIAMETER 40] \
    -distance_between_buffers [level_param CTS_BUFFER_DISTANCE 50] \
    -apply_ndr none

# Find the far clock pins whose edge is slower than an aim, at SS
# A pin counts when it lies over 20 um from its net's driver, so that only
# wire-bound edges are taken, not a driver's load. Returns
# {net driver_x driver_y {pin x y} ...} for each net with such pins.
proc slow_clock_pins {aim} {
    set block [ord::get_db_block]
    set reach [expr {20.0 * [$block getDbUnitsPerMicron]}]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] ok dx dy
        } elseif {[llength [$net getBTerms]]} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            continue
        }
        set slow {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] ok x y
            if {abs($x - $dx) + abs($y - $dy) <= $reach} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[get_property [get_pins $name] slew_max] > $aim} {
                lappend slow [list $name $x $y]
            }
        }
        if {[llength $slow]} {
            lappend found [list $net $dx $dy $slow]
        }
    }
    return $found
}

# Repair slow far edges that the builder left on the clock nets
# Far slow pins of a net are grouped by place, 40 um across at most, and
# each group gets a buffer halfway between the net's driver and the group.
# Rounds repeat until no far pin is slower than the aim. A repeater adds
# its delay to one branch after the builder has balanced the tree, so the
# aim sits above the tree's own: this is a guard, and the log counts every
# repeater that it adds.
proc repair_clock_slew {aim label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {40.0 * $dbu}]
    set added 0
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set faults [slow_clock_pins $aim]
        if {[llength $faults] == 0} break
        foreach fault $faults {
            lassign $fault net dx dy slow
            set groups {}
            foreach pin [lsort -real -index 1 $slow] {
                set placed 0
                for {set i 0} {$i < [llength $groups]} {incr i} {
                    set first [lindex $groups $i 0]
                    if {abs([lindex $pin 1] - [lindex $first 1]) <= $span
                        && abs([lindex $pin 2] - [lindex $first 2]) <= $span} {
                        lset groups $i [concat [lindex $groups $i] [list $pin]]
                        set placed 1
                        break
                    }
                }
                if {!$placed} {
                    lappend groups [list $pin]
                }
            }
            foreach group $groups {
                set xs [lmap pin $group {lindex $pin 1}]
                set ys [lmap pin $group {lindex $pin 2}]
                set cx [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
                set cy [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
                set cell [expr {[llength $group] <= 4 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
                insert_buffer -load_pins [get_pins [lmap pin $group {lindex $pin 0}]] \
                    -buffer_cell $cell -buffer_name clock_repeater -net_name clock_repeater \
                    -location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]]
                incr added
            }
        }
        # The new nets are clock nets, so that the next round judges them
        foreach net [$block getNets] {
            if {[string match clock_repeater* [$net getName]]} {
                $net setSigType CLOCK
            }
        }
        detailed_placement
    }
    estimate_parasitics -placement
    set left [slow_clock_pins $aim]
    puts "cts: $label: $added clock repeaters in $round rounds, [llength $left] nets with far pins over $aim ps at SS"
}
# The guard's aim stands 15 ps above the builder's (65 ps at the base's 50).
# A level that holds every clock pin within 60 ps at SS gives its own
# (PNC_CTS_SLEW_GUARD, ps at SS).
set slew_guard [level_param CTS_SLEW_GUARD [expr {[level_param CTS_MAX_SLEW 50] + 15.0}]]
repair_clock_slew $slew_guard "register trees"

# Size up the clock gates whose own net is slow
# The builder and the guard act on the nets between buffers, not on a gate's
# own output: an ICGx1 that synthesis inferred for six registers gave them
# 62.4 ps at SS once routed. A level that holds the clock pins within 60 ps
# at SS gives an aim (PNC_CTS_GATE_SLEW, ps at SS on estimated wires); each
# gate of the x1 to x5 family whose net has a pin slower than the aim takes
# the next size, for up to four rounds.
proc size_clock_gates {aim} {
    set block [ord::get_db_block]
    set family {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    set sized 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set slow {}
        foreach inst [$block getInsts] {
            set index [lsearch -exact $family [[$inst getMaster] getName]]
            if {$index < 0 || $index == [llength $family] - 1} continue
            set net [[$inst findITerm GCLK] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {[get_property [get_pins $name] slew_max] > $aim} {
                    lappend slow [list $inst [lindex $family [expr {$index + 1}]]]
                    break
                }
            }
        }
        if {![llength $slow]} break
        foreach item $slow {
            lassign $item inst bigger
            [lindex $item 0] swapMaster [[ord::get_db] findMaster $bigger]
            incr sized
        }
        detailed_placement
    }
    estimate_parasitics -placement
    puts "cts: $sized clock gate sizes raised in $round rounds for an aim of $aim ps at SS"
}
set gate_slew [level_param CTS_GATE_SLEW ""]
if {$gate_slew ne ""} {
    size_clock_gates $gate_slew
}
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

# List free tree nets near a point, with their arrivals
# Only nets whose driver lies within the radius are offered, so that the
# wire from the feed to the SRAM tree's root stays short. The SRAM tree's
# own nets and its feed chain are not offered.
proc feed_candidates {x y radius} {
    set found {}
    foreach net [free_tree_nets core_clk] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst getName] eq "sram_clock_root" || [string match sram_clock_delay* [$inst getName]]} continue
        lassign [$inst getLocation] dx dy
        if {hypot($dx - $x, $dy - $y) > $radius} continue
        lappend found [list $net [get_property [get_pins [$driver getName]] arrival_max_rise] $inst]
    }
    return $found
}

# Mean arrival at the SRAM clock pins
proc sram_arrival {} {
    global sram_pins
    set sum 0.0
    foreach pin $sram_pins {
        set sum [expr {$sum + [get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise]}]
    }
    expr {$sum / [llength $sram_pins]}
}

# Hang the SRAM clock pins on the free core_clk tree
# The macros must see every core_clk edge, since the packer writes them
# while the lane's gate is closed, so no gated net serves. They get a tree of
# their own under one root buffer, which stands above the middle of the
# macro row, where the tree's trunk starts. A root moved to a distant feed
# drives a long wire into its own tree (128 ps of slew in release 1.1's
# first trees).
set target [mean_latency core_clk]
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$root findITerm Y] connect $sram_net
set xs {}
set macro_top 0
foreach pin $sram_pins sink $sram_sinks {
    $sink connect $sram_net
    lappend xs [lindex [$pin getAvgXY] 1]
    set macro_top [expr {max($macro_top, [[[$pin getInst] getBBox] yMax])}]
}
set root_x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
set root_y [expr {$macro_top + int(2.5 * $dbu)}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
detailed_placement
lassign [$root getLocation] root_x root_y

# Feed the root, and make up the time with a chain of buffers
# The feed is a free tree net near the root; a chain of buffers between it
# and the root, spread in a line from the feed's driver to the root, adds
# delay in steps of about 30 ps. Nets within 60 um of the root are offered
# first, then within 90 and 150 um.
proc feed_nets {} {
    global root_x root_y dbu
    foreach reach {60.0 90.0 150.0} {
        set candidates [feed_candidates $root_x $root_y [expr {int($reach * $dbu)}]]
        if {[llength $candidates]} {
            return $candidates
        }
    }
    error "cts: no free core_clk net near the SRAM tree's root"
}
proc feed_sram_root {net} {
    global root
    set input [$root findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
}
proc spread_chain {cells x0 y0 x1 y1} {
    # cells run from the start of the line to its end
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
        set share [expr {($i + 1.0) / ($count + 1.0)}]
        [lindex $cells $i] setLocation [expr {int($x0 + ($x1 - $x0) * $share)}] [expr {int($y0 + ($y1 - $y0) * $share)}]
    }
    detailed_placement
    estimate_parasitics -placement
}
proc add_chain_buffer {feed_x feed_y} {
    global root root_x root_y dbu block chain_cells
    insert_buffer -load_pins [get_pins sram_clock_root/A] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name sram_clock_delay -net_name sram_clock_delay \
        -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
    # The newest buffer is the last before the root
    lappend chain_cells [[[[$root findITerm A] getNet] getFirstOutput] getInst]
    foreach net [$block getNets] {
        if {[string match sram_clock_delay* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    spread_chain $chain_cells $feed_x $feed_y $root_x $root_y
}
proc clear_chain {} {
    global root chain_cells
    foreach cell [lreverse $chain_cells] {
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm Y] getNet]
        [$root findITerm A] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        [$root findITerm A] connect $input
    }
    set chain_cells {}
}
set chain_cells {}

# Build the SRAM tree
# A first guess of 120 ps for the tree's own delay picks the first feed. No
# wire of the tree runs over 50 um between its cells, so that the builder
# places and balances the repeaters along the macro row.
set first [lsort -real -index 0 [lmap c [feed_nets] {list [expr {abs([lindex $c 1] - $target + 120.0)}] {*}$c}]]
feed_sram_root [lindex $first 0 1]
clock_tree_synthesis -clk_nets sram_clock \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_slew 50 \
    -max_skew 40 \
    -distance_between_buffers 50 \
    -apply_ndr none
estimate_parasitics -placement
set delay [expr {[sram_arrival] - [get_property [get_pins sram_clock_root/A] arrival_max_rise]}]

# Try the four feeds whose arrivals lie nearest the time needed
# Each gets chain buffers while the macros' mean lies below the registers';
# the feed and chain length that bring the macros nearest the registers'
# mean are kept.
set needed [expr {$target - $delay}]
set tries [lrange [lsort -real -index 0 [lmap c [feed_nets] {list [expr {abs([lindex $c 1] - $needed)}] {*}$c}]] 0 3]
set best {}
foreach try $tries {
    lassign $try gap net arrival driver
    clear_chain
    feed_sram_root $net
    lassign [$driver getLocation] feed_x feed_y
    while {1} {
        set error [expr {[sram_arrival] - $target}]
        if {$best eq "" || abs($error) < abs([lindex $best 0])} {
            set best [list $error $net $arrival $driver [llength $chain_cells]]
        }
        if {$error >= 0 || [llength $chain_cells] >= 12} break
        add_chain_buffer $feed_x $feed_y
    }
}
lassign $best error feed_net feed_arrival feed_driver count
clear_chain
feed_sram_root $feed_net
lassign [$feed_driver getLocation] feed_x feed_y
for {set i 0} {$i < $count} {incr i} {
    add_chain_buffer $feed_x $feed_y
}
puts [format "cts: SRAM tree root at (%.2f, %.2f) um, fed from %s at %.1f ps through %d buffers, its own delay %.1f ps" \
          [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [$feed_net getName] $feed_arrival \
          $count $delay]
foreach sram_pin $sram_pins {
    set name "[[$sram_pin getInst] getName]/clk"
    set pin [get_pins $name]
    puts [format "cts: %s at %.1f ps, slew %.1f ps, registers' mean %.1f ps" $name \
              [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] $target]
}
repair_clock_slew $slew_guard "SRAM tree"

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


repair_clock_slew $slew_guard "ctrl_clk delay"
puts [format "cts: %d buffers ahead of the ctrl_clk tree, mean arrival %.1f ps against core_clk's %.1f ps" \
          $chain [mean_latency ctrl_clk] [mean_latency core_clk]]
global_connect
report_clock_latency

# Report the slowest edge at a clock pin, at SS on placement estimates
set worst {0.0 none}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew $name]
        }
    }
}
puts [format "cts: worst clock pin slew %.1f ps at SS, at %s" {*}$worst]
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
