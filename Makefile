# Hemipode-PNC build

include tools/tools.mk

BUILD ?= build/pnc
KIT_BUILD ?= build/kit
RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := flow/constraints/pnc_func.sdc
SDC_SHIFT := flow/constraints/pnc_shift.sdc
SIGNOFF_CONFIG ?= signoff/pnc.toml

# Target density of global placement
PLACE_DENSITY ?= 0.6

# Stamp each stage's inputs
# A stage reruns only when the content of its inputs changes: its stamp
# (*.hash) holds their hash and is rewritten only when that moves.
STAMP = $(PYTHON) flow/stamp.py
SETUP := flow/setup.tcl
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

.PHONY: stack synth floorplan scan stitch place early check-floorplan test-stack ci clean FORCE

stack: $(STACK)
synth: $(BUILD)/synth/pnc.v
floorplan: $(BUILD)/1_floorplan.def
scan: $(BUILD)/2_scan.def
stitch: $(BUILD)/3_stitch.def
place: $(BUILD)/4_place.def

# Seven-layer stack
$(KIT_BUILD)/stack.hash: FORCE
	@$(STAMP) $@ flow/kit/derive_stack.py $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/openRoad/make_tracks.tcl \
	    $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/KLayout/asap7.lyt

$(STACK) &: $(KIT_BUILD)/stack.hash
	$(PYTHON) flow/kit/derive_stack.py --out $(KIT_BUILD)

# Synthesis
$(BUILD)/synth/synth.hash: $(STACK) FORCE
	@test -n "$(RTL)" || { echo "synth: design.json lists no RTL"; exit 1; }
	@$(STAMP) $@ tools/synth.tcl $(RTL) $(SDC_FUNC) /opt/signoff/sdc.tcl $(STACK)

$(BUILD)/synth/pnc.v: $(BUILD)/synth/synth.hash
	$(SYNTHESIZE) $(BUILD)/synth $(SDC_FUNC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042|PROOF-001" $(BUILD)/synth/synth.log
	$(PYTHON) flow/check/cell_count.py $@ --lef $(KIT)/lef | tee $(BUILD)/synth/cell_count.txt

# Floorplan: die, macros, taps, pins, grid
$(BUILD)/1_floorplan.hash: $(BUILD)/synth/pnc.v FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/grid.tcl $(SETUP) $(BUILD)/synth/pnc.v $(SDC_FUNC) $(STACK)

$(BUILD)/1_floorplan.odb $(BUILD)/1_floorplan.def &: $(BUILD)/1_floorplan.hash
	$(RUN_STAGE) flow/floorplan.tcl > $(BUILD)/1_floorplan.log 2>&1 || { tail -20 $(BUILD)/1_floorplan.log; exit 1; }
	grep "floorplan:" $(BUILD)/1_floorplan.log

# Scan swap
$(BUILD)/2_scan.hash: $(BUILD)/1_floorplan.odb FORCE
	@$(STAMP) $@ flow/scan.tcl $(SETUP) $(BUILD)/1_floorplan.odb $(SDC_FUNC)

$(BUILD)/2_scan.odb $(BUILD)/2_scan.def &: $(BUILD)/2_scan.hash
	$(RUN_STAGE) flow/scan.tcl > $(BUILD)/2_scan.log 2>&1 || { tail -20 $(BUILD)/2_scan.log; exit 1; }
	grep "scan:" $(BUILD)/2_scan.log

# First placement and scan stitching
$(BUILD)/3_stitch.hash: $(BUILD)/2_scan.odb FORCE
	@$(STAMP) $@ flow/stitch.tcl $(SETUP) $(BUILD)/2_scan.odb $(SDC_FUNC) --value density=$(PLACE_DENSITY)

$(BUILD)/3_stitch.odb $(BUILD)/3_stitch.def &: $(BUILD)/3_stitch.hash
	$(RUN_STAGE) flow/stitch.tcl > $(BUILD)/3_stitch.log 2>&1 || { tail -20 $(BUILD)/3_stitch.log; exit 1; }
	grep "stitch:" $(BUILD)/3_stitch.log

# Final timing-driven placement
$(BUILD)/4_place.hash: $(BUILD)/3_stitch.odb FORCE
	@$(STAMP) $@ flow/place.tcl flow/fanout.tcl flow/timing.tcl $(SETUP) $(BUILD)/3_stitch.odb $(SDC_FUNC) --value density=$(PLACE_DENSITY)

$(BUILD)/4_place.odb $(BUILD)/4_place.def &: $(BUILD)/4_place.hash
	$(RUN_STAGE) flow/place.tcl > $(BUILD)/4_place.log 2>&1 || { tail -20 $(BUILD)/4_place.log; exit 1; }
	grep -E "^timing:|^  " $(BUILD)/4_place.log

# Sign-off's early checks on the placed DEF
early: $(BUILD)/4_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def

# The project's own checks on the placed design
check-floorplan: $(BUILD)/2_scan.odb $(BUILD)/4_place.odb
	$(RUN_STAGE) flow/check/floorplan.tcl
	$(RUN_STAGE) flow/check/placement.tcl

# Stack test, failing on a LEF above M7
test-stack: $(STACK)
	STACK_DIR=$(KIT_BUILD) $(PYTHON) -m pytest -q tests/test_stack.py

ci: test-stack place check-floorplan early

clean:
	rm -rf $(BUILD) $(KIT_BUILD)

FORCE:
