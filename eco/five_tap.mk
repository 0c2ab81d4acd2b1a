# Patched sources of release 1.6, the five-tap derivative

# Set the copy's folder and contents
# Release 1.6 is release 1.5 at N_TAPS = 5. Its sources are release 1.5's
# patched copy (eco/lp.mk) with one more patch, applied to a fresh copy in
# the level's build folder. The bench's vectors are then made again at five
# taps by the copy's own model (eco/five_tap_vectors.py).
FIVE_TAP_BUILD ?= build/pnc_5tap
FIVE_TAP_SRC := $(FIVE_TAP_BUILD)/src
FIVE_TAP_PATCH := eco/pnc_5tap.patch
FIVE_TAP_VECTORS := eco/five_tap_vectors.py

# The stamp and the mark of a finished copy stand inside the copy
FIVE_TAP_SRC_STAMP := $(FIVE_TAP_SRC)/.inputs.hash
FIVE_TAP_SRC_DONE := $(FIVE_TAP_SRC)/.applied

.PHONY: five-tap-src

five-tap-src: $(FIVE_TAP_SRC_DONE)

# Hash the patch, the vector script and release 1.5's copy
# The copy is remade only when their content changes, not their dates.
$(FIVE_TAP_SRC_STAMP): $(LP_SRC_DONE) FORCE
	@mkdir -p $(FIVE_TAP_SRC)
	@$(STAMP) $@ $(FIVE_TAP_PATCH) $(FIVE_TAP_VECTORS) $(LP_SRC_STAMP) $(LP_PATCH)

# Copy release 1.5's sources, apply the patch, make the vectors
# git apply takes no fuzz: a hunk whose context has moved fails the target.
$(FIVE_TAP_SRC_DONE): $(FIVE_TAP_SRC_STAMP)
	rm -f $@
	find $(FIVE_TAP_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(FIVE_TAP_SRC_STAMP)) -exec rm -rf {} +
	tar -cf - -C $(LP_SRC) --exclude=.inputs.hash --exclude=.applied --exclude=__pycache__ . | tar -xf - -C $(FIVE_TAP_SRC)
	cd $(FIVE_TAP_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --check $(abspath $(FIVE_TAP_PATCH)) \
	    || { echo "five-tap-src: $(FIVE_TAP_PATCH) does not apply cleanly to release 1.5's sources"; exit 1; }
	cd $(FIVE_TAP_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --stat --apply $(abspath $(FIVE_TAP_PATCH))
	$(PYTHON) $(FIVE_TAP_VECTORS) $(FIVE_TAP_SRC) > $(FIVE_TAP_SRC)/vectors.log 2>&1 \
	    || { tail -20 $(FIVE_TAP_SRC)/vectors.log; exit 1; }
	tail -3 $(FIVE_TAP_SRC)/vectors.log
	touch $@
	@echo "five-tap-src: $(FIVE_TAP_SRC) holds the sources of release 1.6 and its five-tap vectors"
