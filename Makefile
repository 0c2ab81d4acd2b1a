# Hemipode-PNC build

include tools/tools.mk

# Level: pnc (releases 1.1 and 1.2) by default; LEVEL=pnc_compact runs the
# same stages and checks on the compact derivative of release 1.3, and
# LEVEL=pnc_fast on the 1.2 GHz speed grade of release 1.4, LEVEL=pnc_lp on
# the low-power build of release 1.5, LEVEL=pnc_5tap on the five-tap
# derivative of release 1.6
LEVEL ?= pnc
ifeq ($(LEVEL),pnc_compact)
include flow/pnc_compact.mk
else ifeq ($(LEVEL),pnc_fast)
include flow/pnc_fast.mk
else ifeq ($(LEVEL),pnc_lp)
include flow/pnc_lp.mk
else ifeq ($(LEVEL),pnc_5tap)
include flow/pnc_5tap.mk
else ifneq ($(LEVEL),pnc)
$(error LEVEL is pnc, pnc_compact, pnc_fast, pnc_lp or pnc_5tap, not $(LEVEL))
endif

# The base reads release 1.1's sources with the idle-gap mend from a copy
# (eco/gap.mk), which design.json names
ifeq ($(LEVEL),pnc)
SYNTH_SOURCES := base-src
XCHECK_ROOT := build/pnc/src
# Pins: frozen as released
# place_pins spreads pins by the netlist's connections, so the idle-gap
# mend would have moved 266 of the 306. flow/freeze_released_pins.sh wrote
# release 1.1's die and pins to the reference below; every floorplan places
# its pins from it, and the floorplan check compares them. Releases 1.2,
# 1.4 and 1.5 take the base's pins in turn.
PIN_REFERENCE := flow/pnc_pins.def
export PNC_PIN_SCRIPT := $(abspath build/pnc)/1_floorplan_pins.tcl
endif

BUILD ?= build/pnc
ECO_BUILD ?= build/pnc_eco1
KIT_BUILD ?= build/kit
RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC ?= flow/constraints/pnc_func.sdc
SDC_SHIFT := flow/constraints/pnc_shift.sdc
SIGNOFF_CONFIG ?= signoff/pnc.toml
SIGNOFF_OUT ?= build/signoff-full
POWER_FEED ?= signoff/pnc_power.toml

# Target density of global placement
PLACE_DENSITY ?= 0.6

# Stamp each stage's inputs
# A stage reruns only when the content of its inputs changes: its stamp
# (*.hash) holds their hash and is rewritten only when that moves.
STAMP = $(PYTHON) flow/stamp.py
SETUP = flow/setup.tcl $(SETUP_VALUES)
STACK := $(addprefix $(KIT_BUILD)/,asap7_tech_7m.lef make_tracks.tcl setRC.tcl rcx_patterns.rules asap7_7m.lyt)

export PNC_KIT := $(KIT)
export PNC_LIB_DIR := $(LIB_DIR)
export PNC_STACK := $(abspath $(KIT_BUILD))
export PNC_TECH_LEF := $(abspath $(KIT_BUILD))/asap7_tech_7m.lef
export PNC_RESULTS := $(abspath $(BUILD))
export PNC_NETLIST := $(abspath $(BUILD))/synth/pnc.v
export PNC_SDC := $(abspath $(SDC_FUNC))
export PNC_THREADS := $(THREADS)
export PNC_DENSITY := $(PLACE_DENSITY)

.PHONY: stack synth floorplan scan spares stitch place cts route eco finish gds power-feed pictures placement-picture \
        early check-floorplan check-clock check-gds check-spares check-final signoff test-stack test-model \
        function gap-prefail probe probe-slot mutant-proofs xcheck scan-flush scan-flush-final idle-power equivalence handoff handoff-sdc handoff-trial \
        handoff-faults handoff-base function-eco1 ci clean FORCE signoff-level signoff-compact handoff-level \
        handoff-compact ci-compact check-floorplan-faults \
        signoff-fast handoff-fast ci-fast check-floorplan-grown grade-paths \
        signoff-lp handoff-lp function-lp ci-lp clock-buffers idle-power-faults signoff-5tap handoff-5tap ci-5tap function-5tap freeze-pins \
        check-floorplan-frozen check-clock-faults check-clock-skew-fault

stack: $(STACK)
synth: $(BUILD)/synth/pnc.v
floorplan: $(BUILD)/1_floorplan.def
scan: $(BUILD)/2_scan.def
spares: $(BUILD)/2_1_spares.def
stitch: $(BUILD)/3_stitch.def
place: $(BUILD)/4_place.def
cts: $(BUILD)/5_cts.def
route: $(BUILD)/6_2_route.def
eco: $(BUILD)/6_3_eco.def
finish: $(BUILD)/6_final.def
gds: $(BUILD)/6_final.gds
power-feed: $(POWER_FEED)

# Seven-layer stack
$(KIT_BUILD)/stack.hash: FORCE
	@$(STAMP) $@ flow/kit/derive_stack.py $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/openRoad/make_tracks.tcl \
	    $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/KLayout/asap7.lyt

$(STACK) &: $(KIT_BUILD)/stack.hash
	$(PYTHON) flow/kit/derive_stack.py --out $(KIT_BUILD)

# Synthesis
$(BUILD)/synth/synth.hash: $(STACK) $(SYNTH_SOURCES) FORCE
	@test -n "$(RTL)" || { echo "synth: design.json lists no RTL"; exit 1; }
	@$(STAMP) $@ tools/synth.tcl $(RTL) $(SDC_FUNC) /opt/signoff/sdc.tcl $(STACK) $(SYNTH_VALUES)

