# Scratchpad column build

include flow/grades.mk
include flow/stamps.mk
include tools/tools.mk
include tools/column.mk
include flow/checks.mk
include flow/eco.mk
include tools/eco.mk
include flow/eco2.mk
include tools/eco2.mk
include tools/gating_whatif.mk
include flow/eco2_tests.mk
include flow/change_tests.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT = build/ci

.PHONY: ci ci-function ci-early ci-grade ci-eco2 ci-change model signoff signoff-slice signoff-column judge-slice judge-column \
	signoff-run-slice signoff-run-column column-floorplan-check release handoff clean \
	signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-2.2 signoff-2.3 signoff-3.0 signoff-older \
	release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-2.3 release-3.0 release-older \
	layouts layouts-1.1 layouts-2.0 layouts-2.2 layouts-2.3 layouts-3.0 layouts-older layouts-check layouts-record

# Checks on every landing
# The 900 MHz grade judges the same sources as the 800 MHz one, so its bench,
# mutants and coverage are not run twice. CI takes release 3.0's slice, the
# newest outline, through placement with the equivalence, floorplan and spare
# checks, and both of its configurations with --early. Its RTL is release
# 2.3's, whose slice runs the same scripts in the older outline, as do those
# of releases 2.1 and 2.0 (make ci-grade), so they are left out.
# ECO 2 runs its bench on its own tree and its mutants of the changed RTL, and
# release 2.3 its bench, the trace comparison with release 2.2, its fault and
# the mutants of its RTL.
ci: ci-function slice-ci ci-early ci-eco2 ci-change

# Testbench, mutants and coverage at both levels
ci-function: eco-tree
	$(SIGNOFF) run signoff/spm_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/slice_function
	$(SIGNOFF) run signoff/spm_column.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/column_function
	$(SIGNOFF) run signoff/spm_column_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/column_eco_function

# Constraints and taps of both levels before routing
ci-early: slice-place synth-column
	$(SIGNOFF) run $(SLICE_CONFIG_TOML) -j $(SIGNOFF_CORES) --early $(SLICE_RESULTS)/3_place.def
	$(SIGNOFF) run $(COLUMN_CONFIG_TOML) -j $(SIGNOFF_CORES) --early $(SYNTH_DIR)/column/spm_column.v

# ECO 2's bench and mutants
# The mutant run builds as many benches at once as the sign-off runs get
# cores, which halves its time against its own default of four.
ci-eco2:
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 ECO_LEVEL=2 eco-tree
	$(SIGNOFF) run signoff/spm_column_eco2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/column_eco2_bench
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 ECO_LEVEL=2 eco2-mutants ECO2_MUTANT_JOBS=$(SIGNOFF_CORES)

# Release 2.3's bench, trace comparison with release 2.2, its fault and the
# mutants of its RTL, then release 3.0's slice (the same RTL in the narrow
# column's outline) through placement with its constraints and taps, at the
# thread count that its layout was recorded at, so that CI places it the same
ci-change:
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 LP=1 change-tree
	$(SIGNOFF) run signoff/spm_slice_lp.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/slice_lp_bench
	$(MAKE) --no-print-directory trace-compare trace-compare-fault gate-clock-test change-mutants TRACE_JOBS=$(SIGNOFF_CORES)
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 LP=1 NARROW=1 THREADS=8 change-tree slice-ci ci-early

# Murphi models of the ordering rules, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model/murphi

# Release 2.1's slice through placement, and its constraints and taps, outside CI
ci-grade:
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 slice-ci ci-early

# Whole sign-off
# Release 3.0 is judged whole: both levels built from synthesis to GDS, then
# the sign-off runs and the own checks, with -k so that one failure hides no
# other. Its frozen tables read release 2.3's final layouts, which are built
# beside it. Releases 1.0 to 2.2 are then rebuilt to GDS, with no judging, and
# every layout that a recorded run signed off, those of releases 2.3 and 3.0
# included, is compared with its checksum in runs/layouts.sha256. Judging the older
# releases again (make signoff-older) is needed only when the sign-off command
# or the kit changes.
signoff: signoff-3.0 layouts-older layouts-check

# Older releases judged again
# Release 2.2 (ECO 2 on release 2.1's column), release 1.0 (slice first, then
# the top), release 1.1 (ECO 1 on release 1.0's column), release 2.0 (the 900
# MHz grade, whose frozen tables read the layouts of releases 1.0 and 1.1) and
# release 2.1 (the 900 MHz grade with spare cells, whose frozen tables read
# release 2.0's layouts). Each release can also be judged alone. Every
# release but 2.2 reads ECO 1's tree, so ECO_LEVEL is given at each step.
signoff-older: signoff-2.2 signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-2.3

signoff-1.0:
	$(MAKE) --no-print-directory GRADE=800 SPARES=0 ECO_LEVEL=1 signoff-slice signoff-column

signoff-1.1:
	$(MAKE) --no-print-directory GRADE=800 SPARES=0 ECO_LEVEL=1 signoff-column-eco

signoff-2.0:
	$(MAKE) --no-print-directory GRADE=900 SPARES=0 ECO_LEVEL=1 signoff-slice signoff-column

# Release 2.1 builds release 2.0's layouts for its frozen tables, which make
# signoff-older has judged by then. Alone, it leaves them unjudged.
signoff-2.1:
	$(MAKE) --no-print-directory GRADE=900 SPARES=0 ECO_LEVEL=1 layouts
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 ECO_LEVEL=1 signoff-slice signoff-column

