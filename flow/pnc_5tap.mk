# Level pnc_5tap: the five-tap derivative of release 1.6
#
# `make LEVEL=pnc_5tap TARGET` runs the base's stages and checks on release
# 1.5's sources at N_TAPS = 5, at the base's clocks, on an outline of its
# own, in a build folder of its own. The top Makefile's five-tap targets
# call it that way. Each setting below replaces a base default that the
# synthesis script, flow/setup.tcl's level_param or a check reads; the
# stages' stamps hold them, so a change reruns what depends on it.

BUILD := build/pnc_5tap

# Release 1.5's sources with eco/pnc_5tap.patch (eco/five_tap.mk)
DESIGN_JSON := flow/pnc_5tap_design.json
RTL = $(FIVE_TAP_RTL)
SYNTH_SOURCES := five-tap-src
XCHECK_ROOT = $(FIVE_TAP_SRC)

# The base's clocks and constraints, in both modes: no setting

# Sign-off and the power feed of the level
SIGNOFF_CONFIG := signoff/pnc_5tap.toml
SIGNOFF_OUT := build/signoff-5tap
POWER_FEED := signoff/pnc_5tap_power.toml

# Outline: frozen at the first synthesis at five taps
# The base's rule, (scan-netlist cell area + macro area) / 0.52 at 1.4:1
# with the base's margins, gave 657 core rows from 9,077.5 um2 of cells
# and 14,012.9 um2 of macros: die 254.394 x 181.710 um (46,225.9 um2), core
# 250.074 x 177.390 um, 52.05%. Naming the rows keeps the die when a later
# patch grows the netlist (the review's T5-2). The macro row, channels,
# grid, feed and spares are the base's: no setting.
export PNC_CORE_ROWS := 657
LEVEL_VALUES := --value core_rows=$(PNC_CORE_ROWS)

# The floorplan check's bounds: a starting utilization of 51% to 53%
# (the specification's "Five-tap derivative" section)
export PNC_UTILIZATION_MIN := 51.0
export PNC_UTILIZATION_MAX := 53.0
# and the locked die ceiling, 120% of release 1.2's 41,934.5 um2
export PNC_DIE_AREA_MAX := 50300.0

# Pins: frozen once from release 1.2's
# `make LEVEL=pnc_5tap freeze-pins` placed release 1.2's pins on this die
# by the base's pin script (flow/check/pin_order.py --place-script --onto:
# each on its edge and layer, in release 1.2's order round the die, north
# pins moved east by half the added width so the clocks stay at the centre)
# and wrote that floorplan's die and pins to the reference below. Every
# later floorplan places its pins from the reference, and the floorplan
# check compares the die and pins with it and the order with release 1.2's.
PIN_FREEZE_SOURCE := build/pnc/1_floorplan.def
PIN_REFERENCE := flow/pnc_5tap_pins.def
PIN_ORDER_REFERENCE := build/pnc/1_floorplan.def
export PNC_PIN_SCRIPT := $(abspath $(BUILD))/1_floorplan_pins.tcl

# The floorplan fault moves the east macro 37.68 um east, 1 um past the
# core: the row leaves 36.68 um of the south edge east of O1
FAULT_SHIFT := 37.68

# Wide data nets' fanout leaves of BUFx8 (the base's BUFx4f)
# At five taps the worst paths at placement start on registers whose
# Booth-encoded or select nets reach 100 to 340 pins: w_k into the ten
# gradient multipliers of a component (-57.9 ps), the CORDIC's step into
# its shifters (-80.7 ps). Their trees are kept from repair, and a BUFx4f
# leaf with 32 pins gave 57 to 115 ps of slew at SS (the review's T5-1,
# the fanout's sizing).
export PNC_FANOUT_LEAF := BUFx8_ASAP7_75t_L
PLACE_VALUES := --value fanout_leaf=$(PNC_FANOUT_LEAF)

# SRAM clock gates, as on pnc_lp: the SRAM tree drives the eight macro
# gates' clock pins and is balanced at the macro pins through the gates
export PNC_SRAM_GATES := 1

