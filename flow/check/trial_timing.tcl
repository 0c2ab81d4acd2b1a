# Hand-off trial top timed on the block's model

# Read the trial at one corner
# PNC_TRIAL_MODEL names the model and PNC_TRIAL_OUT the folder of the
# results; the fault check gives a broken copy and a folder of its own.
set corner $::env(PNC_HANDOFF_CORNER)
set pvt [dict get {slow SS fast FF} $corner]
set view [string tolower $pvt]
source [file join [file dirname [info script]] .. views_setup.tcl]
source [file join [file dirname [info script]] common.tcl]
set trial $::env(PNC_TRIAL)
set out $::env(PNC_TRIAL_OUT)
read_kit_liberty $pvt
read_liberty $::env(PNC_TRIAL_MODEL)
read_verilog $trial/pnc_trial_routed.v
link_design pnc_trial
read_spef $trial/pnc_trial.spef
read_sdc $trial/pnc_trial.sdc

# Time the top
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "trial: %s, worst setup %.1f ps, worst hold %.1f ps" $pvt $setup $hold]
check "trial $pvt setup" [expr {$setup >= 0}] [format "%.1f ps" $setup]
check "trial $pvt hold" [expr {$hold >= 0}] [format "%.1f ps" $hold]

# Convert a path end's time to ps
proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

# Read the model's setup and hold at each input of pnc
# A check's margin is the model's setup or hold time at the pin, looked up
# at the slews that the trial gives it. Each data edge is read on its own.
set rows {}
set conditions {}
set inputs 0
set outputs 0
foreach pin [get_pins u_pnc/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$name in {core_clk ctrl_clk}} {
        foreach edge {rise fall} {
            foreach delay {max min} {
                lappend conditions [format "set_input_transition -%s -%s %.3f \[get_ports %s\]" $delay $edge \
                                        [get_property $pin slew_${delay}_$edge] $name]
            }
        }
        continue
    }
    if {$direction eq "input"} {
        incr inputs
        set checked 0
        foreach edge {rise fall} {
            foreach clock {core_clk ctrl_clk} {
                foreach {delay kind} {max setup min hold} {
                    set ends [find_timing_paths -${edge}_to $pin -path_delay $delay -path_group $clock]
                    if {[llength $ends]} {
                        lappend rows [join [list $name $kind $clock $edge [ps [[lindex $ends 0] margin]]] "\t"]
                        incr checked
                    }
                }
            }
        }

        # Keep the slews of a pin that the model checks
        if {$checked} {
            foreach edge {rise fall} {
                foreach delay {max min} {
                    lappend conditions [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $delay \
                                            $edge [get_property $pin slew_${delay}_$edge] $name]
                }
            }
        }
        continue
    }

    # Read the clock-to-output at each output of pnc
    # The model's arc runs from the block's clock pin, so the arrival there
    # is taken off. The late arc gives the longest, the early arc the shortest.
    # The load outside the block is the net's capacitance less the model
    # pin's own: that pin capacitance stands for the block's wire to its
    # port, which the block's parasitics already hold.
    incr outputs
    set net [get_nets -of_objects $pin]
    set outside [expr {[$net capacitance [sta::cmd_scene] max] * 1e15 \
                           - [get_property [$pin liberty_port] capacitance]}]
    lappend conditions [format "set_load %.3f \[get_ports {%s}\]" $outside $name]
    set ends [find_timing_paths -through $pin -path_delay max]
    if {[llength $ends] == 0} continue
    set clock [get_name [get_property [lindex $ends 0] startpoint_clock]]
    set clock_pin [get_pins u_pnc/$clock]
    foreach edge {rise fall} {
        set late [expr {[get_property $pin arrival_max_$edge] - [get_property $clock_pin arrival_max_rise]}]
        set early [expr {[get_property $pin arrival_min_$edge] - [get_property $clock_pin arrival_min_rise]}]
        lappend rows [join [list $name output_max $clock $edge [format %.3f $late]] "\t"]
        lappend rows [join [list $name output_min $clock $edge [format %.3f $early]] "\t"]
    }
}
set stream [open $out/model_$view.tsv w]
puts $stream "port\tkind\tclock\tedge\tps"
puts $stream [join [lsort $rows] "\n"]
close $stream
puts "trial: read [llength $rows] figures of the model at $inputs inputs and $outputs outputs of pnc"

# Write the trial's conditions at the block's pins
# The block-level session takes the same slews and loads, so that both sides
# look up the same point of the model's tables.
set stream [open $out/conditions_$view.tcl w]
puts $stream "# Slews and loads at the pins of pnc in the hand-off trial, $pvt"
puts $stream [join $conditions "\n"]
close $stream
puts "trial: wrote $out/model_$view.tsv and conditions_$view.tcl"
check_verdict "trial timing at $pvt"
