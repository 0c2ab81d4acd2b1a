# Block-level port timing for the model check

# Load this corner's libraries alone
set corner $::env(PNC_HANDOFF_CORNER)
set view [dict get {slow ss fast ff} $corner]
set ::pnc_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
# The stage whose layout is handed off: 6_final, or 7_eco1 for release 1.2
set final [expr {[info exists ::env(PNC_FINAL_STAGE)] ? $::env(PNC_FINAL_STAGE) : "6_final"}]
set handoff $::env(PNC_HANDOFF)
set trial $::env(PNC_TRIAL)

# Read the final layout and the model's constraints
# These are the func SDC without port drivers, from which the model was
# written. The trial's slews at the block's pins and loads on its outputs
# follow; the parasitics are read again after them, since the timer takes a
# load that comes later than the parasitics only from a new read.
read_db $results/$final.odb
read_spef $results/$final.spef
set ::clock_tree_built 1
read_sdc $handoff/work/pnc_func_views.sdc
source $trial/conditions_$view.tcl
read_spef $results/$final.spef

# Convert a path end's time to ps
proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Measure setup and hold at each input, for each clock and data edge
# Setup is the port-to-register delay plus the register's setup time less
# the capture clock's latency, the largest over the port's worst paths.
# Hold is the capture latency plus the hold time less the shortest delay.
set rows {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk ctrl_clk}} continue
    foreach edge {rise fall} {
        foreach clock {core_clk ctrl_clk} {
            foreach {delay kind} {max setup min hold} {
                set value {}
                foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -path_group $clock \
                                 -group_path_count 20 -endpoint_path_count 1] {
                    set points [get_property $end points]
                    set inside [expr {[get_property [lindex $points end] arrival] - \
                                          [get_property [lindex $points 0] arrival]}]
                    set latency [ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
                    set margin [ps [$end margin]]
                    if {$kind eq "setup"} {
                        set figure [expr {$inside + $margin - $latency}]
                    } else {
                        set figure [expr {$latency + $margin - $inside}]
                    }
                    if {$value eq {} || $figure > $value} {
                        set value $figure
                    }
                }
                if {$value ne {}} {
                    lappend rows [join [list $name $kind $clock $edge [format %.3f $value]] "\t"]
                }
            }
        }
    }
}

# Measure the clock-to-output of each output
# The clock edge starts at 0 at the clock port, so an output's arrival is its
# clock-to-output.
foreach port [all_outputs] {
    set name [get_full_name $port]
    set ends [find_timing_paths -to $port -path_delay max]
    if {[llength $ends] == 0} continue
    set clock [get_name [get_property [lindex $ends 0] startpoint_clock]]
    foreach edge {rise fall} {
        lappend rows [join [list $name output_max $clock $edge \
                                [format %.3f [get_property $port arrival_max_$edge]]] "\t"]
        lappend rows [join [list $name output_min $clock $edge \
                                [format %.3f [get_property $port arrival_min_$edge]]] "\t"]
    }
}
set stream [open $trial/block_$view.tsv w]
puts $stream "port\tkind\tclock\tedge\tps"
puts $stream [join [lsort $rows] "\n"]
close $stream
puts "handoff: wrote [llength $rows] block-level figures at the trial's pin conditions to $trial/block_$view.tsv"
