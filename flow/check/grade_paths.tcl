# Setup paths by unit, port path and loop

# Read a stage at SS alone
# PNC_PATHS_STAGE names the stage's database in PNC_RESULTS, PNC_SDC the
# functional constraints and PNC_PATHS_OUT the report. The report of an
# earlier run is removed first, so that a failed run leaves none behind.
set ::pnc_corners slow
source [file join [file dirname [info script]] .. setup.tcl]

set stage $::env(PNC_PATHS_STAGE)
set out $::env(PNC_PATHS_OUT)
file delete -force $out

# Stop with the reason
proc fail {text} {
    puts "paths: FAIL $text"
    exit 1
}

if {![file exists $results/$stage.odb]} {
    fail "no database $results/$stage.odb"
}
read_db $results/$stage.odb
set_layers
set block [ord::get_db_block]

# Read the wires
# A routed stage has its extracted SPEF beside the database; earlier stages
# are timed on wires estimated from the placement, as the clock check does.
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
    set wires "extracted wires ($stage.spef)"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}

# Propagate the clocks where the stage has trees
# Before the tree, the core_clk port drives the gates and registers
# directly; after it, the port drives the root buffer alone.
set clock_net [[$block findBTerm core_clk] getNet]
set clocked_sinks 0
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr clocked_sinks
    }
}
set ::clock_tree_built [expr {$clocked_sinks == 0}]
read_sdc $::env(PNC_SDC)
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
foreach clock {core_clk ctrl_clk} {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        fail "[file tail $::env(PNC_SDC)] defines no clock $clock"
    }
}
set core_period [get_property [get_clocks core_clk] period]
set ctrl_period [get_property [get_clocks ctrl_clk] period]
puts [format "paths: %s at SS, %s, %s, core_clk %.1f ps, ctrl_clk %.1f ps" $stage $wires $clocks \
          $core_period $ctrl_period]

# Name the unit of a path's endpoint
# Ports and the top level's cells (the unit clock gates) count as top, the
# eight SRAM wrappers' pins as macros. Any other prefix keeps its own name,
# so that no endpoint is hidden in another unit's row.
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return top
    }
    set name [get_full_name [get_property $pin instance]]
    if {![regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return top
    }
    if {[string match u_gate_* $unit]} {
        return top
    }
    if {[regexp {^u_(sa|sb|c|o)[0-9]$} $unit]} {
        return macros
    }
    return $unit
}

# Describe a path: slack, startpoint and endpoint
proc path_text {end} {
    format "%+8.1f  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Time every setup endpoint
# One path an endpoint, its worst. A path is a port path when it starts or
# ends at a port; its class follows the endpoint's worst path.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
if {[llength $ends] == 0} {
    fail "no setup endpoint is timed in $stage"
}
set units {u_lane u_ptrs u_tapupd u_seq u_drain u_packer u_regs u_status top}
set rows [dict create]
foreach unit $units {
    dict set rows $unit [dict create timed 0 failing 0 register 0 port 0 worst {}]
}
set failing 0
foreach end $ends {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set unit [unit_of $stop]
    if {![dict exists $rows $unit]} {
        dict set rows $unit [dict create timed 0 failing 0 register 0 port 0 worst {}]
    }
    set row [dict get $rows $unit]
    dict incr row timed
    set slack [get_property $end slack]
    if {$slack < 0} {
        dict incr row failing
        incr failing
        if {[get_property $start is_port] || [get_property $stop is_port]} {
            dict incr row port
        } else {
            dict incr row register
        }
    }
    set worst [dict get $row worst]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
        dict set row worst $end
    }
    dict set rows $unit $row
}
puts "paths: [llength $ends] setup endpoints timed, $failing failing"

# Check that every named unit is timed
# A unit with no endpoint means a renamed instance, not a clean unit.
foreach unit $units {
    if {[dict get $rows $unit timed] == 0} {
        fail "no setup endpoint in $unit"
    }
}

# Find a pin that the report names
proc named_pins {pattern what} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        fail "no pin $pattern ($what)"
    }
    return $pins
}

proc named_port {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        fail "no port $name"
    }
    return $port
}

# Time one named path: the worst from the sources to the sinks
# With no sources, the worst path into the sinks from anywhere.
proc worst_path {what from to} {
    set sources [expr {[llength $from] ? [list -from $from] : {}}]
    set found [find_timing_paths -path_delay max {*}$sources -to $to -group_path_count 1 -slack_max 1e30]
    if {[llength $found] == 0} {
        fail "no timed path for $what"
    }
    set end [lindex $found 0]
    foreach group [lrange $found 1 end] {
        if {[get_property $group slack] < [get_property $end slack]} {
            set end $group
        }
    }
    return $end
}