$(BUILD)/synth/pnc.v: $(BUILD)/synth/synth.hash
	$(SYNTHESIZE) $(BUILD)/synth $(SDC_FUNC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log
	$(PYTHON) flow/check/cell_count.py $@ --lef $(KIT)/lef | tee $(BUILD)/synth/cell_count.txt

# Floorplan: die, macros, taps, pins, grid
# A level with a pin reference takes that layout's pins; the reference is
# the base's floorplan, which `make floorplan` builds.
ifneq ($(PIN_REFERENCE),)
$(PIN_REFERENCE):
	@echo "floorplan: the pin reference $@ is missing; make floorplan builds it"; exit 1
endif

$(BUILD)/1_floorplan.hash: $(BUILD)/synth/pnc.v $(PIN_REFERENCE) FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/grid.tcl $(SETUP) $(BUILD)/synth/pnc.v $(SDC_FUNC) $(STACK) $(LEVEL_VALUES) \
	    $(PIN_REFERENCE)

$(BUILD)/1_floorplan.odb $(BUILD)/1_floorplan.def &: $(BUILD)/1_floorplan.hash
	$(if $(PIN_REFERENCE),$(PYTHON) flow/check/pin_order.py $(PIN_REFERENCE) --place-script $(PNC_PIN_SCRIPT))
	$(RUN_STAGE) flow/floorplan.tcl > $(BUILD)/1_floorplan.log 2>&1 || { tail -20 $(BUILD)/1_floorplan.log; exit 1; }
	grep "floorplan:" $(BUILD)/1_floorplan.log

# Scan swap
$(BUILD)/2_scan.hash: $(BUILD)/1_floorplan.odb FORCE
	@$(STAMP) $@ flow/scan.tcl $(SETUP) $(BUILD)/1_floorplan.odb $(SDC_FUNC)

$(BUILD)/2_scan.odb $(BUILD)/2_scan.def &: $(BUILD)/2_scan.hash
	$(RUN_STAGE) flow/scan.tcl > $(BUILD)/2_scan.log 2>&1 || { tail -20 $(BUILD)/2_scan.log; exit 1; }
	grep "scan:" $(BUILD)/2_scan.log

# Spare cells on their pattern, fixed before the first placement
# flow/spare_plan.py places each group from the specification's plan; the
# stage creates the cells, ties their inputs and fixes them.
SPARE_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_256x256.lef
export PNC_SPARE_PLAN := $(abspath $(BUILD))/2_1_spares_plan.tcl

$(BUILD)/2_1_spares.hash: $(BUILD)/2_scan.odb FORCE
	@$(STAMP) $@ flow/spares.tcl flow/spare_plan.py flow/def_file.py $(SETUP) $(BUILD)/2_scan.odb $(BUILD)/2_scan.def \
	    $(SPARE_VALUES)

$(BUILD)/2_1_spares.odb $(BUILD)/2_1_spares.def &: $(BUILD)/2_1_spares.hash
	$(PYTHON) flow/spare_plan.py place --def $(BUILD)/2_scan.def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	    --out $(PNC_SPARE_PLAN)
	$(RUN_STAGE) flow/spares.tcl > $(BUILD)/2_1_spares.log 2>&1 || { tail -20 $(BUILD)/2_1_spares.log; exit 1; }
	grep "spares:" $(BUILD)/2_1_spares.log

# First placement and scan stitching
$(BUILD)/3_stitch.hash: $(BUILD)/2_1_spares.odb FORCE
	@$(STAMP) $@ flow/stitch.tcl $(SETUP) $(BUILD)/2_1_spares.odb $(SDC_FUNC) --value density=$(PLACE_DENSITY)

$(BUILD)/3_stitch.odb $(BUILD)/3_stitch.def &: $(BUILD)/3_stitch.hash
	$(RUN_STAGE) flow/stitch.tcl > $(BUILD)/3_stitch.log 2>&1 || { tail -20 $(BUILD)/3_stitch.log; exit 1; }
	grep "stitch:" $(BUILD)/3_stitch.log

# Final timing-driven placement
$(BUILD)/4_place.hash: $(BUILD)/3_stitch.odb FORCE
	@$(STAMP) $@ flow/place.tcl flow/fanout.tcl flow/timing.tcl $(SETUP) $(BUILD)/3_stitch.odb $(SDC_FUNC) --value density=$(PLACE_DENSITY) \
	    $(PLACE_VALUES)

$(BUILD)/4_place.odb $(BUILD)/4_place.def &: $(BUILD)/4_place.hash
	$(RUN_STAGE) flow/place.tcl > $(BUILD)/4_place.log 2>&1 || { tail -20 $(BUILD)/4_place.log; exit 1; }
	grep -E "^timing:|^  " $(BUILD)/4_place.log

# Clock trees, SRAM clocks, setup and hold repair
$(BUILD)/5_cts.hash: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ flow/cts.tcl flow/timing.tcl $(SETUP) $(BUILD)/4_place.odb $(SDC_FUNC) $(CTS_VALUES)

$(BUILD)/5_cts.odb $(BUILD)/5_cts.def &: $(BUILD)/5_cts.hash
	$(RUN_STAGE) flow/cts.tcl > $(BUILD)/5_cts.log 2>&1 || { tail -20 $(BUILD)/5_cts.log; exit 1; }
	grep -E "^cts:|^timing: worst" $(BUILD)/5_cts.log; $(STA_SUMMARY) $(BUILD)/5_cts.log

# Global and detailed routing
$(BUILD)/6_2_route.hash: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ flow/route.tcl $(SETUP) $(BUILD)/5_cts.odb $(SDC_FUNC)

$(BUILD)/6_1_groute.def $(BUILD)/6_2_route.odb $(BUILD)/6_2_route.def &: $(BUILD)/6_2_route.hash
	$(RUN_STAGE) flow/route.tcl > $(BUILD)/6_2_route.log 2>&1 || { tail -20 $(BUILD)/6_2_route.log; exit 1; }
	grep -E "^route:" $(BUILD)/6_2_route.log; $(ROUTE_SUMMARY) $(BUILD)/6_2_route.log

# Timing ECO on extracted wires
$(BUILD)/6_3_eco.hash: $(BUILD)/6_2_route.odb FORCE
	@$(STAMP) $@ flow/eco.tcl $(SETUP) $(BUILD)/6_2_route.odb $(SDC_FUNC) $(ECO_VALUES)

$(BUILD)/6_3_eco.odb $(BUILD)/6_3_eco.def &: $(BUILD)/6_3_eco.hash
	$(RUN_STAGE) flow/eco.tcl > $(BUILD)/6_3_eco.log 2>&1 || { tail -20 $(BUILD)/6_3_eco.log; exit 1; }
	grep -E "^eco:" $(BUILD)/6_3_eco.log

# Fill, final checks and the final views
$(BUILD)/6_final.hash: $(BUILD)/6_3_eco.odb FORCE
	@$(STAMP) $@ flow/finish.tcl flow/timing.tcl $(SETUP) $(BUILD)/6_3_eco.odb $(SDC_FUNC)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/6_final.hash
	$(RUN_STAGE) flow/finish.tcl > $(BUILD)/6_final.log 2>&1 || { tail -20 $(BUILD)/6_final.log; exit 1; }
	grep -E "^finish:|^timing: worst" $(BUILD)/6_final.log

# Stream the GDS
# KLayout reads the DEF with the seven-layer technology and merges the
# kit's cell layouts; the fakeram macros have none and stay black boxes.
CELL_LEFS := $(foreach vt,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_256x256.lef
CELL_GDS := $(foreach vt,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py $(KIT_BUILD)/asap7_7m.lyt
	$(PYTHON) flow/gds.py --def $(BUILD)/6_final.def --lyt $(KIT_BUILD)/asap7_7m.lyt \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --allow-empty 'fakeram.*' --top pnc --out $@

# Feed points under the bumps, for sign-off's drop analysis
BUMP_OFFSET_X ?= 0.0
BUMP_OFFSET_Y ?= 0.0
POWER_FEED_COMMAND = make $(if $(filter pnc,$(LEVEL)),,LEVEL=$(LEVEL) )power-feed

$(POWER_FEED): $(BUILD)/6_final.def flow/check/bumps.py
	$(PYTHON) flow/check/bumps.py $(BUILD)/6_final.def --out $@ --command "$(POWER_FEED_COMMAND)" \
	    $(if $(filter-out 0.0,$(BUMP_OFFSET_X) $(BUMP_OFFSET_Y)),--offset $(BUMP_OFFSET_X) $(BUMP_OFFSET_Y))

# Congestion maps and pictures of the global routes and the final layout
OPENROAD ?= openroad

pictures: $(BUILD)/6_1_groute.def $(BUILD)/6_final.def
	mkdir -p $(BUILD)/pictures
	for stage in 6_1_groute 6_final; do \
	    PNC_DEF=$(abspath $(BUILD))/$$stage.def PNC_PICTURES=$(abspath $(BUILD)/pictures) QT_QPA_PLATFORM=offscreen \
	        $(OPENROAD) -exit flow/check/congestion.tcl > $(BUILD)/pictures/$$stage.log 2>&1 \
	        || { tail -20 $(BUILD)/pictures/$$stage.log; exit 1; }; \
	    grep "^congestion:" $(BUILD)/pictures/$$stage.log; \
	done

# The README's picture: the final placement with macros, cells, pin
# channels and ports, drawn from the final DEF without grid or routing
placement-picture: $(BUILD)/6_final.def flow/check/placement_picture.py
	mkdir -p $(BUILD)/pictures
	$(PYTHON) flow/check/placement_picture.py --def $(BUILD)/6_final.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --out $(BUILD)/pictures/pnc_placement.png

# Clock trees at each corner: insertion, skew, gate enables, slew
check-clock: $(BUILD)/6_final.odb
	for corner in typical slow fast; do \
	    PNC_CLOCK_STAGE=6_final PNC_CLOCK_CORNER=$$corner $(RUN_STAGE) flow/check/clock_tree.tcl \
	        > $(BUILD)/clock_$$corner.log 2>&1; status=$$?; \
	    grep -E "^(clock|check):" $(BUILD)/clock_$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done

# The clock check on a gate made too weak
# A level that holds the clock slew at SS (PNC_CLOCK_SLEW_CORNERS) must fail
# the check at SS on a copy of its final layout with one macro gate's
# output stage made too weak: the cell that drives u_sb0's macro clock pin,
# the gate's BUFx12f where the level has one (PNC_SRAM_GATE_BUFFER), is
# swapped for a BUFx2.
CLOCK_FAULT := $(BUILD)/check/clock_fault
CLOCK_FAULT_GATE := u_sb0.u_gate.u_icg$(if $(PNC_SRAM_GATE_BUFFER),_out_buffer)
CLOCK_FAULT_CELL := $(if $(PNC_SRAM_GATE_BUFFER),BUFx2_ASAP7_75t_L,ICGx1_ASAP7_75t_L)

check-clock-faults: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	mkdir -p $(CLOCK_FAULT)
	PNC_CLOCK_STAGE=6_final PNC_FAULT=$(abspath $(CLOCK_FAULT)) PNC_FAULT_GATE=$(CLOCK_FAULT_GATE) \
	    PNC_FAULT_CELL=$(CLOCK_FAULT_CELL) $(RUN_STAGE) flow/check/weaken_gate.tcl > $(CLOCK_FAULT)/weaken.log 2>&1 \
	    || { tail -5 $(CLOCK_FAULT)/weaken.log; exit 1; }
	grep "^weaken_gate:" $(CLOCK_FAULT)/weaken.log
	cp $(BUILD)/6_final.spef $(CLOCK_FAULT)/6_final.spef
	status=0; PNC_RESULTS=$(abspath $(CLOCK_FAULT)) PNC_CLOCK_STAGE=6_final PNC_CLOCK_CORNER=slow \
	    $(RUN_STAGE) flow/check/clock_tree.tcl > $(CLOCK_FAULT)/clock_slow.log 2>&1 || status=$$?; \
	grep -E "worst slew|FAIL" $(CLOCK_FAULT)/clock_slow.log; \
	test $$status -ne 0 && grep -qE "^check: FAIL clock_slew: [0-9]+ pins over 60 ps at SS" $(CLOCK_FAULT)/clock_slow.log \
	    && echo "check-clock-faults: the clock check failed at SS with $(CLOCK_FAULT_GATE) as $(CLOCK_FAULT_CELL)"
	$(if $(PNC_CLOCK_SKEW_MAX),$(MAKE) --no-print-directory check-clock-skew-fault)

# A level with a skew bound (PNC_CLOCK_SKEW_MAX) must fail the clock check on
# its own final layout with a bound of 10 ps, under every skew it has had
check-clock-skew-fault: $(BUILD)/6_final.odb
	mkdir -p $(CLOCK_FAULT)
	status=0; PNC_CLOCK_SKEW_MAX=10 PNC_CLOCK_STAGE=6_final PNC_CLOCK_CORNER=slow \
	    $(RUN_STAGE) flow/check/clock_tree.tcl > $(CLOCK_FAULT)/skew_slow.log 2>&1 || status=$$?; \
	grep -E "FAIL" $(CLOCK_FAULT)/skew_slow.log; \
	test $$status -ne 0 && grep -qE "^check: FAIL core_clk_skew: .* limit 10.0 ps" $(CLOCK_FAULT)/skew_slow.log \
	    && echo "check-clock-faults: the clock check failed on a skew bound of 10 ps"

# Nothing above M7 in the GDS
# The scan must pass on the GDS and fail on a copy with one M8 box.
check-gds: $(BUILD)/6_final.gds
	$(PYTHON) flow/check/gds_layers.py --kit-lyt $(KIT)/KLayout/asap7.lyt $(BUILD)/6_final.gds
	status=0; $(PYTHON) flow/check/gds_layers.py --kit-lyt $(KIT)/KLayout/asap7.lyt \
	    --plant M8 $(BUILD)/6_final_m8.gds $(BUILD)/6_final.gds > $(BUILD)/6_final_m8.log 2>&1 || status=$$?; \
	    tail -2 $(BUILD)/6_final_m8.log; \
	    test $$status -eq 1 && echo "check-gds: the planted M8 box was caught"

# Spare cells in the final layout
# The check lists every spare and must pass on the final DEF and netlist,
# with every spare where the spare stage put it. It must fail on four
# copies, each with one fault: a spare missing from the netlist, a spare's
# output driving a net, a spare moved out of its group, and the status
# unit moved away from every group.
SPARE_CHECK = $(PYTHON) flow/check/spare_check.py
SPARE_VIEWS = --def $(1)/6_final.def --netlist $(1)/6_final.v
SPARE_FAULT_CELL := spare_g10_nand0
SPARE_FAULT_missing := $(SPARE_FAULT_CELL) is missing from the netlist
SPARE_FAULT_driven := $(SPARE_FAULT_CELL) Y drives net
SPARE_FAULT_moved := lies outside group g10
SPARE_FAULT_far := no group has register-file and status cells

check-spares: $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/2_1_spares.def
	$(SPARE_CHECK) check $(call SPARE_VIEWS,$(BUILD)) --start-def $(BUILD)/2_1_spares.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --report $(BUILD)/check/spares.txt
	for fault in missing driven moved far; do \
	    work=$(BUILD)/check/spare_fault_$$fault; \
	    $(SPARE_CHECK) plant $$fault $(call SPARE_VIEWS,$(BUILD)) --spare $(SPARE_FAULT_CELL) --out $$work || exit 1; \
	    status=0; $(SPARE_CHECK) check $(call SPARE_VIEWS,$$work) --start-def $(BUILD)/2_1_spares.def \
	        $(foreach lef,$(CELL_LEFS),--lef $(lef)) --report $$work/spares.txt > $$work/check.log 2>&1 || status=$$?; \
	    grep -E "FAIL" $$work/check.log | head -2; \
	    case $$fault in missing) says="$(SPARE_FAULT_missing)";; driven) says="$(SPARE_FAULT_driven)";; \
	        moved) says="$(SPARE_FAULT_moved)";; far) says="$(SPARE_FAULT_far)";; esac; \
	    test $$status -eq 1 && grep -qF "$$says" $$work/check.log \
	        && echo "check-spares: the check failed on the planted fault '$$fault'" || exit 1; \
	done

