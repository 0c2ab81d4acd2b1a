# Timing report by clock and unit

# Name the unit of a pin
# A pin's unit is the first level of its instance name (u_lane, u_seq ..);
# ports count as "port" and cells of the top level as "pnc".
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_full_name [get_property $pin instance]]
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return pnc
}

# Report worst setup slack by capturing clock
foreach clock {core_clk ctrl_clk} {
    set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    if {[llength $ends] == 0} {
        puts "timing: $clock has no constrained path"
        continue
    }
    puts [format "timing: worst setup slack on %s %.1f ps" $clock [get_property [lindex $ends 0] slack]]
}
report_tns -max -digits 1
report_worst_slack -min -digits 1

# List the ten worst paths by unit
set ends [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack -unique_paths_to_endpoint]
set ends [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $ends] 0 9]
puts "timing: ten worst setup paths"
puts [format "  %8s  %-10s %-10s %-10s  %s" slack clock from to "start -> end"]
foreach end $ends {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    puts [format "  %8.1f  %-10s %-10s %-10s  %s -> %s" [get_property $end slack] \
              [get_name [get_property $end endpoint_clock]] [unit_of $start] [unit_of $stop] \
              [get_full_name $start] [get_full_name $stop]]
}

# Sum the worst 2,000 endpoints by unit pair
set pairs [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 2000 -unique_paths_to_endpoint] {
    set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
    set slack [get_property $end slack]
    if {![dict exists $pairs $key]} {
        dict set pairs $key [list $slack 0]
    }
    lassign [dict get $pairs $key] worst failing
    dict set pairs $key [list [expr {min($worst, $slack)}] [expr {$failing + ($slack < 0)}]]
}
puts "timing: worst setup slack by unit pair"
puts [format "  %8s  %8s  %s" slack failing "from -> to"]
foreach key [lsort -command {apply {{a b} {
    upvar pairs pairs
    expr {[lindex [dict get $pairs $a] 0] < [lindex [dict get $pairs $b] 0] ? -1 : 1}
}}} [dict keys $pairs]] {
    lassign [dict get $pairs $key] worst failing
    puts [format "  %8.1f  %8d  %s" $worst $failing $key]
}
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1
