# Patched sources of release 1.2

# Set the copy's folder and contents
# Release 1.1's rtl/ and tb/ stay as they are. The RTL, model, bench and
# vector changes of release 1.2 are one patch, which is applied to a fresh
# copy in the build folder. The level pnc_eco1 (eco/design.json) reads its
# RTL, bench, vectors, model and specification from that copy.
ECO_BUILD ?= build/pnc_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/pnc_eco1.patch
ECO_COPIED := design.json rtl model tb tests doc

# Every file that the copy takes, without the model's Python caches
ECO_INPUTS := $(ECO_PATCH) design.json \
    $(sort $(shell find rtl model tb tests doc -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))

# The stamp and the mark of a finished copy stand inside the copy
ECO_SRC_STAMP := $(ECO_SRC)/.inputs.hash
ECO_SRC_DONE := $(ECO_SRC)/.applied

.PHONY: eco-src eco-vectors

eco-src: $(ECO_SRC_DONE)

# Hash the patch and the copied files
# The copy is remade only when their content changes, not their dates.
$(ECO_SRC_STAMP): FORCE
	@mkdir -p $(ECO_SRC)
	@$(STAMP) $@ $(ECO_INPUTS)

# Copy the sources, then apply the patch
# git apply takes no fuzz: a hunk whose context has moved fails the target.
# The ceiling keeps git from taking a repository above the build folder for
# this one, which would make it apply only part of the patch.
$(ECO_SRC_DONE): $(ECO_SRC_STAMP)
	rm -f $@
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(ECO_SRC_STAMP)) -exec rm -rf {} +
	tar -cf - --exclude=__pycache__ --exclude='*.pyc' $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	cd $(ECO_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --check $(abspath $(ECO_PATCH)) \
	    || { echo "eco-src: $(ECO_PATCH) does not apply cleanly to the repository's sources"; exit 1; }
	cd $(ECO_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --stat --apply $(abspath $(ECO_PATCH))
	touch $@
	@echo "eco-src: $(ECO_SRC) holds the sources of release 1.2"

# Regenerate the vectors with the patched model and compare
# The patch holds the vectors that its model writes; a difference means
# that the model or a case changed without its vectors.
ECO_VECTORS_CHECK := $(ECO_BUILD)/fn/vectors

eco-vectors: $(ECO_SRC_DONE)
	rm -rf $(ECO_VECTORS_CHECK)
	mkdir -p $(ECO_VECTORS_CHECK)
	tar -cf - -C $(ECO_SRC) --exclude=__pycache__ model tests | tar -xf - -C $(ECO_VECTORS_CHECK)
	cd $(ECO_VECTORS_CHECK) && $(PYTHON) model/make_vectors.py > make_vectors.log
	diff -r -q -x __pycache__ $(ECO_SRC)/tests/cases $(ECO_VECTORS_CHECK)/tests/cases \
	    || { echo "eco-vectors: the patched model writes other vectors than the patch holds"; exit 1; }
	@echo "eco-vectors: the patch's vectors are the patched model's"