# Whole sign-off of the four levels
# The base (release 1.1) first, then the ECO (release 1.2), the compact
# derivative (release 1.3) and the speed grade (release 1.4), each after the
# project's checks on its layout; one sign-off runs at a time. signoff-level
# signs off the level that LEVEL names.
COMPACT = $(MAKE) --no-print-directory LEVEL=pnc_compact
FAST = $(MAKE) --no-print-directory LEVEL=pnc_fast
LP = $(MAKE) --no-print-directory LEVEL=pnc_lp
FIVE = $(MAKE) --no-print-directory LEVEL=pnc_5tap

signoff: signoff-base signoff-eco1 signoff-compact signoff-fast signoff-lp signoff-5tap

signoff-base: signoff-level

signoff-level: $(BUILD)/6_final.gds $(POWER_FEED) check-final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS)

signoff-compact:
	$(COMPACT) signoff-level

signoff-fast:
	$(FAST) signoff-level

signoff-lp:
	$(LP) signoff-level

signoff-5tap:
	$(FIVE) signoff-level

signoff-eco1: $(ECO_BUILD)/7_eco1.gds $(ECO_BUILD)/reference/pnc.v signoff/pnc_power.toml check-eco1
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(THREADS)

# Sign-off's early checks on the placed DEF
early: $(BUILD)/4_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def --out $(SIGNOFF_OUT)-early

# The project's own checks on the placed design
# A level with a pin reference (the speed grade) must have the reference's
# pins, each on its edge, layer and place.
check-floorplan: $(BUILD)/2_scan.odb $(BUILD)/4_place.odb $(PIN_REFERENCE) $(PIN_ORDER_REFERENCE)
	$(RUN_STAGE) flow/check/floorplan.tcl
	$(RUN_STAGE) flow/check/placement.tcl
	$(if $(PIN_REFERENCE),$(PYTHON) flow/check/pin_order.py $(BUILD)/1_floorplan.def --compare $(PIN_REFERENCE))
	$(if $(PIN_ORDER_REFERENCE),$(PYTHON) flow/check/pin_order.py $(BUILD)/1_floorplan.def --compare-order $(PIN_ORDER_REFERENCE))

# Freeze a level's pins (PIN_FREEZE_SOURCE set)
# The floorplan is built once in a folder of its own with the source's pins
# moved onto the level's die, and its die and pins are written to the
# level's reference (PIN_REFERENCE), which is committed.
PIN_FREEZE := $(BUILD)/freeze

