# Scratchpad column build

include flow/stamps.mk
include tools/tools.mk
include tools/column.mk
include flow/checks.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT = build/ci

.PHONY: ci ci-function ci-early model signoff signoff-slice signoff-column judge-slice judge-column \
	signoff-run-slice signoff-run-column release handoff clean

# Checks on every landing
ci: ci-function slice-ci ci-early

# Testbench, mutants and coverage at both levels
ci-function:
	$(SIGNOFF) run signoff/spm_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/slice_function
	$(SIGNOFF) run signoff/spm_column.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/column_function

# Constraints and taps of both levels before routing
ci-early: slice-place synth-column
	$(SIGNOFF) run signoff/spm_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/spm_column.toml -j $(SIGNOFF_CORES) --early $(SYNTH_DIR)/column/spm_column.v

# Murphi models of the ordering rules, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model/murphi

# Whole sign-off, slice first, then the top
# Each level is built from synthesis to GDS first. The sign-off run and the
# own checks then all run, with -k, so that one failure hides no other.
signoff: signoff-slice signoff-column

signoff-slice:
	$(MAKE) slice-final slice-views
	$(MAKE) -k judge-slice

signoff-column:
	$(MAKE) synth-column
	$(MAKE) column-gds
	$(MAKE) -k judge-column

judge-slice: signoff-run-slice scan-slice reset4-slice targets-slice clock-slice
judge-column: signoff-run-column scan-column reset4-column targets-column clock-column flat-timing

signoff-run-slice:
	$(SIGNOFF) run signoff/spm_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) --out build/slice_signoff

signoff-run-column:
	$(SIGNOFF) run signoff/spm_column.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) --out build/column_signoff

# The same with the release bars, under which an open item fails.
# RECORD=1 also writes the run's figures to runs/signoff.csv.
SIGNOFF_BARS = $(if $(RELEASE),--release) $(if $(RECORD),--record)

release:
	$(MAKE) signoff RELEASE=1

# Hand-off views for chip integration
HANDOFF = build/handoff

handoff:
	test -f $(SLICE_RESULTS)/6_final.gds && test -f $(COLUMN_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)/spm_slice $(HANDOFF)/spm_column
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/spm_slice/spm_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/spm_slice/spm_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/spm_slice/spm_slice.spef
	cp $(SLICE_VIEWS)/spm_slice.lef $(SLICE_VIEWS)/spm_slice_slow.lib $(SLICE_VIEWS)/spm_slice_typical.lib \
		$(SLICE_VIEWS)/spm_slice_fast.lib $(HANDOFF)/spm_slice/
	cp constraints/spm_slice.sdc $(HANDOFF)/spm_slice/
	cp $(COLUMN_RESULTS)/6_final.gds $(HANDOFF)/spm_column/spm_column.gds
	cp $(COLUMN_RESULTS)/6_final.v $(HANDOFF)/spm_column/spm_column.v
	cp $(COLUMN_RESULTS)/6_final.spef $(HANDOFF)/spm_column/spm_column.spef
	cp constraints/spm_column.sdc $(HANDOFF)/spm_column/
	ls -l $(HANDOFF)/*

clean:
	rm -rf build/synth build/slice build/column build/ci build/signoff build/stamps