# Release 2.2 takes release 2.1's slice as it is, judged again because the
# column's levels check reads its report, and builds release 2.1's column
# without judging it. The slice's frozen table reads release 2.0's slice, so
# that is built first.
signoff-2.2:
	$(MAKE) --no-print-directory GRADE=900 SPARES=0 ECO_LEVEL=1 slice-final
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 ECO_LEVEL=1 layouts
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 ECO_LEVEL=1 signoff-slice
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 ECO_LEVEL=2 signoff-column-eco2

# Release 2.3 (the SRAM clock gates), with release 2.2's layouts built beside
# it for its frozen tables. The trace comparison with release 2.2's RTL and
# the gate clock test are among its own checks.
signoff-2.3:
	$(MAKE) --no-print-directory -j2 --output-sync=target layouts-2.2 layouts-2.3
	$(MAKE) --no-print-directory -k trace-compare gate-clock-test
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 LP=1 signoff-slice
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 LP=1 signoff-column

# Release 3.0 (the narrow column), with release 2.3's layouts built beside it
# for its frozen tables. Its RTL is release 2.3's, whose trace comparison and
# gate clock test run in CI.
signoff-3.0:
	$(MAKE) --no-print-directory -j2 --output-sync=target layouts-2.3 layouts-3.0
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 LP=1 NARROW=1 signoff-slice
	$(MAKE) --no-print-directory GRADE=900 SPARES=1 LP=1 NARROW=1 signoff-column

# Layouts of the older releases, with no judging
# The three build lines have folders of their own, so they are built side by
# side, each flow at its own pinned thread count and each line's steps one
# at a time.
layouts-older:
	$(MAKE) --no-print-directory -j3 --output-sync=target layouts-1.1 layouts-2.0 layouts-2.2

layouts-1.1:
	$(MAKE) --no-print-directory -j1 GRADE=800 SPARES=0 ECO_LEVEL=1 layouts
	$(MAKE) --no-print-directory -j1 GRADE=800 SPARES=0 ECO_LEVEL=1 eco-tree synth-column-eco
	$(MAKE) --no-print-directory -j1 GRADE=800 SPARES=0 ECO_LEVEL=1 column-eco-gds

layouts-2.0:
	$(MAKE) --no-print-directory -j1 GRADE=900 SPARES=0 ECO_LEVEL=1 layouts

layouts-2.2:
	$(MAKE) --no-print-directory -j1 GRADE=900 SPARES=1 ECO_LEVEL=1 layouts
	$(MAKE) --no-print-directory -j1 GRADE=900 SPARES=1 ECO_LEVEL=2 eco-tree synth-column-eco2
	$(MAKE) --no-print-directory -j1 GRADE=900 SPARES=1 ECO_LEVEL=2 column-eco2-gds

layouts-2.3:
	$(MAKE) --no-print-directory -j1 GRADE=900 SPARES=1 LP=1 layouts

layouts-3.0:
	$(MAKE) --no-print-directory -j1 GRADE=900 SPARES=1 LP=1 NARROW=1 layouts

# Checksums of the signed-off layouts
# runs/layouts.sha256 holds, for every release up to 3.0, the DEF and database
# of each level (and the ECOs' netlists) as the recorded runs signed them off,
# by path below build/. make layouts-record writes it from the present build;
# it is run only after a release run that signed every one of them off.
LAYOUT_SUMS = runs/layouts.sha256
LAYOUT_BUILD ?= build
LAYOUT_FILES = slice/results/asap7/spm_slice/base/6_final.def slice/results/asap7/spm_slice/base/6_final.odb \
	column/results/asap7/spm_column/base/6_final.def column/results/asap7/spm_column/base/6_final.odb \
	column_eco/results/asap7/spm_column/base/6_final.def column_eco/results/asap7/spm_column/base/6_final.odb \
	column_eco/results/asap7/spm_column/base/6_final.v \
	$(foreach line,g900 g900s g900lp g900n,$(line)/slice/results/asap7/spm_slice/base/6_final.def $(line)/slice/results/asap7/spm_slice/base/6_final.odb \
		$(line)/column/results/asap7/spm_column/base/6_final.def $(line)/column/results/asap7/spm_column/base/6_final.odb) \
	g900s/column_eco2/results/asap7/spm_column/eco2/6_final.def g900s/column_eco2/results/asap7/spm_column/eco2/6_final.odb \
	g900s/column_eco2/results/asap7/spm_column/eco2/6_final.v

layouts-check:
	@grep -v '^#' $(LAYOUT_SUMS) | grep -q . || { echo "no checksums in $(LAYOUT_SUMS)"; exit 1; }
	test $$(grep -vc '^#' $(LAYOUT_SUMS)) -eq $(words $(LAYOUT_FILES))
	grep -v "^#" $(LAYOUT_SUMS) | (cd $(LAYOUT_BUILD) && sha256sum --check --strict -)

layouts-record:
	{ echo "# Generated by make layouts-record from the layouts of releases 1.0 to 3.0 that the recorded runs signed off"; \
		cd $(LAYOUT_BUILD) && sha256sum $(LAYOUT_FILES); } > $(LAYOUT_SUMS).new
	mv $(LAYOUT_SUMS).new $(LAYOUT_SUMS)

# Both levels of one build line to GDS, with no judging
layouts:
	$(MAKE) slice-final slice-views $(GRADE_SOURCE_TARGETS)
	$(MAKE) synth-column
	$(MAKE) column-gds

