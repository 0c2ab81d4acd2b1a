# Picture of the release 1.2 ECO

# Read the views and the ECO's layout
# Highlights need the GUI, so the script runs as openroad -gui
# flow/check/eco_picture.tcl with QT_QPA_PLATFORM=offscreen, and ends with
# exit. PNC_DEF names the ECO's DEF, PNC_ECO_SPARES its list of used spares
# and PNC_PICTURE the PNG (absolute); make eco1-picture sets them.
set kit $::env(PNC_KIT)
set stack $::env(PNC_STACK)
read_lef $stack/asap7_tech_7m.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram7_256x256.lef
read_def $::env(PNC_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the used spares
set spares {}
set stream [open $::env(PNC_ECO_SPARES)]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match spare,* $line]} continue
    lappend spares [lindex [split $line ,] 0]
}
close $stream
if {[llength $spares] == 0} {
    error "eco_picture: $::env(PNC_ECO_SPARES) lists no spare"
}

# Highlight the spares and the new nets (eco1_*); find the box that holds them
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
proc grow {box} {
    upvar x0 x0 y0 y0 x1 x1 y1 y1
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
}
foreach name $spares {
    set inst [$block findInst $name]
    grow [$inst getBBox]
    gui::highlight_inst $name 0
}
set nets 0
foreach net [$block getNets] {
    if {![string match eco1_* [$net getName]]} continue
    gui::highlight_net [$net getName] 1
    incr nets
}

# Crop to that box with a 10 um margin
# The ECO spans about a tenth of the die.
set margin [expr {10 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
              [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]

# Hide every net but the highlighted ones
# The cells stay as outlines, fill and taps hidden, so the spares and their
# wires stand out.
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Scan \
                     Nets/Analog} {
    gui::set_display_controls $control visible false
}
save_image -area $area -width 1000 $::env(PNC_PICTURE)
puts "eco_picture: [llength $spares] spares and $nets new nets in ([join $area {, }]) um, in $::env(PNC_PICTURE)"
exit
