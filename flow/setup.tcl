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

# Read the slow corner
# Setup closes at SS. The RVT LEF above serves the tap cell alone.
foreach vt {LVT SLVT} {
    foreach part [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $libs/asap7sc7p5t_$part
    }
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram7_256x256.lib

# Bar cells the flow must not add
# x1p and xp cells crowd the pins; DFFHQx4 has no scan twin. Repairs add and
# size in LVT only, so the SLVT share stays what synthesis made (at most 35%).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_SL}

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