freeze-pins: $(BUILD)/synth/pnc.v $(PIN_FREEZE_SOURCE)
	@test -n "$(PIN_FREEZE_SOURCE)" || { echo "freeze-pins: level $(LEVEL) takes no frozen pins"; exit 1; }
	rm -rf $(PIN_FREEZE)
	mkdir -p $(PIN_FREEZE)
	PNC_PIN_SCRIPT= PNC_RESULTS=$(abspath $(PIN_FREEZE)) $(RUN_STAGE) flow/floorplan.tcl > $(PIN_FREEZE)/die.log 2>&1 \
	    || { tail -20 $(PIN_FREEZE)/die.log; exit 1; }
	$(PYTHON) flow/check/pin_order.py $(PIN_FREEZE_SOURCE) --place-script $(PIN_FREEZE)/pins.tcl \
	    --onto $$(sed -n 's/^floorplan: die \([0-9.]*\) x \([0-9.]*\) um.*/\1 \2/p' $(PIN_FREEZE)/die.log)
	PNC_PIN_SCRIPT=$(abspath $(PIN_FREEZE))/pins.tcl PNC_RESULTS=$(abspath $(PIN_FREEZE)) \
	    $(RUN_STAGE) flow/floorplan.tcl > $(PIN_FREEZE)/1_floorplan.log 2>&1 || { tail -20 $(PIN_FREEZE)/1_floorplan.log; exit 1; }
	grep "floorplan: die\|pins taken" $(PIN_FREEZE)/1_floorplan.log
	$(PYTHON) flow/check/pin_order.py $(PIN_FREEZE)/1_floorplan.def --compare-order $(PIN_FREEZE_SOURCE)
	$(PYTHON) flow/check/pin_order.py $(PIN_FREEZE)/1_floorplan.def --freeze $(PIN_REFERENCE)

# The floorplan check on two faults
# A copy with the east macro moved FAULT_SHIFT um east (1 um past the core's
# east edge where the level closes its row there) must fail as past the core,
# and the level's own floorplan with a die-area bound under its die must
# fail the die-area check.
FLOORPLAN_FAULT := $(BUILD)/check/floorplan_fault
FAULT_MACRO := u_o1.u_ram
FAULT_SHIFT ?= 1.0

check-floorplan-faults: $(BUILD)/2_scan.odb
	mkdir -p $(FLOORPLAN_FAULT)
	PNC_FAULT=$(abspath $(FLOORPLAN_FAULT)) PNC_FAULT_MACRO=$(FAULT_MACRO) PNC_FAULT_SHIFT=$(FAULT_SHIFT) \
	    $(RUN_STAGE) flow/check/move_macro.tcl > $(FLOORPLAN_FAULT)/move.log 2>&1 || { tail -5 $(FLOORPLAN_FAULT)/move.log; exit 1; }
	status=0; PNC_RESULTS=$(abspath $(FLOORPLAN_FAULT)) $(RUN_STAGE) flow/check/floorplan.tcl \
	    > $(FLOORPLAN_FAULT)/moved.log 2>&1 || status=$$?; \
	grep "FAIL" $(FLOORPLAN_FAULT)/moved.log; \
	test $$status -eq 1 && grep -qF "$(FAULT_MACRO) reaches past the core" $(FLOORPLAN_FAULT)/moved.log \
	    && echo "check-floorplan-faults: the check failed on $(FAULT_MACRO) moved $(FAULT_SHIFT) um east"
	status=0; PNC_DIE_AREA_MAX=1000.0 $(RUN_STAGE) flow/check/floorplan.tcl > $(FLOORPLAN_FAULT)/area.log 2>&1 || status=$$?; \
	grep "FAIL" $(FLOORPLAN_FAULT)/area.log; \
	test $$status -eq 1 && grep -qF "FAIL die_area" $(FLOORPLAN_FAULT)/area.log \
	    && echo "check-floorplan-faults: the check failed on a die-area bound of 1,000 um2"
	$(if $(PNC_UTILIZATION_MAX),$(MAKE) --no-print-directory check-floorplan-grown)
	$(if $(PIN_FREEZE_SOURCE),$(MAKE) --no-print-directory check-floorplan-frozen)

# A level with a frozen die and pins must fail the comparison on a copy of
# its floorplan with one pin moved one track, and on one with the die one
# row taller
FLOORPLAN_FROZEN := $(BUILD)/check/floorplan_frozen
FROZEN_FAULT_PIN := s_coef_tdata[0]

check-floorplan-frozen: $(BUILD)/1_floorplan.def $(PIN_REFERENCE)
	mkdir -p $(FLOORPLAN_FROZEN)
	awk -v pin='$(FROZEN_FAULT_PIN)' '$$1 == "-" && $$2 == pin { moved = 1 } \
	    moved && $$1 == "+" && $$2 == "PLACED" { $$4 += 48; moved = 0; $$0 = "        " $$0 } { print }' \
	    $(BUILD)/1_floorplan.def > $(FLOORPLAN_FROZEN)/pin_moved.def
	status=0; $(PYTHON) flow/check/pin_order.py $(FLOORPLAN_FROZEN)/pin_moved.def --compare $(PIN_REFERENCE) \
	    > $(FLOORPLAN_FROZEN)/pin_moved.log 2>&1 || status=$$?; \
	grep "FAIL" $(FLOORPLAN_FROZEN)/pin_moved.log; \
	test $$status -eq 1 && grep -qF "FAIL $(FROZEN_FAULT_PIN) (" $(FLOORPLAN_FROZEN)/pin_moved.log \
	    && echo "check-floorplan-faults: the pin check failed on $(FROZEN_FAULT_PIN) moved one track"
	awk '$$1 == "DIEAREA" { $$8 += 270 } { print }' $(BUILD)/1_floorplan.def > $(FLOORPLAN_FROZEN)/die_taller.def
	status=0; $(PYTHON) flow/check/pin_order.py $(FLOORPLAN_FROZEN)/die_taller.def --compare $(PIN_REFERENCE) \
	    > $(FLOORPLAN_FROZEN)/die_taller.log 2>&1 || status=$$?; \
	grep "FAIL" $(FLOORPLAN_FROZEN)/die_taller.log; \
	test $$status -eq 1 && grep -qF "FAIL die" $(FLOORPLAN_FROZEN)/die_taller.log \
	    && echo "check-floorplan-faults: the pin check failed on the die one row taller"

# A level with an upper utilization bound must fail on a netlist one point
# over it
FLOORPLAN_GROWN := $(BUILD)/check/floorplan_grown

check-floorplan-grown: $(BUILD)/2_scan.odb
	mkdir -p $(FLOORPLAN_GROWN)
	PNC_FAULT=$(abspath $(FLOORPLAN_GROWN)) PNC_FAULT_UTILIZATION=$(PNC_UTILIZATION_MAX) \
	    $(RUN_STAGE) flow/check/grow_netlist.tcl > $(FLOORPLAN_GROWN)/grow.log 2>&1 || { tail -5 $(FLOORPLAN_GROWN)/grow.log; exit 1; }
	grep "^grow_netlist:" $(FLOORPLAN_GROWN)/grow.log
	status=0; PNC_RESULTS=$(abspath $(FLOORPLAN_GROWN)) $(RUN_STAGE) flow/check/floorplan.tcl \
	    > $(FLOORPLAN_GROWN)/check.log 2>&1 || status=$$?; \
	grep "FAIL" $(FLOORPLAN_GROWN)/check.log; \
	test $$status -eq 1 && grep -qF "FAIL utilization" $(FLOORPLAN_GROWN)/check.log \
	    && echo "check-floorplan-faults: the check failed on a netlist over the $(PNC_UTILIZATION_MAX)% bound"

# Stack test, failing on a LEF above M7
test-stack: $(STACK)
	STACK_DIR=$(KIT_BUILD) $(PYTHON) -m pytest -q tests/test_stack.py

# Reference model tests: release 1.1's model and the two mended copies'
test-model: base-src eco-src
	$(PYTHON) -m pytest -q -p no:cacheprovider model
	cd $(BASE_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# Sign-off's function checks: lock, design.json, the bench on the RTL,
# coverage and mutants
FUNCTION_OUT ?= build/signoff-function
function: base-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT) -j $(THREADS)

# The idle-gap cases fail, each alone, on the block without the mend
gap-prefail: base-src
	bash tests/gap/prefail.sh $(BASE_SRC) build/gap_prefail

# Proofs that mutants 6 and 25 change no output, each beside a comparison
# where its proof must fail
mutant-proofs:
	bash tests/mutants/prove.sh $(BUILD)/mutants

