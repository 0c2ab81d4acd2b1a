# Timing setup on the hand-off views

# Take the paths from the Makefile's environment
set libs $::env(PNC_LIB_DIR)
set handoff $::env(PNC_HANDOFF)

# Read the kit's libraries of one corner
# The block's cells are LVT and SLVT. The RVT tap cells have no timing view
# and stay black boxes.
proc read_kit_liberty {pvt} {
    global libs
    foreach vt {LVT SLVT} {
        foreach part [list AO_${vt}_${pvt}_nldm_211120.lib.gz INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
                          OA_${vt}_${pvt}_nldm_211120.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                          SEQ_${vt}_${pvt}_nldm_220123.lib] {
            read_liberty $libs/asap7sc7p5t_$part
        }
    }
}

# Read the block from its netlist and parasitics
# The fakeram models have one view, which serves every corner.
proc read_block_views {pvt} {
    global libs handoff
    read_kit_liberty $pvt
    read_liberty $libs/fakeram_256x128.lib
    read_liberty $libs/fakeram7_256x256.lib
    read_verilog $handoff/pnc.v
    link_design pnc
    read_spef $handoff/pnc_[string tolower $pvt].spef
}

# Write every port's worst setup and hold slack, and each clock's
proc write_slacks {path} {
    set rows {}
    foreach port [get_ports *] {
        lappend rows [format "%s\t%.3f\t%.3f" [get_full_name $port] [get_property $port slack_max] \
                          [get_property $port slack_min]]
    }
    foreach clock {core_clk ctrl_clk} {
        set row [list clock:$clock]
        foreach delay {max min} {
            set ends [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
            if {[llength $ends]} {
                lappend row [format %.3f [get_property [lindex $ends 0] slack]]
            } else {
                lappend row none
            }
        }
        lappend rows [join $row "\t"]
    }
    set stream [open $path w]
    puts $stream "port\tsetup\thold"
    puts $stream [join [lsort $rows] "\n"]
    close $stream
}
