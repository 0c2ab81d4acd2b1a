# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# The block's supply pins are on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Add the M6 and M7 straps
# Signals share M6 and M7, so the straps take at most 25% of each layer's
# tracks: 14% on M6 and 15% on M7, as flow/check/floorplan.tcl measures.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 8.64 -offset 1.0

# Join the layers
# Vias between M6 and M7 need a cut pitch of their own: the default array puts
# V6 cuts 34 nm apart, under the rule's 45 nm.
add_pdn_connect -grid core -layers {M1 M5}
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
