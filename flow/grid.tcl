# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# The block's supply pins are on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Add the rails and the M5 straps
# M2 rails follow the M1 rails, as in the kit's own grid. Vias from M1
# straight to M5 put grid V1 cuts diagonal to signal V1 cuts, closer than the
# V1 corner spacing.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Add the M6 straps
# Signals share M6 and M7, so the straps take at most 25% of each layer's
# tracks, as flow/check/floorplan.tcl measures: 14% at the base's 0.288 um.
# A derivative that feeds the same power through fewer bumps widens them
# (PNC_M6_WIDTH).
add_pdn_stripe -grid core -layer M6 -width [level_param M6_WIDTH 0.288] -spacing 0.096 -pitch 5.4 -offset 0.513

# Add the M7 straps under the bump columns
# The top level's bumps stand every 60 um from the die's lower-left corner,
# VDD and VSS alternating along each column, and a 16 um pad feeds every M7
# strap of its rail that it covers. Ten VDD and VSS pairs across each
# column's 16 um give a pad ten feed points, where an even pitch gave one or
# two, and the current spreads from the pad over ten straps. The columns
# take 20% of the M7 tracks. The straps run to the die's edge, under the
# first and last rows of pads. A block that sits off the array's lattice
# shifts the columns by its x offset (PNC_BUMP_OFFSET_X, in um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x [expr {[[$block getDieArea] xMin] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set bump_pitch 60.0
set pair_pitch 1.64
set bump_x [level_param BUMP_OFFSET_X 0.0]
for {set pair 0} {$pair < 10} {incr pair} {
    set centre [expr {$die_x + $bump_x - 7.7 + $pair * $pair_pitch}]
    set offset [expr {fmod($centre - $core_x + 10 * $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $bump_pitch -offset $offset \
        -extend_to_boundary
}

# Join the layers
# Vias between M6 and M7 need a cut pitch of their own: the default array puts
# V6 cuts 34 nm apart, under the rule's 45 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Define the macro grid
# The fakeram supply pins are M4 bars across the whole macro; M5 straps over
# each macro join them to the M6 straps above.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
