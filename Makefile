# Scratchpad column build

include tools/tools.mk
include tools/column.mk
include flow/checks.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT = build/ci

.PHONY: ci ci-function ci-early model signoff signoff-slice signoff-column clean

# Checks on every landing
ci: ci-function slice-ci ci-early

# Testbench and mutants at both levels
ci-function:
	$(SIGNOFF) run signoff/spm_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(CI_OUT)/slice_function
	$(SIGNOFF) run signoff/spm_column.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(CI_OUT)/column_function

# Constraints and taps of both levels before routing
ci-early: slice-place synth-column
	$(SIGNOFF) run signoff/spm_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/spm_column.toml -j $(SIGNOFF_CORES) --early $(SYNTH_DIR)/column/spm_column.v

# Murphi models of the ordering rules, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model/murphi

# Whole sign-off, slice first, then the top
signoff: signoff-slice signoff-column

signoff-slice:
	$(SIGNOFF) run signoff/spm_slice.toml -j $(SIGNOFF_CORES)

signoff-column:
	$(SIGNOFF) run signoff/spm_column.toml -j $(SIGNOFF_CORES)

clean:
	rm -rf build/synth build/slice build/column build/ci build/signoff
