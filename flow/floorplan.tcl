# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the synthesized netlist
read_verilog $::env(PNC_NETLIST)
link_design pnc
read_sdc $::env(PNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area of the scan netlist
# Every DFFHQN flop becomes its SDFH twin at the scan stage, so the core is
# sized for the twin's area.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Size the die at 1.4:1
# The base sizes its core for 52% utilization. A derivative with a fixed
# outline gives its core's row count instead (PNC_CORE_ROWS). The core margin
# is 8 rows and 40 sites, so core and die share the row grid.
set utilization 0.52
set aspect 1.4
set row_height 0.27
set site_width 0.054
set margin 2.16
set core_rows [level_param CORE_ROWS ""]
if {$core_rows eq ""} {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set a $aspect
    set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
} else {
    set core_height [expr {$core_rows * $row_height}]
}
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: %d flops counted at their scan twins' area" $flops]
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2), aspect %.4f" $die_width $die_height \
          [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), utilization %.2f%%" $core_width $core_height \
          $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $stack/make_tracks.tcl
set_layers

# Find the macros by master
# Each wrapper instance name (u_sa0 .. u_o1) gives the macro's slot.
set slots {u_sa0 u_sa1 u_sb0 u_sb1 u_c0 u_c1 u_o0 u_o1}
set macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x128 fakeram7_256x256}} continue
    if {![regexp {^(u_[a-z0-9]+)[./]} [$inst getName] -> slot] || $slot ni $slots} {
        error "floorplan: macro [$inst getName] ($master) is in no known slot"
    }
    dict set macros $slot $inst
}
if {[dict size $macros] != [llength $slots]} {
    error "floorplan: found [dict size $macros] macros, expected [llength $slots]"
}

# Place the macros along the south edge in pairs
# In each pair the west macro is mirrored (MY) so that its pins, which lie on
# one vertical edge, face the east macro's pins across a 10 um channel. Pairs
# stand back to back, 2.16 um apart, and the width left over goes east of O1.
# The backs carry no pins, so a derivative on a narrower core may close the
# back gaps (PNC_BACK_GAP).
set channel 10.0
set back_gap [level_param BACK_GAP 2.16]
set x $margin
set y $margin
set channels {}
set gaps {}
foreach {west east} $slots {
    set west_inst [dict get $macros $west]
    set east_inst [dict get $macros $east]
    set west_width [expr {[[$west_inst getMaster] getWidth] / double($dbu)}]
    set east_width [expr {[[$east_inst getMaster] getWidth] / double($dbu)}]
    set east_x [expr {ceil(($x + $west_width + $channel) / $site_width) * $site_width}]
    place_macro -macro_name [$west_inst getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$east_inst getName] -location [list $east_x $y] -orientation R0 -exact
    puts [format "floorplan: %s MY at %.3f, %s R0 at %.3f" $west $x $east $east_x]
    lappend channels [list [expr {$x + $west_width}] $east_x]
    set x [expr {$east_x + $east_width}]
    if {$east ne [lindex $slots end]} {
        lappend gaps [list $x [expr {$x + $back_gap}]]
        set x [expr {$x + $back_gap}]
    }
}
set macro_top [expr {$y + 84.0}]
if {$x > $die_width - $margin} {
    error "floorplan: the macros need [format %.2f $x] um, the core ends at [format %.2f [expr {$die_width - $margin}]]"
}
puts [format "floorplan: %.2f um of the south edge left east of O1" [expr {$die_width - $margin - $x}]]

# Cut rows around the macros and place taps
# The halo keeps 2 um free around each macro. Row pieces under 8 um, which
# are those in the pin channels, are dropped.
set halo 2.0
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo \
    -row_min_width 8

# Block the pin channels and the gaps between pairs
foreach span [concat $channels $gaps] {
    lassign $span left right
    create_blockage -region [list [expr {$left - $halo}] $y [expr {$right + $halo}] [expr {$macro_top + $halo}]]
}

# Place the pins by port name
# West and east pins stay above the macro row, next to the logic. Clocks and
# reset sit at the centre of the north edge.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}
set side_low [expr {$macro_top + $halo}]
set side_high [expr {$die_height - $margin}]
set centre [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [port_names {core_clk ctrl_clk rst_n}] \
    -region top:[expr {$centre - 6.0}]-[expr {$centre + 6.0}]
set_io_pin_constraint -pin_names [port_names {s_sym_* scan_in* scan_en}] -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [port_names {s_coef_* s_axi_* irq}] -region top:*
set_io_pin_constraint -pin_names [port_names {m_out_* scan_out*}] -region right:$side_low-$side_high

# Keep the scan ports in index order
# Chains are stitched in bands from south to north, chain i in band i.
set scan_inputs {}
set scan_outputs {}
for {set i 0} {$i < 16} {incr i} {
    lappend scan_inputs scan_in\[$i\]
    lappend scan_outputs scan_out\[$i\]
}
set_io_pin_constraint -group -order -pin_names $scan_inputs
set_io_pin_constraint -group -order -pin_names $scan_outputs
# A level that takes another layout's pins (PNC_PIN_SCRIPT, written by
# flow/check/pin_order.py --place-script) places each at that layout's
# place instead: place_pins spreads pins by the netlist's connections, so a
# new netlist would move them.
set pin_script [level_param PIN_SCRIPT ""]
if {$pin_script eq ""} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
} else {
    source $pin_script
    set here [list 0.0 0.0 $die_width $die_height]
    foreach a $pin_source_die b $here {
        if {abs($a - $b) > 0.0005} {
            error "floorplan: the pins' source die {$pin_source_die} is not this die {$here}"
        }
    }
    puts "floorplan: [llength [$block getBTerms]] pins taken from $pin_script"
}

# Build the power grid
source [file join [file dirname [info script]] grid.tcl]

save_stage 1_floorplan