# The 900 MHz grade's design description names ECO 1's patched copy, so the
# copy is made before its sign-off runs.
GRADE_SOURCE_TARGETS = $(if $(filter 1,$(LP)),change-tree,$(if $(GRADE_COLUMN_SOURCES_$(LINE)),eco-tree))

signoff-slice:
	$(MAKE) slice-final slice-views $(GRADE_SOURCE_TARGETS)
	$(MAKE) -k judge-slice

signoff-column:
	$(MAKE) synth-column
	$(MAKE) column-gds
	$(MAKE) -k judge-column

# Release 2.1 adds the spare check at both levels.
SPARE_CHECK_SLICE = $(if $(filter 1,$(SPARES)),spares-slice)
SPARE_CHECK_COLUMN = $(if $(filter 1,$(SPARES)),spares-column)
judge-slice: signoff-run-slice scan-slice reset4-slice targets-slice clock-slice shift-fault-slice $(SPARE_CHECK_SLICE)
judge-column: signoff-run-column column-floorplan-check scan-column reset4-column targets-column clock-column shift-fault-column \
	flat-timing \
	$(SPARE_CHECK_COLUMN)

# Top outline, slice placement, pins and regions
column-floorplan-check:
	$(PYTHON) scripts/check_top_floorplan.py --config flow/spm_column/config.mk \
		--slice-lef $(SLICE_VIEWS)/spm_slice.lef --def $(COLUMN_RESULTS)/3_place.def $(COLUMN_FLOORPLAN_OPTIONS_$(LINE))

signoff-run-slice:
	$(SIGNOFF) run $(SLICE_CONFIG_TOML) -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) --out $(BUILD)/slice_signoff

signoff-run-column:
	$(SIGNOFF) run $(COLUMN_CONFIG_TOML) -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) --out $(BUILD)/column_signoff

# The same with the release bars, under which an open item fails.
# A release compares its figures with runs/signoff.csv, which make signoff
# RECORD=1 writes beforehand.
SIGNOFF_BARS = $(if $(RELEASE),--release,$(if $(RECORD),--record))

release:
	$(MAKE) signoff RELEASE=1

release-older:
	$(MAKE) signoff-older RELEASE=1

release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-2.3 release-3.0: release-%:
	$(MAKE) signoff-$* RELEASE=1

# Hand-off views for chip integration
# Every view is made from the layouts that the last sign-off run of each level
# judged, and the manifest records their checksums beside the commit.
# HANDOFF_RELEASE picks the release, 1.1 unless given; 2.0 picks the 900 MHz
# grade's build folders and 2.1 and 2.2 those of the grade with spares (flow/grades.mk). Each release has output and work
# folders of its own, so building one leaves the others as they were.
HANDOFF_RELEASE ?= $(if $(filter 900n,$(LINE)),3.0,$(if $(filter 900lp,$(LINE)),2.3,$(if $(filter 900s,$(LINE)),$(if $(filter 2,$(ECO_LEVEL)),2.2,2.1),$(if $(filter 900,$(GRADE)),2.0,1.1))))
HANDOFF_ROOT ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK_ROOT ?= $(PROJECT_ROOT)/build/handoff_work
HANDOFF = $(HANDOFF_ROOT)/$(HANDOFF_RELEASE)
HANDOFF_REPORTS = $(HANDOFF)/reports