# Cycle figures of the interface document and the specification, measured
# on the RTL of release 1.2 (three taps) and release 1.6 (five taps). They
# print what they see and hold no expected value; a wait that never ends
# fails the run.
probe: eco-src five-tap-src
	bash tests/probe/run.sh pnc_eco1 pnc_5tap

probe-slot: eco-src five-tap-src
	bash tests/probe_slot/run.sh

# Every control output known after the shortest reset
# The compact derivative runs it on its patched copy of the sources.
XCHECK_ROOT ?= .

xcheck: $(SYNTH_SOURCES)
	XCHECK_BUILD=$(abspath $(BUILD))/xcheck XCHECK_SIMULATOR=$(abspath tools/fourstate_sim.sh) \
	    bash $(XCHECK_ROOT)/tests/xcheck/run.sh

# Flush every scan chain of the placed and of the final netlist
scan-flush: $(BUILD)/4_place.odb
	$(PYTHON) flow/check/scan_flush.py --db $(BUILD)/4_place.odb --work $(BUILD)/check/scan_flush

scan-flush-final: $(BUILD)/6_final.v
	$(PYTHON) flow/check/scan_flush.py --netlist $(BUILD)/6_final.v --work $(BUILD)/check/scan_flush_final

# Setup paths by unit, the three port paths and the loops of the speed
# grade's review (SG-1, SG-2) at SS, on the stage that PATHS_STAGE names
PATHS_STAGE ?= 6_final

grade-paths: $(BUILD)/$(PATHS_STAGE).odb
	mkdir -p $(BUILD)/check
	PNC_PATHS_STAGE=$(PATHS_STAGE) PNC_PATHS_OUT=$(abspath $(BUILD))/check/paths_$(PATHS_STAGE).txt \
	    $(RUN_STAGE) flow/check/grade_paths.tcl > $(BUILD)/check/paths_$(PATHS_STAGE).log 2>&1 \
	    || { tail -20 $(BUILD)/check/paths_$(PATHS_STAGE).log; exit 1; }
	grep "^paths:" $(BUILD)/check/paths_$(PATHS_STAGE).log

# Idle over full-load standard-cell power on the final netlist and SPEF
idle-power: $(BUILD)/6_final.v $(BUILD)/6_final.spef $(STACK)
	$(PYTHON) flow/check/idle_power.py --netlist $(BUILD)/6_final.v --spef $(BUILD)/6_final.spef \
	    $(if $(DESIGN_JSON),--design $(DESIGN_JSON)) --sdc $(SDC_FUNC) $(IDLE_LINE_RATE) $(IDLE_TARGET) --work $(BUILD)/check/idle_power

# The idle target must fail on the final netlist with one macro gate's
# enable tied high: that macro's clock pin then draws at every edge. Only a
# level with an idle target (IDLE_TARGET) runs it.
IDLE_FAULT_GATE ?= u_o0.u_gate.u_icg

idle-power-faults: $(BUILD)/6_final.v $(BUILD)/6_final.spef $(STACK)
	@test -n "$(IDLE_TARGET)" || { echo "idle-power-faults: level $(LEVEL) has no idle target"; exit 1; }
	mkdir -p $(BUILD)/check/idle_power_fault
	$(PYTHON) flow/check/tie_enable.py $(BUILD)/6_final.v '$(IDLE_FAULT_GATE)' > $(BUILD)/check/idle_power_fault/pnc.v
	! $(PYTHON) flow/check/idle_power.py --netlist $(BUILD)/check/idle_power_fault/pnc.v --spef $(BUILD)/6_final.spef \
	    $(if $(DESIGN_JSON),--design $(DESIGN_JSON)) --sdc $(SDC_FUNC) $(IDLE_TARGET) \
	    --work $(BUILD)/check/idle_power_fault > $(BUILD)/check/idle_power_fault/check.log 2>&1
	grep -E "^idle_power: (idle |  *idle )" $(BUILD)/check/idle_power_fault/check.log
	grep -q "^IDLE POWER FAIL" $(BUILD)/check/idle_power_fault/check.log \
	    && grep -qE "^idle_power: idle power of standard cells and macros .* \(limit" $(BUILD)/check/idle_power_fault/check.log \
	    && echo "idle-power-faults: the idle target failed with $(IDLE_FAULT_GATE)'s enable tied high"

# Equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/4_place.odb
	$(PROVE_EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/4_place.odb $(BUILD)/synth/hints $(RTL)

# Hand-off views for chip integration
# Each timing model is written in a layout session of its own corner. The
# views land in $(HANDOFF), the sessions' logs and the SDC for the models in
# its work folder. The constraints, the trial top level and the fault runs
# follow as targets of their own, so that each can be run again alone.
# Release 1.2 hands off the ECO's layout; HANDOFF_BUILD=$(BUILD)
# HANDOFF_STAGE=6_final gives release 1.1's views. make handoff also builds
# the compact derivative's views (release 1.3) in its own build folder.
HANDOFF_BUILD ?= $(ECO_BUILD)
HANDOFF_STAGE ?= 7_eco1
HANDOFF_FINAL := $(HANDOFF_BUILD)/$(HANDOFF_STAGE)
HANDOFF := $(HANDOFF_BUILD)/handoff
TRIAL := $(HANDOFF)/trial
FAULTS := $(HANDOFF)/faults
HANDOFF_VIEWS := pnc.gds pnc.lef pnc_ss.lib pnc_tt.lib pnc_ff.lib pnc.v pnc_ss.spef pnc_ff.spef \
                 pnc_func.sdc pnc_shift.sdc pnc_pins.csv
export PNC_HANDOFF := $(abspath $(HANDOFF))
export PNC_TRIAL := $(abspath $(TRIAL))
export PNC_SDC_SHIFT := $(abspath $(SDC_SHIFT))
HANDOFF_RUN = PNC_RESULTS=$(abspath $(HANDOFF_BUILD)) PNC_FINAL_STAGE=$(HANDOFF_STAGE) $(RUN_STAGE)

ifeq ($(LEVEL),pnc)
handoff: handoff-level handoff-compact handoff-fast handoff-lp handoff-5tap
else
handoff: handoff-level
endif

handoff-compact:
	$(COMPACT) handoff-level

handoff-fast:
	$(FAST) handoff-level

handoff-lp:
	$(LP) handoff-level

handoff-5tap:
	$(FIVE) handoff-level

handoff-level: $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).def $(HANDOFF_FINAL).v $(HANDOFF_FINAL).spef $(HANDOFF_FINAL).gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	$(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF)/work/handoff.log 2>&1 || { tail -20 $(HANDOFF)/work/handoff.log; exit 1; }
	grep "^handoff:" $(HANDOFF)/work/handoff.log
	for corner in slow typical fast; do \
	    PNC_HANDOFF_CORNER=$$corner $(HANDOFF_RUN) flow/handoff_timing.tcl \
	        > $(HANDOFF)/work/timing_$$corner.log 2>&1; status=$$?; \
	    grep "^handoff:" $(HANDOFF)/work/timing_$$corner.log; \
	    test $$status -eq 0 || { tail -20 $(HANDOFF)/work/timing_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/check/pin_order.py $(HANDOFF_FINAL).def --out $(HANDOFF)/pnc_pins.csv
	# Each part runs even when an earlier one fails, so that one miss hides
	# no other; the target fails at the end if any part failed.
	failed=""; \
	for part in handoff-sdc handoff-trial handoff-faults handoff-base; do \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF)/$$view || { echo "handoff: $$view is missing or empty"; failed="$$failed $$view"; continue; }; \
	    echo "handoff: $$view, $$(wc -c < $(HANDOFF)/$$view) bytes"; \
	done; \
	test -z "$$failed" || { echo "handoff: FAIL in$$failed"; exit 1; }

# Constraints that read with the views alone
# Each mode's SDC is written from the flow's at SS, with the reference
# registers of the port budgets resolved there. Read back with the netlist
# and parasitics alone, it must give every port the slack of the flow's SDC:
# the same at SS (within 0.001 ps of rounding). At FF the flow's SDC
# resolves the registers nearest the mean arrival at FF instead, so a port's
# slack may differ by as much as the two registers' arrivals differ at FF,
# which the FF session measures and writes as the tolerance.
SDC_MATCH_slow := 0.001
SDC_MATCH_fast = $$(cat $(HANDOFF)/work/sdc_tolerance_$${mode}_fast.txt)

