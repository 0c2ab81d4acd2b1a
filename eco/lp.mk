# Patched sources of release 1.5, the low-power build

# Set the copy's folder and contents
# Release 1.5 is release 1.2's function with less power. Its sources are
# release 1.2's patched copy (eco/eco.mk) with one more patch, which is
# applied to a fresh copy in the level's build folder. The patch changes
# RTL only: the bench, vectors and model are release 1.2's.
LP_BUILD ?= build/pnc_lp
LP_SRC := $(LP_BUILD)/src
LP_PATCH := eco/pnc_lp.patch

# The stamp and the mark of a finished copy stand inside the copy
LP_SRC_STAMP := $(LP_SRC)/.inputs.hash
LP_SRC_DONE := $(LP_SRC)/.applied

.PHONY: lp-src

lp-src: $(LP_SRC_DONE)

# Hash the patch and release 1.2's copy
# The copy is remade only when their content changes, not their dates.
$(LP_SRC_STAMP): $(ECO_SRC_DONE) FORCE
	@mkdir -p $(LP_SRC)
	@$(STAMP) $@ $(LP_PATCH) $(ECO_SRC_STAMP)

# Copy release 1.2's sources, then apply the patch
# git apply takes no fuzz: a hunk whose context has moved fails the target.
$(LP_SRC_DONE): $(LP_SRC_STAMP)
	rm -f $@
	find $(LP_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(LP_SRC_STAMP)) -exec rm -rf {} +
	tar -cf - -C $(ECO_SRC) --exclude=.inputs.hash --exclude=.applied . | tar -xf - -C $(LP_SRC)
	cd $(LP_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --check $(abspath $(LP_PATCH)) \
	    || { echo "lp-src: $(LP_PATCH) does not apply cleanly to release 1.2's sources"; exit 1; }
	cd $(LP_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --stat --apply $(abspath $(LP_PATCH))
	touch $@
	@echo "lp-src: $(LP_SRC) holds the sources of release 1.5"