# Column layout, sign-off report and own checks of each release
# ECO 1 changed the column only. The slice was not judged again, so its views
# in release 1.1 must equal those of release 1.0.
HANDOFF_COLUMN_RESULTS_1.0 = $(COLUMN_RESULTS)
HANDOFF_COLUMN_REPORT_1.0 = $(BUILD)/column_signoff/report.json
HANDOFF_CHECKS_WORK_1.0 = $(CHECKS_WORK)
HANDOFF_FLAT_TARGET_1.0 = flat-timing
HANDOFF_COLUMN_RESULTS_1.1 = $(ECO_RESULTS)
HANDOFF_COLUMN_REPORT_1.1 = $(PROJECT_ROOT)/build/column_eco_signoff/report.json
HANDOFF_CHECKS_WORK_1.1 = $(CHECKS_ECO)
HANDOFF_FLAT_TARGET_1.1 = flat-timing-eco
HANDOFF_CHANGE_1.1 = ECO 1: interleave mode 3
HANDOFF_UNCHANGED_1.1 = spm_slice=$(HANDOFF_ROOT)/1.0/MANIFEST.json
# Release 2.0 is the 900 MHz grade, laid out afresh at both levels. It drops
# into release 1.1's place, so its column abstract must have release 1.1's
# outline and pins.
HANDOFF_COLUMN_RESULTS_2.0 = $(COLUMN_RESULTS)
HANDOFF_COLUMN_REPORT_2.0 = $(BUILD)/column_signoff/report.json
HANDOFF_CHECKS_WORK_2.0 = $(CHECKS_WORK)
HANDOFF_FLAT_TARGET_2.0 = flat-timing GRADE=900
HANDOFF_CHANGE_2.0 = 900 MHz grade: release 1.1's function with both levels laid out afresh at 1.111 ns
HANDOFF_PINS_LIKE_2.0 = $(HANDOFF_ROOT)/1.1/spm_column/spm_column.lef
# Release 2.1 is release 2.0 laid out again with spare cells, so its column
# abstract must have release 2.0's outline and pins. Each level's spare list
# comes with the views.
HANDOFF_COLUMN_RESULTS_2.1 = $(COLUMN_RESULTS)
HANDOFF_COLUMN_REPORT_2.1 = $(BUILD)/column_signoff/report.json
HANDOFF_CHECKS_WORK_2.1 = $(CHECKS_WORK)
HANDOFF_FLAT_TARGET_2.1 = flat-timing GRADE=900 SPARES=1
HANDOFF_CHANGE_2.1 = spare cells: release 2.0 laid out again with groups of spare gates and flops at both levels
HANDOFF_PINS_LIKE_2.1 = $(HANDOFF_ROOT)/2.0/spm_column/spm_column.lef
HANDOFF_SPARE_LISTS_2.1 = spm_slice/spm_slice_spares.csv spm_column/spm_column_spares.csv
# Release 2.2 is ECO 2, made from release 2.1's spares in metal and vias on
# its routed column. The slice is release 2.1's, so its views must equal
# release 2.1's, and the column's abstract must have release 2.1's outline and
# pins. The column's spare list marks the spares that the ECO uses, and the
# layers whose shapes differ from release 2.1's GDS are listed for the chip
# team.
HANDOFF_COLUMN_RESULTS_2.2 = $(ECO2_RESULTS)
HANDOFF_COLUMN_REPORT_2.2 = $(BUILD)/column_eco2_signoff/report.json
HANDOFF_CHECKS_WORK_2.2 = $(CHECKS_ECO2)
HANDOFF_FLAT_TARGET_2.2 = flat-timing-eco2 GRADE=900 SPARES=1 ECO_LEVEL=2
HANDOFF_CHANGE_2.2 = ECO 2: the applied interleave mode at STATUS [7:6], made in metal from release 2.1's spare cells
HANDOFF_UNCHANGED_2.2 = spm_slice=$(HANDOFF_ROOT)/2.1/MANIFEST.json
HANDOFF_PINS_LIKE_2.2 = $(HANDOFF_ROOT)/2.1/spm_column/spm_column.lef
HANDOFF_SPARE_LISTS_2.2 = spm_slice/spm_slice_spares.csv spm_column/spm_column_spares.csv
HANDOFF_SPARES_USED_2.2 = $(SPARES_USED_COLUMN)
HANDOFF_LAYERS_BEFORE_2.2 = 2.1
# Release 2.3 is laid out afresh on new base layers at both levels, with
# release 2.2's outline and pins. Its column abstract must have release 2.2's
# pins, and the changes to its supply straps and obstructions are listed.
HANDOFF_COLUMN_RESULTS_2.3 = $(COLUMN_RESULTS)
HANDOFF_COLUMN_REPORT_2.3 = $(BUILD)/column_signoff/report.json
HANDOFF_CHECKS_WORK_2.3 = $(CHECKS_WORK)
HANDOFF_FLAT_TARGET_2.3 = flat-timing GRADE=900 SPARES=1 LP=1
HANDOFF_CHANGE_2.3 = SRAM clock gates: release 2.2's function laid out afresh at both levels with a clock gate in front of every SRAM clock pin
HANDOFF_PINS_LIKE_2.3 = $(HANDOFF_ROOT)/2.2/spm_column/spm_column.lef
HANDOFF_SPARE_LISTS_2.3 = spm_slice/spm_slice_spares.csv spm_column/spm_column_spares.csv
HANDOFF_LAYERS_BEFORE_2.3 = 2.2
HANDOFF_ABSTRACT_OPTIONS_2.3 = --supply-may-change
# Release 3.0 is release 2.3 in the narrow column's outline, laid out afresh
# at both levels. Its abstracts are new, so no earlier pins or masks are
# compared, and the north pins' positions are handed to the processing-element
# column beside the views.
HANDOFF_COLUMN_RESULTS_3.0 = $(COLUMN_RESULTS)
HANDOFF_COLUMN_REPORT_3.0 = $(BUILD)/column_signoff/report.json
HANDOFF_CHECKS_WORK_3.0 = $(CHECKS_WORK)
HANDOFF_FLAT_TARGET_3.0 = flat-timing GRADE=900 SPARES=1 LP=1 NARROW=1
HANDOFF_CHANGE_3.0 = narrow column: release 2.3's design laid out afresh at both levels in an outline 126.468 um wide for a 20-column accelerator
HANDOFF_SPARE_LISTS_3.0 = spm_slice/spm_slice_spares.csv spm_column/spm_column_spares.csv
HANDOFF_EXTRA_VIEWS_3.0 = spm_column/spm_column_north_pins.csv

ifeq ($(HANDOFF_COLUMN_RESULTS_$(HANDOFF_RELEASE)),)
$(error HANDOFF_RELEASE must be 1.0, 1.1, 2.0, 2.1, 2.2, 2.3 or 3.0, not $(HANDOFF_RELEASE))
endif
ifneq ($(filter 2.0-800 2.1-800 2.2-800 2.3-800 1.0-900 1.1-900 2.0-900s 2.1-900 2.2-900 2.3-900 2.3-900s \
	1.0-900lp 1.1-900lp 2.0-900lp 2.1-900lp 2.2-900lp 3.0-800 3.0-900 3.0-900s 3.0-900lp \
	1.0-900n 1.1-900n 2.0-900n 2.1-900n 2.2-900n 2.3-900n,$(HANDOFF_RELEASE)-$(LINE)),)
