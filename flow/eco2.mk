# Release 2.2's sign-off and own checks
# ECO 2's layout is judged as release 2.1's column is: the sign-off run, the
# top's floorplan, scan shift through every chain, four-state reset, the
# targets, the clocks and flat timing with the clock budget at all four
# slices, and the spare check. The ECO moves no cell, so the targets read
# release 2.1's placed layout beside the ECO's routed one, and the spare check
# holds the used spares to the list in flow/checks.mk. The layout targets
# leave every spare out of the hold and SLVT shares; the spare check gives
# both shares with the used spares counted as cells.
CHECKS_ECO2 = $(BUILD)/checks_eco2
ECO2_FINAL_GATES = $(ECO2_RESULTS)/6_final.v $(SLICE_GATES)

.PHONY: signoff-column-eco2 judge-column-eco2 signoff-run-column-eco2 column-eco2-floorplan-check \
	scan-column-eco2 reset4-column-eco2 targets-column-eco2 clock-column-eco2 flat-timing-eco2 spares-column-eco2

signoff-column-eco2:
	$(MAKE) eco-tree synth-column-eco2
	$(MAKE) column-eco2-gds
	$(MAKE) -k judge-column-eco2

judge-column-eco2: signoff-run-column-eco2 column-eco2-floorplan-check scan-column-eco2 reset4-column-eco2 \
	targets-column-eco2 clock-column-eco2 flat-timing-eco2 spares-column-eco2

signoff-run-column-eco2:
	$(SIGNOFF) run signoff/spm_column_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) --out $(BUILD)/column_eco2_signoff

column-eco2-floorplan-check:
	$(PYTHON) $(ECO_ROOT)/scripts/check_top_floorplan.py --config $(COLUMN_CONFIG) \
		--slice-lef $(SLICE_VIEWS)/spm_slice.lef --def $(ECO2_RESULTS)/6_final.def

scan-column-eco2:
	$(call scan_shift,$(DFT_WORK)/scan_column_eco2_final,spm_column,21 --clock clk --clock 20=ring_clk,$(ECO2_FINAL_GATES),+define+SPM_COLUMN)

reset4-column-eco2:
	$(call reset4,$(DFT_WORK)/reset4_column_eco2_synth,reset4_column_tb,$(ECO2_NETLIST) $(SLICE_SYNTH_GATES),$(ECO_TREE_2)/tb/reset4)
	$(call reset4,$(DFT_WORK)/reset4_column_eco2_final,reset4_column_tb,$(ECO2_FINAL_GATES),$(ECO_TREE_2)/tb/reset4)

targets-column-eco2:
	$(CHECK_TARGETS) layout --level column --out $(CHECKS_ECO2)/targets_column \
		--lef $(SLICE_VIEWS)/spm_slice.lef --placed $(COLUMN_RESULTS)/3_place.def \
		--routed $(ECO2_RESULTS)/6_final.def

clock-column-eco2:
	$(MAKE) --no-print-directory clock-column COLUMN_RESULTS=$(ECO2_RESULTS) CHECKS_WORK=$(CHECKS_ECO2) \
		SLICE_CLOCK_FIGURES=$(SLICE_CLOCK_FIGURES)

flat-timing-eco2:
	$(MAKE) --no-print-directory flat-timing COLUMN_RESULTS=$(ECO2_RESULTS) CHECKS_WORK=$(CHECKS_ECO2) \
		SLICE_CLOCK_FIGURES=$(SLICE_CLOCK_FIGURES)

spares-column-eco2:
	@mkdir -p $(CHECKS_ECO2)
	$(CHECK_SPARES) $(SPARE_PLAN_COLUMN) --used "$(SPARES_USED_COLUMN)" \
		--def $(ECO2_RESULTS)/6_final.def --netlist $(ECO2_RESULTS)/6_final.v --list $(CHECKS_ECO2)/spares_column_6_final.csv \
		> $(CHECKS_ECO2)/spares_column_6_final.log 2>&1; status=$$?; cat $(CHECKS_ECO2)/spares_column_6_final.log; exit $$status
