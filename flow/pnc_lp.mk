# Level pnc_lp: the low-power build of release 1.5
#
# `make LEVEL=pnc_lp TARGET` runs the base's stages and checks on release
# 1.2's function with the low-power patch, at the base's clocks, on release
# 1.2's outline and pins, in a build folder of its own. The top Makefile's
# lp targets call it that way. Each setting below replaces a base default
# that the synthesis script, flow/setup.tcl's level_param or a check reads;
# the stages' stamps hold them, so a change reruns what depends on it.

BUILD := build/pnc_lp

# Release 1.2's function with the low-power patch (eco/lp.mk)
DESIGN_JSON := flow/pnc_lp_design.json
RTL = $(LP_RTL)
SYNTH_SOURCES := lp-src
XCHECK_ROOT = $(LP_SRC)

# The base's clocks and constraints, in both modes: no setting

# Sign-off and the power feed of the level
SIGNOFF_CONFIG := signoff/pnc_lp.toml
SIGNOFF_OUT := build/signoff-lp
POWER_FEED := signoff/pnc_lp_power.toml

# Outline: release 1.2's die, 242.298 x 173.070 um, fixed by its 625 core
# rows; the base would size its die from the netlist. The macro row,
# channels, grid, feed and spares are the base's: no setting.
export PNC_CORE_ROWS := 625
LEVEL_VALUES := --value core_rows=$(PNC_CORE_ROWS)

# The floorplan check's bounds: the fixed die, and a starting utilization
# of 51% to 53% (the specification's "Low-power build" section)
export PNC_UTILIZATION_MIN := 51.0
export PNC_UTILIZATION_MAX := 53.0

# Pins: equal to release 1.2's, which are the base's. The floorplan places
# each at the base floorplan's place, and the floorplan check compares them.
PIN_REFERENCE := build/pnc/1_floorplan.def
export PNC_PIN_SCRIPT := $(abspath $(BUILD))/1_floorplan_pins.tcl

# SRAM clock gates: the SRAM tree drives the eight macro gates' clock pins
# in place of the macros' own, and is balanced at the macro pins through
# the gates; the gates' test enables join the unit gates' scan_en line
# (the specification's "Low-power build" section, review LP-1 and LP-2).
export PNC_SRAM_GATES := 1

# Clock trees for power: buffers of x4 to x8 and an aim of 60 ps at SS
# (about 40 ps at TT, against sign-off's 60 ps)
export PNC_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export PNC_CTS_MAX_SLEW := 60
CTS_VALUES := --value sram_gates=$(PNC_SRAM_GATES) --value "cts_buffers=$(PNC_CTS_BUFFERS)" \
    --value cts_max_slew=$(PNC_CTS_MAX_SLEW)

# No DC clock gates
# The tree builder sized 369 of the 489 gates to the DC family, whose clock
# pins draw more and delay more, and then balanced the lane's free
# registers against them with 325 buffers under the lane's gate, against
# 117 on the netlist without the lane's holds (runs/lp-03.rst).
export PNC_BAR_CELLS := ICGx*DC_ASAP7_75t_L
SETUP_VALUES := --value "bar_cells=$(PNC_BAR_CELLS)"

# The floorplan fault moves the east macro 26.72 um east, 1 um past the
# core: the base's row leaves 25.72 um of the south edge east of O1
FAULT_SHIFT := 26.72

# Idle power: standard cells and macros together at most 2.5 mW in idle
IDLE_TARGET := --idle-limit-mw 2.5

# Hand-off from the level's own final database; its LEF and pin order must
# equal the base's
HANDOFF_BUILD := $(BUILD)
HANDOFF_STAGE := 6_final
HANDOFF_BASE_BUILD := build/pnc