$(error release $(HANDOFF_RELEASE) is not of build line $(LINE); leave GRADE and SPARES out)
endif
HANDOFF_COLUMN_RESULTS = $(HANDOFF_COLUMN_RESULTS_$(HANDOFF_RELEASE))
HANDOFF_CHECKS_WORK ?= $(HANDOFF_CHECKS_WORK_$(HANDOFF_RELEASE))
SLICE_SIGNOFF_REPORT ?= $(BUILD)/slice_signoff/report.json
COLUMN_SIGNOFF_REPORT ?= $(HANDOFF_COLUMN_REPORT_$(HANDOFF_RELEASE))

include tools/handoff.mk

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_SDC_CORNERS = SS FF
level_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(1)/$(1)_$(mode)_$(corner).sdc))
HANDOFF_TIMING = HANDOFF_THREADS=$(HANDOFF_THREADS) $(PYTHON) $(PROJECT_ROOT)/scripts/handoff_timing.py
HANDOFF_TIMING_FILES = $(PROJECT_ROOT)/scripts/handoff_timing.py $(PROJECT_ROOT)/scripts/handoff_timing.tcl
corner_name = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

.PHONY: handoff-sdc-check FORCE

# Scripts and constraints behind the views
HANDOFF_BUMPS = $(PROJECT_ROOT)/signoff/spm_column$(if $(filter 3.0,$(HANDOFF_RELEASE)),_narrow).bumps.toml
HANDOFF_CHECKS = $(addprefix $(PROJECT_ROOT)/scripts/,check_gds.py check_abstract.py check_liberty.py liberty_power.py) \
	$(HANDOFF_BUMPS)
$(eval $(call content_stamp,handoff_checks,$(HANDOFF_CHECKS)))
$(eval $(call content_stamp,handoff_slice_sdc,$(PROJECT_ROOT)/constraints/spm_slice.sdc $(HANDOFF_TIMING_FILES)))
$(eval $(call content_stamp,handoff_column_sdc,$(PROJECT_ROOT)/constraints/spm_column.sdc $(HANDOFF_TIMING_FILES)))
$(eval $(call content_stamp,handoff_budgets,$(PROJECT_ROOT)/scripts/handoff_budgets.py))

# Sign-off of both levels
# The record holds the checksums of every layout file and slice view that the
# hand-off reads. It is rewritten only when one of them or a verdict changes,
# and the views depend on it rather than on the files' dates.
HANDOFF_LEVELS = --level spm_slice=$(SLICE_SIGNOFF_REPORT):$(SLICE_RESULTS) \
	--level spm_column=$(COLUMN_SIGNOFF_REPORT):$(HANDOFF_COLUMN_RESULTS) \
	$(foreach view,spm_slice.lef spm_slice_slow.lib spm_slice_typical.lib spm_slice_fast.lib,--judged $(SLICE_VIEWS)/$(view)=spm_column)

$(HANDOFF_SIGNED): FORCE
	$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_manifest.py verify $(HANDOFF_LEVELS) --output $@

# Layout, netlists and parasitics
# The column's GDS already holds the routed slice in its four places, which
# the check compares with the slice's own GDS before the copy.
$(HANDOFF)/spm_slice/spm_slice.gds: $(HANDOFF_SIGNED) $(STAMPS)/handoff_checks.sha256
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_gds.py $(SLICE_RESULTS)/6_final.gds --top spm_slice
	mkdir -p $(@D) && cp $(SLICE_RESULTS)/6_final.gds $@

$(HANDOFF)/spm_column/spm_column.gds: $(HANDOFF_SIGNED) $(STAMPS)/handoff_checks.sha256
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_gds.py $(HANDOFF_COLUMN_RESULTS)/6_final.gds --top spm_column \
		--block spm_slice=$(SLICE_RESULTS)/6_final.gds:4
	mkdir -p $(@D) && cp $(HANDOFF_COLUMN_RESULTS)/6_final.gds $@

$(HANDOFF)/spm_slice/spm_slice.v: $(HANDOFF_SIGNED)
	mkdir -p $(@D) && cp $(SLICE_RESULTS)/6_final.v $@

$(HANDOFF)/spm_column/spm_column.v: $(HANDOFF_SIGNED)
	mkdir -p $(@D) && cp $(HANDOFF_COLUMN_RESULTS)/6_final.v $@

# The kit has one set of RC rules, so each corner's SPEF is the one extraction.
$(HANDOFF)/spm_slice/spm_slice_%.spef: $(HANDOFF_SIGNED)
	mkdir -p $(@D) && cp $(SLICE_RESULTS)/6_final.spef $@

$(HANDOFF)/spm_column/spm_column_%.spef: $(HANDOFF_SIGNED)
	mkdir -p $(@D) && cp $(HANDOFF_COLUMN_RESULTS)/6_final.spef $@

# Abstracts
# The slice's is the one that the column was built and signed off with.
$(HANDOFF)/spm_slice/spm_slice.lef: $(HANDOFF_SIGNED) $(STAMPS)/handoff_checks.sha256
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_abstract.py --lef $(SLICE_VIEWS)/spm_slice.lef --def $(SLICE_RESULTS)/6_final.def --macro spm_slice \
		--supply VDD=M6 --supply VSS=M6
	mkdir -p $(@D) && cp $(SLICE_VIEWS)/spm_slice.lef $@

