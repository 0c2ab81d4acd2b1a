# GDS XOR of releases 1.1 and 1.2

BASE ?= $(BUILD)
ECO ?= $(ECO_BUILD)
GDS_XOR = $(PYTHON) flow/check/gds_xor.py --kit-lyt $(KIT)/KLayout/asap7.lyt --threads $(THREADS)

# Compare the two GDS layer by layer
# The ECO changes wiring only, so only M1 to M7 and V1 to V6, with their pins
# and labels, may differ. The table in $(ECO)/check/gds_xor.txt lists the
# layers that differ, for the mask order. Any other layer that differs fails
# the check. The check must also fail on a copy of the 1.2 GDS with one cell
# moved by one site, and name the layers below M1.
GDS_XOR_FAULT_CELL := spare_g10_nand0

.PHONY: check-gds-xor

check-gds-xor: $(BASE)/6_final.gds $(ECO)/7_eco1.gds
	mkdir -p $(ECO)/check
	$(GDS_XOR) $(BASE)/6_final.gds $(ECO)/7_eco1.gds --report $(ECO)/check/gds_xor.txt
	status=0; $(GDS_XOR) --plant move $(GDS_XOR_FAULT_CELL) $(ECO)/check/gds_xor_moved.gds \
	    $(BASE)/6_final.gds $(ECO)/7_eco1.gds --report $(ECO)/check/gds_xor_moved.txt \
	    > $(ECO)/check/gds_xor_moved.log 2>&1 || status=$$?; \
	    grep -E "planted|FAIL" $(ECO)/check/gds_xor_moved.log; \
	    test $$status -eq 1 && grep -qF "FAIL layers below M1 differ" $(ECO)/check/gds_xor_moved.log \
	    && echo "check-gds-xor: the copy with $(GDS_XOR_FAULT_CELL) moved by one site failed"
