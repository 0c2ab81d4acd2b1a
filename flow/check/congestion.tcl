# Congestion map and layout picture
# Run as: openroad -exit flow/check/congestion.tcl, with PNC_DEF (a placed
# or routed DEF) and PNC_PICTURES (a folder), both absolute, and
# QT_QPA_PLATFORM set to offscreen. save_image draws without a window. OpenROAD routes the DEF
# globally on the flow's layers and draws the congestion of its own routes,
# since the layout tool draws no pictures.

set kit $::env(PNC_KIT)
set stack $::env(PNC_STACK)
set stem $::env(PNC_PICTURES)/[file rootname [file tail $::env(PNC_DEF)]]

# Read the views and the placed layout
read_lef $stack/asap7_tech_7m.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram7_256x256.lef
read_def $::env(PNC_DEF)

# Route globally on M2 to M7
set_thread_count 4
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file ${stem}_congestion.rpt

# Draw the layout, then the congestion
# PNC_PICTURE_WIDTH sets the width in pixels; 700 keeps a committed picture small.
set width 1400
if {[info exists ::env(PNC_PICTURE_WIDTH)]} {
    set width $::env(PNC_PICTURE_WIDTH)
}
# The heat map takes its data when the first picture is drawn, so the
# layout picture comes first.
save_image -width $width ${stem}_layout.png
save_image -width $width -display_option {{Heat Maps/Routing Congestion} true} ${stem}_congestion.png
puts "congestion: wrote ${stem}_layout.png and ${stem}_congestion.png"