# Shapes past the outline
# The M9 straps end 9 nm past the north and south edges, and the top row's M1
# and M2 ground rails 9 nm past the north edge. The ground via stacks from the
# edge rails up to M7 reach 27 nm past both edges, so the obstructions of every
# layer do too. The processing-element column abuts the north edge, so any
# other shape past the outline fails.
COLUMN_PAST_OUTLINE = M9:VDD:N,S:0.009 M9:VSS:N,S:0.009 M1,M2:VSS:N:0.009 \
	M1,M2,M3,M4,M5,M6,M7,M8,M9,LVTN,LVTP,RVTN,RVTP,SLVTN,SLVTP:OBS:N,S:0.027

$(HANDOFF)/spm_column/spm_column.lef: $(COLUMN_VIEWS)/spm_column.lef $(HANDOFF_SIGNED) $(STAMPS)/handoff_checks.sha256
	@for file in $(HANDOFF_PINS_LIKE_$(HANDOFF_RELEASE)); do \
		test -f $$file || { echo "missing $$file: make the hand-off of the release before first"; exit 1; }; done
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_abstract.py --lef $< --def $(HANDOFF_COLUMN_RESULTS)/6_final.def --macro spm_column \
		--supply VDD=M9 --supply VSS=M9 --feed-points $(HANDOFF_BUMPS) \
		$(addprefix --allow-past-outline ,$(COLUMN_PAST_OUTLINE)) $(addprefix --pins-like ,$(HANDOFF_PINS_LIKE_$(HANDOFF_RELEASE))) \
		$(HANDOFF_ABSTRACT_OPTIONS_$(HANDOFF_RELEASE))
	mkdir -p $(@D) && cp $< $@

# Liberty, one corner a file
# From release 2.3 the typical view also carries the level's signed-off power
# under the workload: its leakage, and its dynamic power as energy on each
# edge of clk.
HANDOFF_POWER_RUN_2.3 = release-2.3
HANDOFF_POWER_RUN_3.0 = release-3.0
handoff_power = $(if $(and $(HANDOFF_POWER_RUN_$(HANDOFF_RELEASE)),$(filter TT,$(1))),$(PYTHON) $(PROJECT_ROOT)/scripts/liberty_power.py \
	--lib $$@ --output $$@ --report $(3) --cell $(2) --clock clk --run $(HANDOFF_POWER_RUN_$(HANDOFF_RELEASE)) || { rm -f $$@; exit 1; })

define handoff_liberty
$(HANDOFF)/spm_slice/spm_slice_$(1).lib: $(HANDOFF_SIGNED) $(STAMPS)/handoff_checks.sha256
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_liberty.py $(SLICE_VIEWS)/spm_slice_$(call corner_name,$(1)).lib --cell spm_slice --lef $(SLICE_VIEWS)/spm_slice.lef \
		--corner $(1) --clock clk
	mkdir -p $$(@D) && cp $(SLICE_VIEWS)/spm_slice_$(call corner_name,$(1)).lib $$@
	$(call handoff_power,$(1),spm_slice,$(SLICE_SIGNOFF_REPORT))

$(HANDOFF)/spm_column/spm_column_$(1).lib: $(COLUMN_VIEWS)/spm_column_$(call corner_name,$(1)).lib $(COLUMN_VIEWS)/spm_column.lef \
		$(HANDOFF_SIGNED) $(STAMPS)/handoff_checks.sha256
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_liberty.py $$< --cell spm_column --lef $(COLUMN_VIEWS)/spm_column.lef \
		--corner $(1) --clock clk --clock ring_clk
	mkdir -p $$(@D) && cp $$< $$@
	$(call handoff_power,$(1),spm_column,$(COLUMN_SIGNOFF_REPORT))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))

# Constraints with every value resolved
# One SDC a mode and corner, each written by a session of the routed level
# with its own constraints and that corner alone. The port delays count from a
# reference register that the own constraints choose near the mean clock
# arrival of the corner loaded, and no one register serves SS and FF of the
# 900 MHz slice within 1 ps.
SLICE_TIMING_INPUTS = --top spm_slice --netlist $(SLICE_RESULTS)/6_final.v --spef $(SLICE_RESULTS)/6_final.spef \
	--sdc $(PROJECT_ROOT)/constraints/spm_slice.sdc
COLUMN_TIMING_INPUTS = --top spm_column --netlist $(HANDOFF_COLUMN_RESULTS)/6_final.v --spef $(HANDOFF_COLUMN_RESULTS)/6_final.spef \
	--view $(SLICE_VIEWS)/spm_slice_@CORNER@.lib --sdc $(PROJECT_ROOT)/constraints/spm_column.sdc

sdc_mode_corner = --mode $(word 1,$(subst _, ,$(1))) --corner $(word 2,$(subst _, ,$(1)))

$(HANDOFF)/spm_slice/spm_slice_%.sdc: $(HANDOFF_SIGNED) $(STAMPS)/handoff_slice_sdc.sha256
	mkdir -p $(@D)
	$(HANDOFF_TIMING) write $(SLICE_TIMING_INPUTS) $(call sdc_mode_corner,$*) --output $@ --work $(HANDOFF_WORK)/sdc

$(HANDOFF)/spm_column/spm_column_%.sdc: $(HANDOFF_SIGNED) $(STAMPS)/handoff_column_sdc.sha256
	mkdir -p $(@D)
	$(HANDOFF_TIMING) write $(COLUMN_TIMING_INPUTS) $(call sdc_mode_corner,$*) --output $@ --work $(HANDOFF_WORK)/sdc

