# Synthesis of pnc with gatesyn

lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set libs $::env(PNC_LIB_DIR)
set kit $::env(PNC_KIT)

# Read the slow-corner cells, LVT first
# The first library sets the time unit (ps). SLVT twins are offered for late
# paths; the leakage price below keeps their share low.
foreach vt {LVT SLVT} {
    foreach part {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                  SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $libs/asap7sc7p5t_[subst $part]
    }
}

# Read the SRAM models last
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram7_256x256.lib

# Read the seven-layer stack and the cells
read_lef -tech $::env(PNC_TECH_LEF)
read_lef -library $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $kit/lef/fakeram_256x128.lef
read_lef -library $kit/lef/fakeram7_256x256.lef

# Bar cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the flow swaps every flop for
# SDFH. Scan flops come in at the scan stage. Flops and clock gates stay LVT.
# Thin cells (x1p, xp) crowd the pins.
# FAx1 drives its sum weakly, and a long wire behind it misses slew beyond
# what repair can mend.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep every register as written
# Sign-off pairs registers by name with the RTL, so none may be merged,
# inverted or dropped as constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register banks with the kit's ICG
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Keep the units for the cell count
# Logic is still optimised across the borders; the flow reads a flat netlist.
set_keep_hierarchy -all -across

# Weigh SLVT against area and leakage
# A level that needs more speed gives a lower price (PNC_LEAK_PRICE).
set leak_price 0.3
if {[info exists ::env(PNC_LEAK_PRICE)] && $::env(PNC_LEAK_PRICE) ne ""} {
    set leak_price $::env(PNC_LEAK_PRICE)
}
# A level may add figures of the estimate (PNC_SYNTH_FIGURES, name and value
# pairs); its make include gives each one's reason.
set figures [list leak_price $leak_price]
if {[info exists ::env(PNC_SYNTH_FIGURES)]} {
    lappend figures {*}$::env(PNC_SYNTH_FIGURES)
}
set_layout_estimate -figures $figures

set_thread_count $::env(PNC_THREADS)

# Read the design
puts "synth: reading [llength $sources] source files"
read_rtl -top pnc {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesize, keeping the inner stages for the equivalence check
# The stages guide the proof and leave the netlist as it is. The folder is
# emptied first so that no stage of an earlier run stays behind.
file delete -force $out_dir/hints
# A level that needs more speed asks for more effort (PNC_SYNTH_EFFORT).
set effort medium
if {[info exists ::env(PNC_SYNTH_EFFORT)] && $::env(PNC_SYNTH_EFFORT) ne ""} {
    set effort $::env(PNC_SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out_dir/hints
report_results
report_cell_usage
report_checks -path_count 10 -format end

# Write the netlists
write_netlist -flat -paths $out_dir/pnc.v
write_netlist $out_dir/pnc_hier.v
puts "synth: wrote $out_dir/pnc.v"

# Write the hints beside the stages
write_hints $out_dir/hints
puts "synth: wrote $out_dir/hints"
