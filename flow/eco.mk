# ECO 1 and ECO 2: the patched copies of the released sources
# The released RTL, bench, model and constraints are copied under build/ and
# the patches in eco/ are applied in order. Release 1.0's files are never
# changed; each ECO's configuration reads its copy. ECO_LEVEL=1 (releases 1.1
# to 2.1) applies ECO 1's pair of patches, ECO_LEVEL=2 (release 2.2) ECO 2's
# pair on top, in a tree of its own.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_LEVEL ?= 1
ifeq ($(filter $(ECO_LEVEL),1 2),)
$(error ECO_LEVEL must be 1 or 2, not $(ECO_LEVEL))
endif
ECO_TREE_1 = $(BUILD)/eco/tree
ECO_TREE_2 = $(BUILD)/eco2/tree
ECO_TREE = $(ECO_TREE_$(ECO_LEVEL))
ECO_PATCHES_1 = $(sort $(wildcard $(ECO_ROOT)/eco/000[12]-*.patch))
ECO_PATCHES_2 = $(sort $(wildcard $(ECO_ROOT)/eco/000[1234]-*.patch))
ECO_PATCHES = $(ECO_PATCHES_$(ECO_LEVEL))
ECO_TREE_STAMP_1 = eco_tree
ECO_TREE_STAMP_2 = eco2_tree
# The tree's .applied file holds the checksums of its sources and patches, so
# that a stage which counts it by content is redone when a patch changes.
ECO_COPIED = rtl tb model tests constraints
ECO_TREE_SOURCES = $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/rtl/sim/*.sv $(ECO_ROOT)/tb/*.sv $(ECO_ROOT)/tb/*.svh \
	$(ECO_ROOT)/tb/*/*.sv $(ECO_ROOT)/model/*.py $(ECO_ROOT)/tests/cases/* $(ECO_ROOT)/constraints/*.sdc)

.PHONY: eco-tree

$(eval $(call content_stamp,$(ECO_TREE_STAMP_$(ECO_LEVEL)),$(ECO_TREE_SOURCES) $(ECO_PATCHES)))
$(ECO_TREE)/.applied: $(STAMPS)/$(ECO_TREE_STAMP_$(ECO_LEVEL)).sha256
	@test $(words $(ECO_PATCHES)) -eq $$(( 2 * $(ECO_LEVEL) )) || { echo "ECO $(ECO_LEVEL) needs $$(( 2 * $(ECO_LEVEL) )) patches in eco/, found: $(notdir $(ECO_PATCHES))"; exit 1; }
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cd $(ECO_ROOT) && cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$(basename $$patch)"; \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_TREE) < $$patch || exit 1; \
	done
	find $(ECO_TREE) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	cp $< $@

eco-tree: $(ECO_TREE)/.applied

# Release 2.3's tree
# Release 2.3 is a design change, not an ECO: its patch in changes/ goes on
# top of ECO 1's and ECO 2's, in a tree of its own that both levels of the
# release are synthesized from.
CHANGE_TREE = $(BUILD)/change/tree
CHANGE_PATCHES = $(ECO_PATCHES_2) $(sort $(wildcard $(ECO_ROOT)/changes/2.3-*.patch))

.PHONY: change-tree

$(eval $(call content_stamp,change_tree,$(ECO_TREE_SOURCES) $(CHANGE_PATCHES)))
$(CHANGE_TREE)/.applied: $(STAMPS)/change_tree.sha256
	@test "$(LINE)" = "900lp" || test "$(LINE)" = "900n" || \
		{ echo "release 2.3's tree is built on its own line: give GRADE=900 SPARES=1 LP=1 (NARROW=1 for release 3.0)"; exit 1; }
	@test $(words $(CHANGE_PATCHES)) -eq 5 || { echo "release 2.3 needs ECO 1's and ECO 2's patches and its own, found: $(notdir $(CHANGE_PATCHES))"; exit 1; }
	rm -rf $(CHANGE_TREE)
	mkdir -p $(CHANGE_TREE)
	cd $(ECO_ROOT) && cp -r $(ECO_COPIED) $(CHANGE_TREE)/
	for patch in $(CHANGE_PATCHES); do \
		echo "applying $$(basename $$patch)"; \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(CHANGE_TREE) < $$patch || exit 1; \
	done
	find $(CHANGE_TREE) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	cp $< $@

change-tree: $(CHANGE_TREE)/.applied

# ECO 1's sign-off and own checks
# The ECO's layout is judged as release 1.0's is: the sign-off run, scan shift
# through every chain, four-state reset, the targets, the clocks, the top's
# floorplan and flat timing with the clock budget at all four slices. The
# ECO adds cells only after routing, so the targets read release 1.0's placed
# layout beside the ECO's routed one.
CHECKS_ECO = $(ECO_ROOT)/build/checks_eco
ECO_FINAL_GATES = $(ECO_RESULTS)/6_final.v $(SLICE_GATES)

.PHONY: signoff-column-eco judge-column-eco signoff-run-column-eco column-eco-floorplan-check \
	scan-column-eco reset4-column-eco targets-column-eco clock-column-eco flat-timing-eco

signoff-column-eco:
	$(MAKE) eco-tree synth-column-eco
	$(MAKE) column-eco-gds
	$(MAKE) -k judge-column-eco

judge-column-eco: signoff-run-column-eco column-eco-floorplan-check scan-column-eco reset4-column-eco \
	targets-column-eco clock-column-eco flat-timing-eco

signoff-run-column-eco:
	$(SIGNOFF) run signoff/spm_column_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) --out build/column_eco_signoff

column-eco-floorplan-check:
	$(PYTHON) $(ECO_ROOT)/scripts/check_top_floorplan.py --config $(COLUMN_CONFIG) \
		--slice-lef $(SLICE_VIEWS)/spm_slice.lef --def $(ECO_RESULTS)/6_final.def

scan-column-eco:
	$(call scan_shift,$(DFT_WORK)/scan_column_eco_final,spm_column,21 --clock clk --clock 20=ring_clk,$(ECO_FINAL_GATES),+define+SPM_COLUMN)

reset4-column-eco:
	$(call reset4,$(DFT_WORK)/reset4_column_eco_synth,reset4_column_tb,$(ECO_NETLIST) $(SLICE_SYNTH_GATES))
	$(call reset4,$(DFT_WORK)/reset4_column_eco_final,reset4_column_tb,$(ECO_FINAL_GATES))

targets-column-eco:
	$(CHECK_TARGETS) layout --level column --out $(CHECKS_ECO)/targets_column \
		--lef $(SLICE_VIEWS)/spm_slice.lef --placed $(COLUMN_RESULTS)/3_place.def \
		--routed $(ECO_RESULTS)/6_final.def

clock-column-eco:
	$(MAKE) --no-print-directory clock-column COLUMN_RESULTS=$(ECO_RESULTS) CHECKS_WORK=$(CHECKS_ECO) \
		SLICE_CLOCK_FIGURES=$(SLICE_CLOCK_FIGURES)

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing COLUMN_RESULTS=$(ECO_RESULTS) CHECKS_WORK=$(CHECKS_ECO) \
		SLICE_CLOCK_FIGURES=$(SLICE_CLOCK_FIGURES)
