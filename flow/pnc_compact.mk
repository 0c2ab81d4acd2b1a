# Level pnc_compact: the compact derivative of release 1.3
#
# `make LEVEL=pnc_compact TARGET` runs the base's stages and checks on the
# derivative's sources and outline, in a build folder of its own. The top
# Makefile's compact targets call it that way. Each setting below replaces a
# base default that flow/setup.tcl's level_param or flow/spare_plan.py
# reads; the stages' stamps hold them, so a change reruns what depends on it.

BUILD := build/pnc_compact

# Release 1.2's function: the patched copy of the sources, synthesized with
# the base's script
DESIGN_JSON := eco/design.json
RTL = $(ECO_RTL)
SYNTH_SOURCES := eco-src
XCHECK_ROOT = $(ECO_SRC)

# Sign-off and the power feed of the level
SIGNOFF_CONFIG := signoff/pnc_compact.toml
SIGNOFF_OUT := build/signoff-compact
POWER_FEED := signoff/pnc_compact_power.toml

# Outline: 557 rows, the largest 1.4:1 die under 33,547 um2 (the
# specification's "Compact derivative" section). The macro backs carry no
# pins, so the three back gaps close to 1.728 um (32 sites) and the row of
# eight macros ends inside the core.
export PNC_CORE_ROWS := 557
export PNC_BACK_GAP := 1.728

# Pins: frozen as released
# place_pins spreads pins by the netlist's connections, so the idle-gap
# mend would have moved 271 of the 306. flow/freeze_released_pins.sh wrote
# release 1.3's die and pins to the reference below; every floorplan places
# its pins from it, and the floorplan check compares them.
PIN_REFERENCE := flow/pnc_compact_pins.def
export PNC_PIN_SCRIPT := $(abspath $(BUILD))/1_floorplan_pins.tcl

# Grid: six bumps a rail in place of ten, so M6 widens to 19% of its tracks
export PNC_M6_WIDTH := 0.416

# Bump array offset from the die's lower-left corner, in um
BUMP_OFFSET_X := 0.0
BUMP_OFFSET_Y := 0.0
export PNC_BUMP_OFFSET_X := $(BUMP_OFFSET_X)

# Spares: 25 groups over the logic region, none east of the macros
export PNC_SPARE_PATTERN := compact

# Input buffers farther than 20 um from their pins move to the pins in the
# routed ECO stage, so that no port net is lumped into the hand-off model's
# pin capacitance over a long wire (the first trial's hand-off missed the
# model check by 3.24 ps on s_sym_tuser, whose buffers lay 62 um inside)
export PNC_PORT_REACH := 20

# The routed ECO aims setup 5 ps past zero and routes rounds for any gain
# With the idle-gap mend the routed layout missed by 5.0 ps on the PTRS
# CORDIC loop (u_ptrs.step to u_ptrs.y); the repair reached -0.5 ps and
# stopped when a round gained too little.
export PNC_ECO_SETUP_MARGIN := 5
export PNC_ECO_ALL_GAINS := 1

# The floorplan check's bounds: die at most 33,547 um2, 65% or more at start
export PNC_UTILIZATION_MIN := 65.0
export PNC_UTILIZATION_MAX := 100.0
export PNC_DIE_AREA_MAX := 33547.0

# Stamps: every setting above that a stage reads
LEVEL_VALUES := --value core_rows=$(PNC_CORE_ROWS) --value back_gap=$(PNC_BACK_GAP) \
    --value m6_width=$(PNC_M6_WIDTH) --value bump_x=$(PNC_BUMP_OFFSET_X)
SPARE_VALUES := --value spare_pattern=$(PNC_SPARE_PATTERN)
ECO_VALUES := --value port_reach=$(PNC_PORT_REACH) --value eco_setup_margin=$(PNC_ECO_SETUP_MARGIN) \
    --value eco_all_gains=$(PNC_ECO_ALL_GAINS)

# Hand-off from the derivative's own final database; its outline and pins
# differ from the base's by design
HANDOFF_BUILD := $(BUILD)
HANDOFF_STAGE := 6_final
HANDOFF_COMPARE_BASE := no