# Time the three port paths near zero
# The drain's enables are the ENA pins of the ICG cells inside u_drain.
# The packer gate's enable register is the startpoint of the path into the
# packer gate's ENA, so that it is found by its connection, not its name.
set drain_gates [get_cells -quiet -filter "ref_name =~ ICG*" u_drain.*]
if {[llength $drain_gates] == 0} {
    fail "no clock gate in u_drain"
}
set drain_enables [lmap gate $drain_gates { named_pins [get_full_name $gate]/ENA "drain gate enable" }]
set lane_test [named_pins u_gate_lane.u_icg/SE "lane gate test enable"]
set packer_enable [named_pins u_gate_packer.u_icg/ENA "packer gate enable"]
set into_gate [worst_path "the packer gate's enable" {} $packer_enable]
set enable_start [get_property $into_gate startpoint]
if {[get_property $enable_start is_port]} {
    fail "the packer gate's enable comes from the port [get_full_name $enable_start], not from u_seq"
}
set enable_register [get_property $enable_start instance]
if {![string match u_seq.* [get_full_name $enable_register]]} {
    fail "the packer gate's enable comes from [get_full_name $enable_register], not from u_seq"
}
set enable_data [named_pins [get_full_name $enable_register]/D "packer gate enable register"]

set port_paths [list \
    "m_out_tready to the drain's gate enables" [worst_path m_out_tready [named_port m_out_tready] $drain_enables] \
    "scan_en to the lane gate's test enable" [worst_path scan_en [named_port scan_en] $lane_test] \
    "s_coef_tvalid to the packer gate's enable register" \
        [worst_path s_coef_tvalid [named_port s_coef_tvalid] $enable_data]]

# Time the loops that reload from themselves
# Each bank is timed from its registers back to the same registers, and
# beside that from any start, since the worst path into a bank may come
# from outside the loop (the step select, the P sums) where skew can help.
# The CORDIC's x, y, ux and uy reload every cycle; taps[0] is the first
# tap's least significant bit, whose update runs through the carry and
# saturate.
set loops {}
foreach {name pattern} {
    u_ptrs.x {u_ptrs\.x\[[0-9]+\](\$.*)?}
    u_ptrs.y {u_ptrs\.y\[[0-9]+\](\$.*)?}
    u_ptrs.ux {u_ptrs\.ux\[[0-9]+\](\$.*)?}
    u_ptrs.uy {u_ptrs\.uy\[[0-9]+\](\$.*)?}
    u_tapupd.taps[0] {u_tapupd\.taps\[0\](\$.*)?}
} {
    set bank [get_cells -quiet -regexp $pattern]
    if {[llength $bank] == 0} {
        fail "no register $name"
    }
    set count [expr {[llength $bank] == 1 ? "1 register" : "[llength $bank] registers"}]
    lappend loops "$name to itself ($count)" [worst_path $name $bank $bank]
    lappend loops "into $name from any start" [worst_path $name {} $bank]
}

# Write the report
set lines {}
lappend lines [format "# Setup paths of %s at SS, %s, %s" $stage $wires $clocks]
lappend lines [format "# %s: core_clk %.1f ps, ctrl_clk %.1f ps" [file tail $::env(PNC_SDC)] $core_period $ctrl_period]
lappend lines ""
lappend lines [format "%-10s %7s %8s %9s %6s  %8s  %s" unit timed failing reg-reg port "worst" "startpoint -> endpoint"]
set others [lsort [lmap key [dict keys $rows] { if {$key in $units} continue; set key }]]
set totals {0 0 0 0}
foreach unit [concat $units $others] {
    set row [dict get $rows $unit]
    lappend lines [format "%-10s %7d %8d %9d %6d  %s" $unit [dict get $row timed] [dict get $row failing] \
                       [dict get $row register] [dict get $row port] [path_text [dict get $row worst]]]
    set totals [lmap total $totals key {timed failing register port} { expr {$total + [dict get $row $key]} }]
}
lappend lines [format "%-10s %7d %8d %9d %6d" total {*}$totals]
lappend lines ""
lappend lines [format "%-52s %8s  %s" "port path" slack "startpoint -> endpoint"]
foreach {name end} $port_paths {
    lappend lines [format "%-52s %s" $name [path_text $end]]
}
lappend lines ""
lappend lines [format "%-52s %8s  %s" loop slack "startpoint -> endpoint"]
foreach {name end} $loops {
    lappend lines [format "%-52s %s" $name [path_text $end]]
}
set stream [open $out w]
puts $stream [join $lines "\n"]
close $stream
foreach line $lines {
    puts "paths: $line"
}
puts "paths: wrote $out"
