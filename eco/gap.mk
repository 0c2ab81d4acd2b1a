# Patched sources of the base: release 1.1 with the idle-gap mend

# Set the copy's folder and contents
# rtl/ and tb/ stay as they are. Every level carries the idle-gap mend of
# the queue and the held c_0 (eco/pnc_gap.patch), which also changes the
# model, its tests and the bench's queue run. The base (level pnc) reads its
# RTL, bench, vectors and model from this copy (design.json). Release 1.2's
# copy (eco/eco.mk) applies the same patch after its own.
BASE_SRC := build/pnc/src
GAP_PATCH := eco/pnc_gap.patch
# The base's bench reads the copy's vectors, not the repository's
BASE_CASES_PATCH := eco/pnc_base_cases.patch
BASE_COPIED := rtl model tb tests doc

# Every file that the copy takes, without the model's Python caches
BASE_INPUTS := $(GAP_PATCH) $(BASE_CASES_PATCH) \
    $(sort $(shell find $(BASE_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))

# The stamp and the mark of a finished copy stand inside the copy
BASE_SRC_STAMP := $(BASE_SRC)/.inputs.hash
BASE_SRC_DONE := $(BASE_SRC)/.applied

# Apply a patch to a copy without fuzz
# git apply takes no fuzz: a hunk whose context has moved fails the target.
# The ceiling keeps git from taking a repository above the build folder for
# this one, which would make it apply only part of the patch.
# $(1): the copy, $(2): the patch, $(3): what the copy holds
define apply_patch
cd $(1) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --check $(abspath $(2)) \
    || { echo "$(2) does not apply cleanly to $(3)"; exit 1; }
cd $(1) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --stat --apply $(abspath $(2))
endef

# Make the copy's vectors with its own model, and hold every run but the
# queue run to the vectors that the copy came with: the mend changes the
# queue run alone, which gains the idle-gap cases.
# $(1): the copy, $(2): the vectors it came with
define gap_vectors
cd $(1) && $(PYTHON) model/make_vectors.py > vectors.log 2>&1 || { tail -20 vectors.log; exit 1; }
grep "^queue:" $(1)/vectors.log
diff -r -q -x queue $(2) $(1)/tests/cases \
    || { echo "gap-vectors: the mend changed a run other than the queue run"; exit 1; }
endef

.PHONY: base-src

base-src: $(BASE_SRC_DONE)

# Hash the patches and the copied files
# The copy is remade only when their content changes, not their dates.
$(BASE_SRC_STAMP): FORCE
	@mkdir -p $(BASE_SRC)
	@$(STAMP) $@ $(BASE_INPUTS)

$(BASE_SRC_DONE): $(BASE_SRC_STAMP)
	rm -f $@
	find $(BASE_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(BASE_SRC_STAMP)) -exec rm -rf {} +
	tar -cf - --exclude=__pycache__ --exclude='*.pyc' $(BASE_COPIED) | tar -xf - -C $(BASE_SRC)
	$(call apply_patch,$(BASE_SRC),$(GAP_PATCH),release 1.1's sources)
	$(call apply_patch,$(BASE_SRC),$(BASE_CASES_PATCH),release 1.1's bench)
	$(call gap_vectors,$(BASE_SRC),tests/cases)
	touch $@
	@echo "base-src: $(BASE_SRC) holds release 1.1's sources with the idle-gap mend"
