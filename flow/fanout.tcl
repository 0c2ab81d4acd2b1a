# Buffer trees for high-fanout nets

set fanout_limit 48

# List the wide signal nets
# Clock nets are left to clock tree synthesis, and tie nets stay as they are.
proc wide_nets {} {
    global fanout_limit
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set loads 0
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[[$iterm getMTerm] getName] in {CLK clk}} {
                    set clocked 1
                }
            }
        }
        if {$loads <= $fanout_limit || $clocked} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(TIE|ICG)} [[[$driver getInst] getMaster] getName]]} continue
        lappend found [$net getName]
    }
    return $found
}

# Split items {object x y} into groups of at most size, halving along the wider side
proc split_by_place {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 $half-1] $size] [split_by_place [lrange $sorted $half end] $size]]
}

# Drive each group from a new buffer at its centre
proc buffer_groups {groups master prefix} {
    set block [ord::get_db_block]
    set buffers {}
    set index 0
    foreach group $groups {
        set name "${prefix}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm Y] connect $net
        set x 0.0
        set y 0.0
        foreach item $group {
            lassign $item iterm item_x item_y
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + $item_x}]
            set y [expr {$y + $item_y}]
        }
        set x [expr {int($x / [llength $group])}]
        set y [expr {int($y / [llength $group])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers [list [$buffer findITerm A] $x $y]
        lappend ::tree_cells $name
        incr index
    }
    return $buffers
}

# Build the tree of one net under its own driver
# Leaves take at most 32 pins and upper levels at most 16 buffers, grouped
# by location. The net's own driver takes the top level; repair sizes or
# buffers it. The trees are kept from repair, so their leaves' size is set
# here: BUFx4f, or a larger buffer where a level's wide data nets lie on
# its worst paths (PNC_FANOUT_LEAF).
proc build_tree {name prefix} {
    set db [ord::get_db]
    set net [[ord::get_db_block] findNet $name]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set level 0
    set leaf [$db findMaster [level_param FANOUT_LEAF BUFx4f_ASAP7_75t_L]]
    set items [buffer_groups [split_by_place $sinks 32] $leaf ${prefix}_l$level]
    while {[llength $items] > 16} {
        incr level
        set items [buffer_groups [split_by_place $items 16] [$db findMaster BUFx8_ASAP7_75t_L] ${prefix}_l$level]
    }
    set top [llength $items]
    foreach item $items {
        [lindex $item 0] connect $net
    }
    puts "fanout: $name, [llength $sinks] pins, [expr {$level + 1}] levels, $top buffers at the top"
}