# Hand-off SDC against the own constraints
# Worst setup and hold at SS and FF in both modes must agree within 1 ps, each
# corner timed with its own hand-off SDC. The hand-off sessions also write each
# level's timing reports.
$(HANDOFF_REPORTS)/spm_slice_sdc_check.json: $(addprefix $(HANDOFF)/,$(call level_sdcs,spm_slice)) \
		$(HANDOFF_SIGNED) $(STAMPS)/handoff_slice_sdc.sha256
	$(HANDOFF_TIMING) check $(SLICE_TIMING_INPUTS) --handoff-sdc $(HANDOFF)/spm_slice/spm_slice_@MODE@_@CORNER@.sdc \
		--work $(HANDOFF_WORK)/sdc_check --reports $(HANDOFF_REPORTS) || { rm -f $@; exit 1; }

$(HANDOFF_REPORTS)/spm_column_sdc_check.json: $(addprefix $(HANDOFF)/,$(call level_sdcs,spm_column)) \
		$(HANDOFF_SIGNED) $(STAMPS)/handoff_column_sdc.sha256
	$(HANDOFF_TIMING) check $(COLUMN_TIMING_INPUTS) --handoff-sdc $(HANDOFF)/spm_column/spm_column_@MODE@_@CORNER@.sdc \
		--work $(HANDOFF_WORK)/sdc_check --reports $(HANDOFF_REPORTS) || { rm -f $@; exit 1; }

HANDOFF_TIMING_REPORTS = $(foreach level,spm_slice spm_column,$(foreach corner,SS FF,$(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_REPORTS)/$(level)_$(corner)_$(mode).rpt)))

$(HANDOFF_REPORTS)/spm_slice_%.rpt: $(HANDOFF_REPORTS)/spm_slice_sdc_check.json
	@test -s $@ || { echo "missing $@, which the SDC check writes"; rm -f $<; exit 1; }

$(HANDOFF_REPORTS)/spm_column_%.rpt: $(HANDOFF_REPORTS)/spm_column_sdc_check.json
	@test -s $@ || { echo "missing $@, which the SDC check writes"; rm -f $<; exit 1; }

handoff-sdc-check: $(HANDOFF_REPORTS)/spm_slice_sdc_check.json $(HANDOFF_REPORTS)/spm_column_sdc_check.json

# Flat timing and clock reports
# These come from the release's flat timing run, which must have run on the
# present layouts.
HANDOFF_FLAT_REPORTS = $(foreach corner,SS FF,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/flat_$(corner)_$(mode).rpt)) \
	$(HANDOFF_REPORTS)/clock_budget.txt $(HANDOFF_REPORTS)/clock_budget.json
HANDOFF_FETCH = $(PYTHON) $(PROJECT_ROOT)/scripts/handoff_manifest.py fetch \
	--newer-than $(HANDOFF_COLUMN_RESULTS)/6_final.def --newer-than $(SLICE_RESULTS)/6_final.def \
	--hint "run make $(HANDOFF_FLAT_TARGET_$(HANDOFF_RELEASE))"

$(HANDOFF_REPORTS)/flat_SS_%.rpt: FORCE
	$(HANDOFF_FETCH) --source $(HANDOFF_CHECKS_WORK)/flat/slow_$*.rpt --output $@

$(HANDOFF_REPORTS)/flat_FF_%.rpt: FORCE
	$(HANDOFF_FETCH) --source $(HANDOFF_CHECKS_WORK)/flat/fast_$*.rpt --output $@

$(HANDOFF_REPORTS)/clock_budget.%: FORCE
	$(HANDOFF_FETCH) --source $(HANDOFF_CHECKS_WORK)/flat/clock_budget.$* --output $@

# Budgets
# The slice's own insertion comes from the clock-slice logs, which must be
# newer than the slice's layout. The port budgets are read from the SS SDCs.
# The FF ones hold the same delays and differ only in the reference register.
$(HANDOFF_WORK)/clock_slice/%_func.log: FORCE
	$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_manifest.py fetch --newer-than $(SLICE_RESULTS)/6_final.def \
		--hint "run make clock-slice" --source $(CHECKS_WORK)/clock_slice/$*_func.log --output $@

$(HANDOFF)/budgets.json: $(foreach level,spm_slice spm_column,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode)_SS.sdc)) \
		$(HANDOFF_WORK)/clock_slice/slow_func.log $(HANDOFF_WORK)/clock_slice/fast_func.log \
		$(HANDOFF_REPORTS)/clock_budget.json $(STAMPS)/handoff_budgets.sha256
	$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_budgets.py \
		$(foreach level,spm_slice spm_column,$(foreach mode,$(HANDOFF_MODES),--sdc $(level):$(mode)=$(HANDOFF)/$(level)/$(level)_$(mode)_SS.sdc)) \
		--slice-figures $(HANDOFF_WORK)/clock_slice --clock-budget $(HANDOFF_REPORTS)/clock_budget.json --output $@

# Spare lists
# One row a spare cell (instance, cell, group, function and place), written by
# the spare check from the final layout that sign-off judged.
$(HANDOFF)/spm_slice/spm_slice_spares.csv: $(HANDOFF_SIGNED) $(PROJECT_ROOT)/scripts/check_spares.py
	mkdir -p $(@D) $(HANDOFF_WORK)/spares
	$(CHECK_SPARES) $(SPARE_PLAN_SLICE$(SPARE_PLAN_LINE)) --def $(SLICE_RESULTS)/6_final.def --netlist $(SLICE_RESULTS)/6_final.v \
		--list $@ > $(HANDOFF_WORK)/spares/spm_slice.log 2>&1 || { cat $(HANDOFF_WORK)/spares/spm_slice.log; rm -f $@; exit 1; }

# A fix's list gains a column that tells which spares it uses, and the check
# holds them to the fix's own list.
$(HANDOFF)/spm_column/spm_column_spares.csv: $(HANDOFF_SIGNED) $(PROJECT_ROOT)/scripts/check_spares.py \
		$(if $(HANDOFF_SPARES_USED_$(HANDOFF_RELEASE)),$(PROJECT_ROOT)/flow/checks.mk)
	mkdir -p $(@D) $(HANDOFF_WORK)/spares
	$(CHECK_SPARES) $(SPARE_PLAN_COLUMN$(SPARE_PLAN_LINE)) $(if $(HANDOFF_SPARES_USED_$(HANDOFF_RELEASE)),--used "$(HANDOFF_SPARES_USED_$(HANDOFF_RELEASE))") \
		--def $(HANDOFF_COLUMN_RESULTS)/6_final.def --netlist $(HANDOFF_COLUMN_RESULTS)/6_final.v \
		--list $@ > $(HANDOFF_WORK)/spares/spm_column.log 2>&1 || { cat $(HANDOFF_WORK)/spares/spm_column.log; rm -f $@; exit 1; }

# Mask layers
# The column's GDS is compared layer by layer with the one that the release
# before handed off. This tells the chip team which masks change. It is no
# check: it fails only when a file cannot be read or the outlines differ.
HANDOFF_LAYERS_BEFORE = $(HANDOFF_LAYERS_BEFORE_$(HANDOFF_RELEASE))
HANDOFF_GDS_BEFORE = $(HANDOFF_ROOT)/$(HANDOFF_LAYERS_BEFORE)/spm_column/spm_column.gds
HANDOFF_LAYER_REPORTS = $(if $(HANDOFF_LAYERS_BEFORE),reports/spm_column_mask_layers.json reports/spm_column_mask_layers.txt)
HANDOFF_LAYER_WORKERS ?= 2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

$(HANDOFF_REPORTS)/spm_column_mask_layers.json: $(HANDOFF)/spm_column/spm_column.gds $(wildcard $(HANDOFF_GDS_BEFORE)) \
		$(PROJECT_ROOT)/scripts/gds_layer_diff.py
	@test -f $(HANDOFF_GDS_BEFORE) || { echo "missing $(HANDOFF_GDS_BEFORE): make the hand-off of release $(HANDOFF_LAYERS_BEFORE) first"; exit 1; }
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/gds_layer_diff.py $(HANDOFF_GDS_BEFORE) $< \
		--top spm_column --platform $(FLOW_HOME)/platforms/asap7 --old-name $(HANDOFF_LAYERS_BEFORE) --new-name $(HANDOFF_RELEASE) \
		--workers $(HANDOFF_LAYER_WORKERS) --json $@ --report $(HANDOFF_REPORTS)/spm_column_mask_layers.txt || { rm -f $@; exit 1; }

$(HANDOFF_REPORTS)/spm_column_mask_layers.txt: $(HANDOFF_REPORTS)/spm_column_mask_layers.json
	@test -s $@ || { echo "missing $@, which the layer comparison writes"; rm -f $<; exit 1; }

# North pins
# One row a north pin, west to east, with its layer and centre, for the
# processing-element column that abuts the north edge.
$(HANDOFF)/spm_column/spm_column_north_pins.csv: $(HANDOFF_SIGNED) $(PROJECT_ROOT)/scripts/north_pins.py
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT_ROOT)/scripts/north_pins.py --def $(HANDOFF_COLUMN_RESULTS)/6_final.def --expect 770 --output $@ \
		|| { rm -f $@; exit 1; }

# Manifest
HANDOFF_VIEWS = $(HANDOFF_SPARE_LISTS_$(HANDOFF_RELEASE)) $(HANDOFF_EXTRA_VIEWS_$(HANDOFF_RELEASE)) $(foreach level,spm_slice spm_column,$(level)/$(level).gds $(level)/$(level).v $(level)/$(level).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib $(level)/$(level)_$(corner).spef) \
	$(call level_sdcs,$(level))) \
	$(patsubst $(HANDOFF)/%,%,$(HANDOFF_TIMING_REPORTS) $(HANDOFF_FLAT_REPORTS)) \
	reports/spm_slice_sdc_check.json reports/spm_column_sdc_check.json budgets.json $(HANDOFF_LAYER_REPORTS)

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_manifest.py write $(HANDOFF_LEVELS) --root $(HANDOFF) \
		$(addprefix --expect ,$(HANDOFF_VIEWS)) --output $(HANDOFF)/MANIFEST.json \
		--release $(HANDOFF_RELEASE) --change "$(HANDOFF_CHANGE_$(HANDOFF_RELEASE))" $(addprefix --unchanged ,$(HANDOFF_UNCHANGED_$(HANDOFF_RELEASE))) \
		$(if $(HANDOFF_LAYERS_BEFORE),--layer-diff spm_column=reports/spm_column_mask_layers.json )--note "Liberty views are written from the routed layouts with propagated clocks, no source latency and no driving cells" \
		--note "SDC port delays count from the clock arrival at the -reference_pin register, chosen near the mean arrival of the SDC's own corner (NAME_MODE_SS.sdc, NAME_MODE_FF.sdc)"

FORCE:

clean:
	rm -rf build/synth build/slice build/column build/ci build/signoff build/stamps
