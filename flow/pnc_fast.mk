# Level pnc_fast: the 1.2 GHz speed grade of release 1.4
#
# `make LEVEL=pnc_fast TARGET` runs the base's stages and checks on release
# 1.2's function, synthesized for core_clk at 833 ps, on the base's outline
# and pins, in a build folder of its own. The top Makefile's fast targets
# call it that way. Each setting below replaces a base default that the
# synthesis script, flow/setup.tcl's level_param or a check reads; the
# stages' stamps hold them, so a change reruns what depends on it.

BUILD := build/pnc_fast

# Release 1.2's function: the patched copy of the sources
DESIGN_JSON := flow/pnc_fast_design.json
RTL = $(ECO_RTL)
SYNTH_SOURCES := eco-src
XCHECK_ROOT = $(ECO_SRC)

# The grade's own functional constraints: core_clk 833 ps, ctrl_clk 1,666 ps.
# Scan shift runs at 100 MHz in both grades, so the base's shift SDC serves.
SDC_FUNC := flow/constraints/pnc_fast_func.sdc

# Sign-off and the power feed of the level
SIGNOFF_CONFIG := signoff/pnc_fast.toml
SIGNOFF_OUT := build/signoff-fast
POWER_FEED := signoff/pnc_fast_power.toml

# Synthesis for the new clock
# The SLVT twins cost less against area (leak price 0.1 in place of 0.3),
# since SLVT on the CORDIC, lane and tap loops is the plan's first means;
# the share stays under 35% of cells by the placement check.
export PNC_LEAK_PRICE := 0.1
# The port budgets count from the registers' mean clock arrival, so the
# tree's latency cancels on port paths as on register paths: the estimate
# takes no tree (latency 0), where it would add the whole latency to each
# output path (35 ps of miss on s_coef_tready at the first synthesis). A
# late derate 5% over the constraints' own is the room for what layout
# loses, as the synthesis manual advises.
export PNC_SYNTH_FIGURES := latency 0 derate 0.05
# High effort builds at medium too and keeps the better; at placement its
# netlist gave -71 ps against medium's -117 ps on the PTRS estimator.
export PNC_SYNTH_EFFORT := high
SYNTH_VALUES := --value leak_price=$(PNC_LEAK_PRICE) --value "figures=$(PNC_SYNTH_FIGURES)" \
    --value effort=$(PNC_SYNTH_EFFORT)

# Repairs may size into SLVT (the base repairs in LVT only)
export PNC_REPAIR_SLVT := 1

# Repairs spend area on speed: 1% of the period is worth 20% of area, at
# high effort. The base's repair stopped where 1% was worth 1.8% with 194%
# of the cells' area free; at 20 the placed worst slack went from -71 to
# -41 ps (runs/fast-02.rst).
export PNC_AREA_PER_PERIOD := 20
PLACE_VALUES := --value area_per_period=$(PNC_AREA_PER_PERIOD)

# Outline: release 1.2's die, 242.298 x 173.070 um, fixed by its 625 core
# rows; the base would size its die from the netlist. The macro row,
# channels, grid, feed and spares are the base's: no setting.
export PNC_CORE_ROWS := 625
LEVEL_VALUES := --value core_rows=$(PNC_CORE_ROWS)

# The floorplan check's bounds: the fixed die, and a
# starting utilization of at most 55% (the specification's "1.2 GHz speed
# grade" section); the lower bound is release 1.2's netlist less 1%.
export PNC_UTILIZATION_MIN := 51.0
export PNC_UTILIZATION_MAX := 55.0

# Pins: equal to release 1.2's, which are the base's. The floorplan places
# each at the base floorplan's place, and the floorplan check compares them.
PIN_REFERENCE := build/pnc/1_floorplan.def
export PNC_PIN_SCRIPT := $(abspath $(BUILD))/1_floorplan_pins.tcl

# Unit clock gates keep a gate of the x1 to x5 family
# Repair sized the lane's and drain's gates to ICGx8DC, whose test-enable
# setup at SS is 81 ps against 50 ps for ICGx5; scan_en reaches them at half
# the period, from the mean clock arrival, while their own clock arrives
# about 220 ps before it, so the path missed by 13.7 ps after the tree
# (runs/fast-02.rst).
export PNC_BAR_CELLS := ICGx*DC_ASAP7_75t_L

# Clock sink clusters at most 30 um across (the base's 40 um)
# With 40 um the builder left one lane leaf net with far pins over the
# guard's 65 ps aim at SS; the guard's repeater put 67 registers 47 ps
# after the mean arrival at SS, over sign-off's port-skew bound of 5% of
# the period, 41.65 ps (runs/fast-03.rst). At 30 um the builder mends them
# itself and the registers lie within +16.2 and -8.5 ps of the mean.
export PNC_CTS_CLUSTER_DIAMETER := 30
CTS_VALUES := --value cts_cluster_diameter=$(PNC_CTS_CLUSTER_DIAMETER)

# The floorplan fault moves the east macro 26.72 um east, 1 um past the
# core: the base's row leaves 25.72 um of the south edge east of O1
FAULT_SHIFT := 26.72

# Stamps: every setting above that a layout stage reads
SETUP_VALUES := --value repair_slvt=$(PNC_REPAIR_SLVT) --value "bar_cells=$(PNC_BAR_CELLS)"

# Idle power: also estimated at the 1.2 GHz line rate, a symbol every
# 10,704 cycles against the bench's 9,478 (the review's SG-4)
IDLE_LINE_RATE := --line-rate 9478 10704

# Hand-off from the grade's own final database; its LEF and pin order must
# equal the base's
HANDOFF_BUILD := $(BUILD)
HANDOFF_STAGE := 6_final
HANDOFF_BASE_BUILD := build/pnc