handoff-sdc:
	for mode in func shift; do \
	    for corner in slow fast; do \
	        PNC_HANDOFF_MODE=$$mode PNC_HANDOFF_CORNER=$$corner $(TIME_VIEWS) flow/handoff_sdc.tcl \
	            > $(HANDOFF)/work/sdc_$${mode}_$$corner.log 2>&1; status=$$?; \
	        grep -E "^(handoff|check):" $(HANDOFF)/work/sdc_$${mode}_$$corner.log; \
	        test $$status -eq 0 || { tail -20 $(HANDOFF)/work/sdc_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	for mode in func shift; do \
	    for corner in slow fast; do \
	        log=$(HANDOFF)/work/views_$${mode}_$$corner.log; \
	        PNC_HANDOFF_MODE=$$mode PNC_HANDOFF_CORNER=$$corner $(TIME_VIEWS) flow/check/handoff_sdc.tcl \
	            > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        grep "^views:" $$log; \
	        if sed -n '/^views: reading/,/^views: read /p' $$log | grep -E "Warning|Error"; then \
	            echo "handoff-sdc: pnc_$$mode.sdc does not read cleanly"; exit 1; \
	        fi; \
	        $(PYTHON) flow/check/handoff_compare.py slack --label "$$mode at $$corner" \
	            --flow $(HANDOFF)/work/slack_$${mode}_$${corner}_flow.tsv \
	            --views $(HANDOFF)/work/slack_$${mode}_$${corner}_views.tsv \
	            --tolerance $$(test $$corner = slow && echo $(SDC_MATCH_slow) || echo $(SDC_MATCH_fast)) || exit 1; \
	    done; \
	done

# Trial top level on the abstract and the timing models
# The abstract must match the final DEF. One pnc with a register on each
# port is placed, its clock trees built and its port nets routed from the
# views alone, and the models are timed in it at SS and FF. Each model's
# setup, hold and clock-to-output must equal the block's own timing at the
# trial's slews and loads within MODEL_MATCH. The input hold range, which
# the integration notes give, is read from each model at the trial's slews.
MODEL_MATCH := 3.0

handoff-trial:
	$(PYTHON) flow/check/abstract.py $(HANDOFF)/pnc.lef $(HANDOFF_FINAL).def
	rm -rf $(TRIAL)
	mkdir -p $(TRIAL)
	$(PYTHON) flow/trial_netlist.py $(HANDOFF)/pnc.v --out $(TRIAL)/pnc_trial.v
	PNC_TRIAL_LEF=$(PNC_HANDOFF)/pnc.lef $(RUN_STAGE) flow/trial.tcl > $(TRIAL)/trial.log 2>&1; status=$$?; \
	    grep -E "^(trial|check):" $(TRIAL)/trial.log; \
	    test $$status -eq 0 || { tail -20 $(TRIAL)/trial.log; exit 1; }
	failed=0; for corner in slow fast; do \
	    view=$$(test $$corner = slow && echo ss || echo ff); \
	    PNC_HANDOFF_CORNER=$$corner PNC_TRIAL_MODEL=$(PNC_HANDOFF)/pnc_$$view.lib PNC_TRIAL_OUT=$(PNC_TRIAL) \
	        $(TIME_VIEWS) flow/check/trial_timing.tcl > $(TRIAL)/timing_$$corner.log 2>&1; status=$$?; \
	    grep -E "^(trial|check):" $(TRIAL)/timing_$$corner.log; \
	    test $$status -eq 0 || { tail -20 $(TRIAL)/timing_$$corner.log; exit 1; }; \
	    PNC_HANDOFF_CORNER=$$corner $(HANDOFF_RUN) flow/handoff_ports.tcl > $(TRIAL)/ports_$$corner.log 2>&1 \
	        || { tail -20 $(TRIAL)/ports_$$corner.log; exit 1; }; \
	    grep "^handoff:" $(TRIAL)/ports_$$corner.log; \
	    $(PYTHON) flow/check/handoff_compare.py model --label $$view --tolerance $(MODEL_MATCH) \
	        --block $(TRIAL)/block_$$view.tsv --model $(TRIAL)/model_$$view.tsv \
	        --table $(TRIAL)/model_check_$$view.rst || failed=1; \
	    $(PYTHON) flow/check/hold_range.py $(HANDOFF)/pnc_$$view.lib --conditions $(TRIAL)/conditions_$$view.tcl \
	        --figures $(TRIAL)/model_$$view.tsv > $(TRIAL)/hold_range_$$view.txt || { cat $(TRIAL)/hold_range_$$view.txt; exit 1; }; \
	    grep "input hold" $(TRIAL)/hold_range_$$view.txt; \
	done; \
	test $$failed -eq 0 || { echo "handoff-trial: a model check failed"; exit 1; }

# The ECO's abstract and pin order against the base's
# A metal-only ECO leaves the block's outline, pins and blocked layers as
# they were, so release 1.2's LEF and pin order must equal release 1.1's.
# The speed grade takes release 1.2's slot, so its LEF and pin order must
# equal them too. The base's are written again from its database into a
# folder of their own. The compact derivative's outline and pins differ from
# the base's by design.
BASE_HANDOFF := $(HANDOFF)/base
HANDOFF_COMPARE_BASE ?= yes
HANDOFF_BASE_BUILD ?= $(BUILD)

handoff-base: $(HANDOFF_BASE_BUILD)/6_final.odb $(HANDOFF_BASE_BUILD)/6_final.def
	@if [ "$(HANDOFF_COMPARE_BASE)" = no ]; then echo "handoff-base: level $(LEVEL) has an outline of its own"; exit 0; fi; \
	if [ "$(HANDOFF_FINAL)" = "$(HANDOFF_BASE_BUILD)/6_final" ]; then echo "handoff-base: the views are the base's"; exit 0; fi; \
	rm -rf $(BASE_HANDOFF); mkdir -p $(BASE_HANDOFF)/work; \
	PNC_HANDOFF=$(abspath $(BASE_HANDOFF)) PNC_RESULTS=$(abspath $(HANDOFF_BASE_BUILD)) PNC_FINAL_STAGE=6_final \
	    PNC_SDC=$(abspath flow/constraints/pnc_func.sdc) $(RUN_STAGE) flow/handoff.tcl > $(BASE_HANDOFF)/work/handoff.log 2>&1 \
	    || { tail -20 $(BASE_HANDOFF)/work/handoff.log; exit 1; }; \
	rm -f $(BASE_HANDOFF)/pnc.gds $(BASE_HANDOFF)/pnc_*.spef $(BASE_HANDOFF)/pnc.v; \
	$(PYTHON) flow/check/pin_order.py $(HANDOFF_BASE_BUILD)/6_final.def --out $(BASE_HANDOFF)/pnc_pins.csv; \
	for view in pnc.lef pnc_pins.csv; do \
	    cmp -s $(HANDOFF)/$$view $(BASE_HANDOFF)/$$view \
	        && echo "handoff-base: $$view equals release 1.1's" \
	        || { echo "handoff-base: $$view differs from release 1.1's"; exit 1; }; \
	done

# The trial's checks on broken views
# A copy of the abstract without one pin must fail the comparison with the
# DEF and the trial's pin check; a copy of the SS model without that pin's
# setup arc must fail the model check. Each run must fail for that reason.
FAULT_PIN := s_sym_tdata[0]

handoff-faults:
	rm -rf $(FAULTS)
	mkdir -p $(FAULTS)/trial
	$(PYTHON) flow/check/break_view.py $(HANDOFF)/pnc.lef --pin '$(FAULT_PIN)' --out $(FAULTS)/pnc.lef
	status=0; $(PYTHON) flow/check/abstract.py $(FAULTS)/pnc.lef $(HANDOFF_FINAL).def \
	    > $(FAULTS)/abstract.log 2>&1 || status=$$?; \
	    grep "FAIL" $(FAULTS)/abstract.log; \
	    test $$status -eq 1 && grep -qF "lacks the pins $(FAULT_PIN)" $(FAULTS)/abstract.log \
	    && echo "handoff-faults: the abstract check failed on the LEF without $(FAULT_PIN)"
	cp $(TRIAL)/pnc_trial.v $(FAULTS)/trial/
	status=0; PNC_TRIAL=$(abspath $(FAULTS))/trial PNC_TRIAL_LEF=$(abspath $(FAULTS))/pnc.lef \
	    $(RUN_STAGE) flow/trial.tcl > $(FAULTS)/trial.log 2>&1 || status=$$?; \
	    grep "FAIL" $(FAULTS)/trial.log; \
	    test $$status -ne 0 && grep -qF "FAIL trial pins: only in one of abstract and model: $(FAULT_PIN)" \
	    $(FAULTS)/trial.log && echo "handoff-faults: the trial failed on the LEF without $(FAULT_PIN)"
	$(PYTHON) flow/check/break_view.py $(HANDOFF)/pnc_ss.lib --pin '$(FAULT_PIN)' --timing-type setup_rising \
	    --out $(FAULTS)/pnc_ss.lib
	PNC_HANDOFF_CORNER=slow PNC_TRIAL_MODEL=$(abspath $(FAULTS))/pnc_ss.lib PNC_TRIAL_OUT=$(abspath $(FAULTS)) \
	    $(TIME_VIEWS) flow/check/trial_timing.tcl > $(FAULTS)/timing_slow.log 2>&1 \
	    || { tail -20 $(FAULTS)/timing_slow.log; exit 1; }
	status=0; $(PYTHON) flow/check/handoff_compare.py model --label "ss, model without one arc" \
	    --tolerance $(MODEL_MATCH) --block $(TRIAL)/block_ss.tsv --model $(FAULTS)/model_ss.tsv \
	    --table $(FAULTS)/model_check_ss.rst > $(FAULTS)/model.log 2>&1 || status=$$?; \
	    grep "FAIL" $(FAULTS)/model.log; \
	    test $$status -eq 1 && grep -qF "$(FAULT_PIN) setup core_clk rise: the block has a path, the model no arc" \
	    $(FAULTS)/model.log && echo "handoff-faults: the model check failed on the SS model without one arc"

# Release 1.2: NO_CONVERGE by a metal-only ECO on the 1.1 base
# The base above stays release 1.1's and rebuilds its database exactly. The
# RTL, model and bench changes are one patch, applied to a copy (eco/eco.mk);
# the patched RTL, synthesized with the base's script, is the ECO's
# reference netlist. The ECO stage works on the base's routed database.
ECO_DESIGN := eco/design.json
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SIGNOFF_CONFIG ?= signoff/pnc_eco1.toml
ECO_SIGNOFF_OUT ?= build/signoff-eco1
include eco/gap.mk
include eco/eco.mk
LP_DESIGN := flow/pnc_lp_design.json
LP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
include eco/lp.mk
FIVE_TAP_DESIGN := flow/pnc_5tap_design.json
FIVE_TAP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FIVE_TAP_DESIGN)"))["files"]))')
include eco/five_tap.mk
include eco/eco1_reference.mk
include eco/gds_xor.mk

