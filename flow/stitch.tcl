# Scan stitching

source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_1_spares.odb
read_sdc $::env(PNC_SDC)
set_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the AXI4-Lite output registers at their pins
# Their port budgets are loose (1,035 ps outside), so placement leaves them
# where the register file's logic pulls them. In release 1.1's first layout
# they lay 55 to 70 um from their pins on the north edge: clock-to-output
# grew by 100 ps, and the timing model missed the block by up to 6 ps on
# the long output wires. A region over the pins holds the registers that
# drive the s_axi_ outputs and irq. The placer keeps an INCLUSIVE region
# for its members, so the region stays nearly empty (runs/compact-hole.rst).
set axi_registers {}
set pin_xs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || !([string match s_axi_* $name] || $name eq "irq")} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            if {$inst ni $axi_registers} {
                lappend axi_registers $inst
            }
            break
        }
        if {![regexp {^(BUF|INV)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
}
set core [$block getCoreArea]
set reach [expr {int(12.0 * $dbu)}]
set region [odb::dbRegion_create $block axi_output_registers]
odb::dbBox_create $region [expr {[tcl::mathfunc::min {*}$pin_xs] - $reach}] [expr {[$core yMax] - int(16.0 * $dbu)}] \
    [expr {[tcl::mathfunc::max {*}$pin_xs] + $reach}] [$core yMax]
$region setRegionType INCLUSIVE
foreach inst $axi_registers {
    $region addInst $inst
}
puts [format "stitch: %d AXI output registers held within %.1f um of their %d pins at the north edge" \
          [llength $axi_registers] 12.0 [llength $pin_xs]]

# Place the cells for wire length only
# Chains follow these places; the final placement is timing-driven.
global_placement -density $::env(PNC_DENSITY)

# Find the clock root of a flop
# The clock is followed back through clock gates and buffers to its port.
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

# Sort the scan flops by clock domain
# Spare flip-flops stay off the chains: their inputs are tied until an ECO
# uses them (see the specification's "Floorplan and power").
set domains [dict create core_clk {} ctrl_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
        error "stitch: [$inst getName] is clocked from '$root', neither core_clk nor ctrl_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set total 0
dict for {root flops} $domains {
    incr total [llength $flops]
}

# Share the 16 chains by flop count
# ctrl_clk, the register file at the north edge, takes the top chains.
set chain_count 16
set ctrl_count [llength [dict get $domains ctrl_clk]]
set ctrl_chains [expr {$ctrl_count == 0 ? 0 : max(1, round($chain_count * $ctrl_count / double($total)))}]
set core_chains [expr {$chain_count - $ctrl_chains}]
puts "stitch: $total scan flops, [expr {$total - $ctrl_count}] on core_clk in $core_chains chains, $ctrl_count on ctrl_clk in $ctrl_chains chains"

# Cut each domain into bands of equal count
# Bands run from south to north; each chain runs west to east in its band,
# from scan_in on the west edge to scan_out on the east edge.
proc bands {flops count} {
    set flops [lsort -real -index 2 $flops]
    set size [llength $flops]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {($i * $size) / $count}]
        set last [expr {(($i + 1) * $size) / $count - 1}]
        lappend chains [lsort -real -index 1 [lrange $flops $first $last]]
    }
    return $chains
}
set chains [concat [bands [dict get $domains core_clk] $core_chains] [bands [dict get $domains ctrl_clk] $ctrl_chains]]

# Stitch the chains
# SDFH has QN only, so each link inverts; shift data is inverted between flops.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set i 0} {$i < $chain_count} {incr i} {
    set chain [lindex $chains $i]
    set source [[$block findBTerm scan_in\[$i\]] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block scan_in\[$i\]]
        [$block findBTerm scan_in\[$i\]] connect $source
    }
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $source
        }
    }

    # Drive scan_out from the last flop through a buffer
    # The RTL ties scan_out low; the tie goes once it drives nothing else.
    set port [$block findBTerm scan_out\[$i\]]
    set old [$port getNet]
    foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$i"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $old
    lassign [[lindex $chain end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "stitch: chain %2d, %4d flops, %s" $i [llength $chain] \
              [expr {$i < $core_chains ? "core_clk" : "ctrl_clk"}]]
}
global_connect

save_stage 3_stitch
