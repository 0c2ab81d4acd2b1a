# Incremental reference netlist of release 1.2

ECO_REFERENCE := $(ECO_BUILD)/reference
ECO_REFERENCE_ARGS = --base $(BUILD)/synth/pnc.v --base-hier $(BUILD)/synth/pnc_hier.v \
    --patched $(ECO_BUILD)/synth/pnc.v --patch $(ECO_PATCH) --rtl rtl --lib-dir $(LIB_DIR) \
    --lef $(KIT)/lef/fakeram_256x128.lef --lef $(KIT)/lef/fakeram7_256x256.lef

# Swap one lane cell in a copy, which the check must refuse
ECO_REFERENCE_FAULT_UNIT ?= u_lane

.PHONY: eco1-reference check-eco1-reference

eco1-reference: $(ECO_REFERENCE)/pnc.v

# Join the base's unchanged units to the patched synthesis's changed ones
# The base's synthesis is read and never rebuilt here, because its netlist
# is an input of the base's layout, whose DEF must keep its md5.
$(ECO_REFERENCE)/pnc.v: $(ECO_BUILD)/synth/pnc.v flow/eco1_reference.py $(ECO_PATCH)
	@test -f $(BUILD)/synth/pnc.v -a -f $(BUILD)/synth/pnc_hier.v \
	    || { echo "eco1-reference: the base's synthesis is missing (make synth)"; exit 1; }
	@mkdir -p $(ECO_REFERENCE)
	$(PYTHON) flow/eco1_reference.py build $(ECO_REFERENCE_ARGS) --reference $@.part > $(ECO_REFERENCE)/reference.log 2>&1 \
	    || { cat $(ECO_REFERENCE)/reference.log; exit 1; }
	mv $@.part $@
	cat $(ECO_REFERENCE)/reference.log

# See the check fail on the copy with one cell swapped
check-eco1-reference: $(ECO_REFERENCE)/pnc.v
	@mkdir -p $(ECO_REFERENCE)/fault
	$(PYTHON) flow/eco1_reference.py plant $(ECO_REFERENCE_ARGS) --reference $< --unit $(ECO_REFERENCE_FAULT_UNIT) \
	    --out $(ECO_REFERENCE)/fault/pnc.v
	status=0; $(PYTHON) flow/eco1_reference.py check $(ECO_REFERENCE_ARGS) --reference $(ECO_REFERENCE)/fault/pnc.v \
	    > $(ECO_REFERENCE)/fault/check.log 2>&1 || status=$$?; \
	grep "FAIL" $(ECO_REFERENCE)/fault/check.log | head -3; \
	test $$status -eq 1 || { echo "check-eco1-reference: the check passed a reference with a swapped cell"; exit 1; }
	@echo "check-eco1-reference: the check failed on the copy with one cell swapped"