.PHONY: eco1-synth eco1 eco1-gds eco1-picture check-eco1-cones check-eco1 check-eco1-placement check-eco1-clock check-eco1-gds \
        check-eco1-spares scan-flush-eco1 idle-power-eco1 signoff-base signoff-eco1

# Synthesis of the patched RTL, the ECO level's files.synth
eco1-synth: $(ECO_BUILD)/synth/pnc.v

$(ECO_BUILD)/synth/synth.hash: $(STACK) eco-src FORCE
	@mkdir -p $(ECO_BUILD)/synth
	@$(STAMP) $@ tools/synth.tcl $(ECO_RTL) $(SDC_FUNC) /opt/signoff/sdc.tcl $(STACK)

$(ECO_BUILD)/synth/pnc.v: $(ECO_BUILD)/synth/synth.hash
	$(SYNTHESIZE) $(ECO_BUILD)/synth $(SDC_FUNC) $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(ECO_BUILD)/synth/synth.log
	$(PYTHON) flow/check/cell_count.py $@ --lef $(KIT)/lef | tee $(ECO_BUILD)/synth/cell_count.txt
	@echo "eco1-synth: $$(grep -m1 -i 'total' $(ECO_BUILD)/synth/cell_count.txt) (release 1.2);" \
	    "$$(grep -m1 -i 'total' $(BUILD)/synth/cell_count.txt) (release 1.1)"

# The ECO stage on the base's routed database
# flow/eco1_plan.py maps the change onto spares and finds its inputs in the
# 1.1 netlist; flow/eco1.tcl connects them, routes the touched nets and
# writes the views. Only wiring changes.
eco1: $(ECO_BUILD)/7_eco1.def

$(ECO_BUILD)/7_eco1.hash: $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ flow/eco1.tcl flow/eco1_plan.py flow/check/scan_flush.py flow/def_file.py flow/timing.tcl $(SETUP) \
	    $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef $(SDC_FUNC)

$(ECO_BUILD)/7_eco1.odb $(ECO_BUILD)/7_eco1.def $(ECO_BUILD)/7_eco1.v $(ECO_BUILD)/7_eco1.spef \
$(ECO_BUILD)/7_eco1_spares.csv &: $(ECO_BUILD)/7_eco1.hash
	$(PYTHON) flow/eco1_plan.py --netlist $(BUILD)/6_final.v --def $(BUILD)/6_final.def --lib-dir $(LIB_DIR) \
	    --out $(ECO_BUILD)/eco1_plan.tcl --report $(ECO_BUILD)/eco1_plan.txt
	PNC_RESULTS=$(abspath $(ECO_BUILD)) PNC_ECO_BASE=$(abspath $(BUILD)) PNC_ECO_PLAN=$(abspath $(ECO_BUILD))/eco1_plan.tcl \
	    $(RUN_STAGE) flow/eco1.tcl > $(ECO_BUILD)/7_eco1.log 2>&1 || { tail -20 $(ECO_BUILD)/7_eco1.log; exit 1; }
	grep -E "^eco1:" $(ECO_BUILD)/7_eco1.log

eco1-gds: $(ECO_BUILD)/7_eco1.gds

$(ECO_BUILD)/7_eco1.gds: $(ECO_BUILD)/7_eco1.def flow/gds.py $(KIT_BUILD)/asap7_7m.lyt
	$(PYTHON) flow/gds.py --def $(ECO_BUILD)/7_eco1.def --lyt $(KIT_BUILD)/asap7_7m.lyt \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --allow-empty 'fakeram.*' --top pnc --out $@

# Picture of the ECO: the used spares and the new nets over the layout
eco1-picture: $(ECO_BUILD)/7_eco1.def $(ECO_BUILD)/7_eco1_spares.csv
	mkdir -p $(ECO_BUILD)/pictures
	PNC_DEF=$(abspath $(ECO_BUILD))/7_eco1.def PNC_ECO_SPARES=$(abspath $(ECO_BUILD))/7_eco1_spares.csv \
	    PNC_PICTURE=$(abspath $(ECO_BUILD))/pictures/eco1.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui flow/check/eco_picture.tcl > $(ECO_BUILD)/pictures/eco1.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/pictures/eco1.log; exit 1; }
	grep "^eco_picture:" $(ECO_BUILD)/pictures/eco1.log

# The project's checks on the ECO layout
check-eco1-placement: $(ECO_BUILD)/7_eco1.odb
	PNC_RESULTS=$(abspath $(ECO_BUILD)) PNC_CHECK_STAGE=7_eco1 $(RUN_STAGE) flow/check/placement.tcl

check-eco1-clock: $(ECO_BUILD)/7_eco1.odb
	for corner in typical slow fast; do \
	    PNC_RESULTS=$(abspath $(ECO_BUILD)) PNC_CLOCK_STAGE=7_eco1 PNC_CLOCK_CORNER=$$corner \
	        $(RUN_STAGE) flow/check/clock_tree.tcl > $(ECO_BUILD)/clock_$$corner.log 2>&1; status=$$?; \
	    grep -E "^(clock|check):" $(ECO_BUILD)/clock_$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done

check-eco1-gds: $(ECO_BUILD)/7_eco1.gds
	$(PYTHON) flow/check/gds_layers.py --kit-lyt $(KIT)/KLayout/asap7.lyt $(ECO_BUILD)/7_eco1.gds

# Spares after the ECO
# The used spares keep their place and cell and are connected; every other
# spare keeps the plan. The check must fail on a copy with one unused spare
# moved out of its group.
ECO_SPARE_FAULT_CELL := spare_g00_nand0
ECO_SPARE_VIEWS = --def $(1)/7_eco1.def --netlist $(1)/7_eco1.v --used $(ECO_BUILD)/7_eco1_spares.csv

check-eco1-spares: $(ECO_BUILD)/7_eco1.def $(ECO_BUILD)/7_eco1.v $(ECO_BUILD)/7_eco1_spares.csv $(BUILD)/2_1_spares.def
	! grep -q "^$(ECO_SPARE_FAULT_CELL)," $(ECO_BUILD)/7_eco1_spares.csv
	for flop in $$(grep -E "^[^#].*,SDFH" $(ECO_BUILD)/7_eco1_spares.csv | cut -d, -f1); do \
	    grep -q "^except = .*\"$$flop\"" $(ECO_SIGNOFF_CONFIG) \
	        || { echo "check-eco1-spares: $$flop is clocked by the ECO but not excepted in $(ECO_SIGNOFF_CONFIG)"; exit 1; }; \
	done
	$(SPARE_CHECK) check $(call ECO_SPARE_VIEWS,$(ECO_BUILD)) --start-def $(BUILD)/2_1_spares.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --report $(ECO_BUILD)/check/spares.txt
	work=$(ECO_BUILD)/check/spare_fault_moved; \
	$(SPARE_CHECK) plant moved --def $(ECO_BUILD)/7_eco1.def --netlist $(ECO_BUILD)/7_eco1.v \
	    --spare $(ECO_SPARE_FAULT_CELL) --out $$work || exit 1; \
	status=0; $(SPARE_CHECK) check $(call ECO_SPARE_VIEWS,$$work) --start-def $(BUILD)/2_1_spares.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --report $$work/spares.txt > $$work/check.log 2>&1 || status=$$?; \
	grep -E "FAIL" $$work/check.log | head -2; \
	test $$status -eq 1 && grep -qF "$(ECO_SPARE_FAULT_CELL) at" $$work/check.log \
	    && grep -qF "lies outside group g00" $$work/check.log \
	    && echo "check-eco1-spares: the check failed on the unused spare $(ECO_SPARE_FAULT_CELL) moved"

# Fan-in cones against 1.1
# Only the registers that the change names may have a new next-state cone.
# The check must fail on a copy with one gate changed in a lane register's
# cone. The units named here are those whose RTL the patch changes. (Its
# --undecided option held the registers that sign-off's equivalence check
# once left undecided to their 1.1 cones; on the incremental reference
# netlist every point is proved.)
ECO_CONE_CHECK = $(PYTHON) flow/check/eco1_cones.py check --base $(BUILD)/6_final.v --lib-dir $(LIB_DIR) \
    --expect 'u_regs.s_axi_rdata[4]' --expect u_regs.irq \
    $$(grep ",SDFH" $(ECO_BUILD)/7_eco1_spares.csv | cut -d, -f1 | sed 's/^/--expect /') \
    --patched-unit u_regs --patched-unit u_seq --patched-unit u_status
ECO_CONE_FAULT_REGISTER := u_lane.gradient_ii[2][10]

check-eco1-cones: $(ECO_BUILD)/7_eco1.v $(BUILD)/6_final.v $(ECO_BUILD)/7_eco1_spares.csv
	$(ECO_CONE_CHECK) --eco $(ECO_BUILD)/7_eco1.v
	mkdir -p $(ECO_BUILD)/check/cones_fault
	$(PYTHON) flow/check/eco1_cones.py plant --eco $(ECO_BUILD)/7_eco1.v --register '$(ECO_CONE_FAULT_REGISTER)' \
	    --out $(ECO_BUILD)/check/cones_fault/7_eco1.v --lib-dir $(LIB_DIR)
	status=0; $(ECO_CONE_CHECK) --eco $(ECO_BUILD)/check/cones_fault/7_eco1.v \
	    > $(ECO_BUILD)/check/cones_fault/check.log 2>&1 || status=$$?; \
	grep FAIL $(ECO_BUILD)/check/cones_fault/check.log | head -2; \
	test $$status -eq 1 && grep -qF "cones changed that the ECO does not name" $(ECO_BUILD)/check/cones_fault/check.log \
	    && echo "check-eco1-cones: the check failed on the copy with one gate changed"

scan-flush-eco1: $(ECO_BUILD)/7_eco1.v
	$(PYTHON) flow/check/scan_flush.py --netlist $(ECO_BUILD)/7_eco1.v --work $(ECO_BUILD)/check/scan_flush

idle-power-eco1: $(ECO_BUILD)/7_eco1.v $(ECO_BUILD)/7_eco1.spef $(STACK) eco-src
	$(PYTHON) flow/check/idle_power.py --netlist $(ECO_BUILD)/7_eco1.v --spef $(ECO_BUILD)/7_eco1.spef \
	    --design $(ECO_DESIGN) --work $(ECO_BUILD)/check/idle_power

check-eco1: check-eco1-placement check-eco1-clock check-eco1-gds check-eco1-spares check-eco1-cones scan-flush-eco1 \
            idle-power-eco1 check-gds-xor check-eco1-reference

# The project's own checks on the final layout
# Cell, scan and Vt checks again on the final layout
check-final-placement: $(BUILD)/6_final.odb
	PNC_CHECK_STAGE=6_final $(RUN_STAGE) flow/check/placement.tcl

# Clock buffers and gates of the final layout, counted by one rule for
# every release record (flow/check/clock_buffers.py)
# The count must fail on the same DEF with its USE CLOCK marks taken off.
clock-buffers: $(BUILD)/6_final.def
	$(PYTHON) flow/check/clock_buffers.py $(BUILD)/6_final.def --lef $(KIT)/lef
	mkdir -p $(BUILD)/check
	sed 's/+ USE CLOCK/+ USE SIGNAL/' $(BUILD)/6_final.def > $(BUILD)/check/no_clock_use.def
	! $(PYTHON) flow/check/clock_buffers.py $(BUILD)/check/no_clock_use.def --lef $(KIT)/lef \
	    && echo "clock-buffers: the count failed on the DEF without USE CLOCK marks"

check-final: check-floorplan check-final-placement check-clock check-gds check-spares scan-flush-final idle-power \
    clock-buffers $(if $(IDLE_TARGET),idle-power-faults) $(if $(findstring slow,$(PNC_CLOCK_SLEW_CORNERS)),check-clock-faults)

# Sign-off's lock, design and bench checks on the ECO level's patched
# sources, for CI
ECO_FUNCTION_OUT ?= build/signoff-function-eco1
function-eco1: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(ECO_FUNCTION_OUT) -j $(THREADS)

# The same checks on the low-power build's patched sources (release 1.2's
# patch and its own), at three taps, for CI
LP_FUNCTION_OUT ?= build/signoff-function-lp
function-lp: lp-src
	$(SIGNOFF) run signoff/pnc_lp.toml --only lock,design,bench --out $(LP_FUNCTION_OUT) -j $(THREADS)

# The same checks on the five-tap level's patched sources, with the vectors
# that the model makes for them at five taps, for CI
FIVE_TAP_FUNCTION_OUT ?= build/signoff-function-5tap
function-5tap: five-tap-src
	$(SIGNOFF) run signoff/pnc_5tap.toml --only lock,design,bench --out $(FIVE_TAP_FUNCTION_OUT) -j $(THREADS)

# The compact derivative, the speed grade, the low-power build and the
# five-tap derivative: the four-state reset check on their sources, their
# first placements with their floorplan and scan checks, sign-off's early
# checks and the placed netlist's proof
ci-compact:
	$(COMPACT) xcheck place check-floorplan check-floorplan-faults scan-flush early equivalence

ci-fast:
	$(FAST) xcheck place check-floorplan check-floorplan-faults scan-flush early equivalence

ci-lp:
	$(LP) xcheck place check-floorplan check-floorplan-faults scan-flush early equivalence

ci-5tap:
	$(FIVE) xcheck place check-floorplan check-floorplan-faults scan-flush early equivalence

ci: test-model test-stack function gap-prefail function-eco1 mutant-proofs xcheck place check-floorplan scan-flush early \
    equivalence ci-compact ci-fast function-lp ci-lp function-5tap ci-5tap

clean:
	rm -rf $(BUILD) $(KIT_BUILD)

FORCE:
