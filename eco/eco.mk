# Patched sources of release 1.2

# Set the copy's folder and contents
# Release 1.1's rtl/ and tb/ stay as they are. The RTL, model, bench and
# vector changes of release 1.2 are one patch, which is applied to a fresh
# copy in the build folder, and the idle-gap mend (eco/gap.mk) follows it.
# The level pnc_eco1 (eco/design.json) and every derivative read their RTL,
# bench, vectors, model and specification from that copy.
ECO_BUILD ?= build/pnc_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/pnc_eco1.patch
ECO_COPIED := design.json rtl model tb tests doc

# Every file that the copy takes, without the model's Python caches
ECO_INPUTS := $(ECO_PATCH) $(GAP_PATCH) design.json \
    $(sort $(shell find rtl model tb tests doc -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))

# The stamp and the mark of a finished copy stand inside the copy
ECO_SRC_STAMP := $(ECO_SRC)/.inputs.hash
ECO_SRC_DONE := $(ECO_SRC)/.applied

.PHONY: eco-src

eco-src: $(ECO_SRC_DONE)

# Hash the patch and the copied files
# The copy is remade only when their content changes, not their dates.
$(ECO_SRC_STAMP): FORCE
	@mkdir -p $(ECO_SRC)
	@$(STAMP) $@ $(ECO_INPUTS)

# Copy the sources, then apply the two patches
# The idle-gap mend follows release 1.2's patch. The copy's model then makes
# the vectors again: every run but the queue run must keep the vectors that
# release 1.2's patch holds.
ECO_CASES := $(ECO_BUILD)/cases_1.2

$(ECO_SRC_DONE): $(ECO_SRC_STAMP)
	rm -f $@
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(ECO_SRC_STAMP)) -exec rm -rf {} +
	tar -cf - --exclude=__pycache__ --exclude='*.pyc' $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	$(call apply_patch,$(ECO_SRC),$(ECO_PATCH),the repository's sources)
	rm -rf $(ECO_CASES)
	cp -a $(ECO_SRC)/tests/cases $(ECO_CASES)
	$(call apply_patch,$(ECO_SRC),$(GAP_PATCH),release 1.2's sources)
	$(call gap_vectors,$(ECO_SRC),$(ECO_CASES))
	touch $@
	@echo "eco-src: $(ECO_SRC) holds the sources of release 1.2 with the idle-gap mend"
