# Layout setup

# Take the paths from the Makefile's environment
set kit $::env(PNC_KIT)
set stack $::env(PNC_STACK)
set libs $::env(PNC_LIB_DIR)
set results $::env(PNC_RESULTS)
set_thread_count $::env(PNC_THREADS)

# Read the seven-layer stack and the cell views
read_lef $stack/asap7_tech_7m.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram7_256x256.lef

# Read the slow corner, or the corners that a stage asks for
# Setup closes at SS. Stages that repair hold set pnc_corners to {slow fast}
# before sourcing this file, so that hold is repaired at FF in the same
# session; the clock check reads one corner at a time. The RVT LEF above
# serves the tap cell alone. The fakeram models have one view, which serves
# every corner.
if {![info exists ::pnc_corners]} {
    set ::pnc_corners slow
}
set corner_option {}
if {[llength $::pnc_corners] > 1} {
    define_corners {*}$::pnc_corners
}
foreach corner $::pnc_corners {
    set pvt [dict get {slow SS typical TT fast FF} $corner]
    if {[llength $::pnc_corners] > 1} {
        set corner_option [list -corner $corner]
    }
    foreach vt {LVT SLVT} {
        foreach part [list AO_${vt}_${pvt}_nldm_211120.lib.gz INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
                          OA_${vt}_${pvt}_nldm_211120.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                          SEQ_${vt}_${pvt}_nldm_220123.lib] {
            read_liberty {*}$corner_option $libs/asap7sc7p5t_$part
        }
    }
    read_liberty {*}$corner_option $libs/fakeram_256x128.lib
    read_liberty {*}$corner_option $libs/fakeram7_256x256.lib
}

# Read a layout setting of the level
# The base's value is the default. A derivative's make include exports its
# own as PNC_<NAME>, and the stages' stamps hold it, so that a change reruns
# them.
proc level_param {name default} {
    if {[info exists ::env(PNC_$name)] && $::env(PNC_$name) ne ""} {
        return $::env(PNC_$name)
    }
    return $default
}

# Bar cells the flow must not add
# x1p and xp cells crowd the pins; DFFHQx4 has no scan twin. Repairs add and
# size in LVT only, so the SLVT share stays what synthesis made (at most 35%).
# A level that repairs into SLVT as well (PNC_REPAIR_SLVT = 1) still bars
# SLVT flops and clock gates, which stay LVT as in synthesis; its placement
# check holds the share.
if {[level_param REPAIR_SLVT 0]} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL
                  ICG*_ASAP7_75t_SL}
} else {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_SL}
}

# Bar the cells that a level names besides (PNC_BAR_CELLS); its make include
# gives the reason.
set bar_cells [level_param BAR_CELLS ""]
if {$bar_cells ne ""} {
    set_dont_use $bar_cells
}

# Write a stage's database and DEF
proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
    puts "stage: wrote $results/$name.odb and $results/$name.def"
}

# Set layer RC and routing layers
proc set_layers {} {
    global stack
    source $stack/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
}