# Each macro gate drives its macro's clock pin through a BUFx12f beside it
# On pnc_lp the gates' outputs were the slowest clock edges, 72.1 ps at SS
# (48.2 ps at TT): the pin is 25 fF, and ICGx5, the largest gate outside
# the barred DC family, gives 66.7 ps there at SS by its Liberty table. A
# BUFx12f gives about 33 ps (the review's R15-2).
export PNC_SRAM_GATE_BUFFER := BUFx12f_ASAP7_75t_L

# The routed trees are evened out to 25 ps of skew, pins under 50 ps
# Release 1.5's register skew rose from 29.4 ps on placement estimates to
# 42.8 ps routed, at SS, and no stage after the trees measured it (the
# review's R15-1, runs/lp-04.rst): the routed ECO stage now evens out the
# trees on extracted wires.
export PNC_ECO_CLOCK_SKEW := 25
export PNC_ECO_CLOCK_SLEW := 50

# Input buffers within 20 um of their pins, as on pnc_compact
# The routed ECO stage brings each signal input's lone buffer that lies
# farther from its pin to the pin, so that no port net is lumped into the
# hand-off model's pin capacitance over a long wire: without it the model
# check missed its 3.0 ps on s_axi_wdata[4]'s setup by 0.14 ps
# (runs/5tap-06.rst)
export PNC_PORT_REACH := 20
ECO_VALUES := --value eco_clock_skew=$(PNC_ECO_CLOCK_SKEW) --value eco_clock_slew=$(PNC_ECO_CLOCK_SLEW) \
    --value port_reach=$(PNC_PORT_REACH)
# The clock check bounds the registers' skew at release 1.2's 29.6 ps
export PNC_CLOCK_SKEW_MAX := 29.6

# The clock check holds every clock pin within 60 ps at SS as well as at TT
# (the review's R15-2), and check-final shows it failing at SS on a copy
# with one macro gate made too weak
export PNC_CLOCK_SLEW_CORNERS := typical slow

# Clock trees for power, as on pnc_lp: buffers of x4 to x8
# The aim is the base's 50 ps at SS, not pnc_lp's 60 ps, and the guard
# repeats far pins over 55 ps at SS, not 75 ps: routed, pnc_lp's leaves
# came out above their aim at SS, and this level holds every clock pin
# within 60 ps at SS (the review's R15-2).
export PNC_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export PNC_CTS_MAX_SLEW := 50
export PNC_CTS_SLEW_GUARD := 55
# Clock gates whose own net has a pin over 45 ps at SS on estimated wires
# take the next size: routed, an ICGx1 with six registers read 62.4 ps at
# SS against 53.6 ps estimated for the level's worst pin (runs/5tap-04.rst)
export PNC_CTS_GATE_SLEW := 45

# The builder holds the trees to 20 ps of skew, its reserve for routing
# included (the base's 40 ps)
# With the idle-gap mend the trees built to 40 ps gave the registers 44.7 ps
# of skew at TT on placement estimates and 39.6 ps routed, over the clock
# check's 29.6 ps; evening them out on the routed wires reached only 71 ps
# of its own measure at SS from 78 ps. Built to 20 ps, the placed trees give
# 16.3 ps at TT.
export PNC_CTS_MAX_SKEW := 20
CTS_VALUES := --value sram_gates=$(PNC_SRAM_GATES) --value "cts_buffers=$(PNC_CTS_BUFFERS)" \
    --value cts_max_slew=$(PNC_CTS_MAX_SLEW) --value cts_slew_guard=$(PNC_CTS_SLEW_GUARD) \
    --value cts_gate_slew=$(PNC_CTS_GATE_SLEW) --value sram_gate_buffer=$(PNC_SRAM_GATE_BUFFER) \
    --value cts_max_skew=$(PNC_CTS_MAX_SKEW)

# No DC clock gates, as on pnc_lp (runs/lp-03.rst)
export PNC_BAR_CELLS := ICGx*DC_ASAP7_75t_L
SETUP_VALUES := --value "bar_cells=$(PNC_BAR_CELLS)"

# Idle power: standard cells and macros together at most 2.5 mW in idle
IDLE_TARGET := --idle-limit-mw 2.5

# Hand-off from the level's own final database, with an outline of its own
HANDOFF_BUILD := $(BUILD)
HANDOFF_STAGE := 6_final
HANDOFF_COMPARE_BASE := no
