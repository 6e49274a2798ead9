# Recipes for synthesis, the slice flow and the equivalence check

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
THREADS ?= 6
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
PYTHON ?= python3

# Build folders are the grade's (flow/grades.mk).
SYNTH_DIR = $(BUILD)/synth
SLICE_WORK = $(BUILD)/slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/spm_slice/base
SLICE_CONFIG = $(PROJECT_ROOT)/flow/spm_slice/config.mk
RTL_FILES = $(wildcard $(PROJECT_ROOT)/rtl/*.sv)

# The platform's list is replaced on the command line, so it is repeated here
# with DFFHQx4, which has no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(SYNTH_DIR)/slice/spm_slice.v \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" SLICE_DIE="$(GRADE_SLICE_DIE_$(LINE))" \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: synth-slice synth-column slice-place slice-cts slice-route slice-final slice-views slice-picture slice-eqcheck slice-floorplan-check slice-ci clean-slice

# Synthesis of both levels
# Release 2.3 reads the slice from its own tree too (flow/grades.mk).
SLICE_SOURCES = $(GRADE_SLICE_SOURCES_$(LINE))
$(eval $(call content_stamp,synth_slice,$(RTL_FILES) $(PROJECT_ROOT)/constraints/spm_slice.sdc $(PROJECT_ROOT)/tools/synth.tcl $(GRADE_SETTINGS) \
	$(if $(SLICE_SOURCES),$(SLICE_SOURCES)/.applied)))
$(SYNTH_DIR)/slice/spm_slice.v: $(STAMPS)/synth_slice.sha256
	mkdir -p $(SYNTH_DIR)/slice
	$(GATESYN) --run-record $(SYNTH_DIR)/slice/record.json $(PROJECT_ROOT)/tools/synth.tcl slice $(SYNTH_DIR)/slice $(THREADS) $(SLICE_SOURCES) > $(SYNTH_DIR)/slice/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/slice/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/slice/synth.log

# The grade may read the column from ECO 1's patched copy (flow/grades.mk).
COLUMN_SOURCES = $(GRADE_COLUMN_SOURCES_$(LINE))
$(eval $(call content_stamp,synth_column,$(RTL_FILES) $(PROJECT_ROOT)/constraints/spm_column.sdc $(PROJECT_ROOT)/tools/synth.tcl \
	$(GRADE_SETTINGS) $(if $(COLUMN_SOURCES),$(COLUMN_SOURCES)/.applied)))
$(SYNTH_DIR)/column/spm_column.v: $(STAMPS)/synth_column.sha256
	mkdir -p $(SYNTH_DIR)/column
	$(GATESYN) --run-record $(SYNTH_DIR)/column/record.json $(PROJECT_ROOT)/tools/synth.tcl column $(SYNTH_DIR)/column $(THREADS) $(COLUMN_SOURCES) > $(SYNTH_DIR)/column/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/column/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/column/synth.log

synth-slice: $(SYNTH_DIR)/slice/spm_slice.v
synth-column: $(SYNTH_DIR)/column/spm_column.v

# Slice flow through placement
# The netlist and constraints are put where the flow looks for its own
# synthesis result, and make is told they are up to date.
SLICE_HOOKS = $(PROJECT_ROOT)/flow/spm_slice
SLICE_PLACE_FILES = $(addprefix $(SLICE_HOOKS)/,config.mk floorplan.tcl pins.tcl macros.tcl tapcell.tcl pdn.tcl \
	floorplan_def.tcl scan_swap.tcl scan_stitch.tcl checks.tcl)
# Release 2.1 adds its spare step after global placement.
SPARE_PLACE_FILES = $(if $(filter 1,$(SPARES)),$(PROJECT_ROOT)/flow/spare_cells.tcl)
SLICE_PLACE_FILES += $(SPARE_PLACE_FILES)

$(eval $(call content_stamp,slice_place,$(SYNTH_DIR)/slice/spm_slice.v $(PROJECT_ROOT)/constraints/spm_slice.sdc $(SLICE_PLACE_FILES) $(GRADE_SETTINGS)))
$(SLICE_RESULTS)/3_place.def: $(STAMPS)/slice_place.sha256
	rm -rf $(SLICE_WORK)
	rm -f $(addprefix $(STAMPS)/slice_,$(addsuffix .sha256,cts route final))
	mkdir -p $(SLICE_RESULTS)
	cp $(SYNTH_DIR)/slice/spm_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(PROJECT_ROOT)/constraints/spm_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) place

slice-place: $(SLICE_RESULTS)/3_place.def

# Slice flow from the tree to the views
# Each stage restarts from the database of the stage before it, so a change
# to one stage's settings reruns that stage and those after it.
SLICE_VIEWS = $(BUILD)/column/slice_views
SLICE_VIEW_CORNERS = slow typical fast

$(eval $(call content_stamp,slice_cts,$(SLICE_RESULTS)/3_place.def $(addprefix $(SLICE_HOOKS)/,clock.mk cts_pre.tcl cts_post.tcl)))
$(SLICE_RESULTS)/4_cts.odb: $(STAMPS)/slice_cts.sha256
	$(SLICE_FLOW) do-cts

$(eval $(call content_stamp,slice_route,$(SLICE_RESULTS)/4_cts.odb $(addprefix $(SLICE_HOOKS)/,route.mk route_access.tcl route_fill.tcl)))
$(SLICE_RESULTS)/5_route.odb: $(STAMPS)/slice_route.sha256
	$(SLICE_FLOW) do-route

$(eval $(call content_stamp,slice_final,$(SLICE_RESULTS)/5_route.odb $(SLICE_HOOKS)/final_report.tcl $(PROJECT_ROOT)/flow/final_report.tcl))
$(SLICE_RESULTS)/6_final.gds: $(STAMPS)/slice_final.sha256
	$(SLICE_FLOW) do-finish
	$(SLICE_FLOW) do-gds
	cat $(SLICE_WORK)/reports/asap7/spm_slice/base/6_final_slice.rpt

# Views for the column, one corner a session, so that each view carries only
# its own corner's delays.
$(eval $(call content_stamp,slice_views,$(SLICE_RESULTS)/6_final.gds $(SLICE_HOOKS)/views.tcl))
$(SLICE_VIEWS)/spm_slice.lef: $(STAMPS)/slice_views.sha256
	mkdir -p $(SLICE_VIEWS)
	for corner in $(SLICE_VIEW_CORNERS); do \
		$(SLICE_FLOW) run CORNERS=$$corner SLICE_VIEWS=$(SLICE_VIEWS) RUN_SCRIPT=$(SLICE_HOOKS)/views.tcl \
			RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done

# Picture of the routed slice
# laypnr draws no picture, so openroad reads the final DEF for it.
OPENROAD ?= $(shell command -v openroad)
SLICE_PICTURE ?= $(SLICE_WORK)/slice.png

slice-picture: $(SLICE_RESULTS)/6_final.gds $(SLICE_HOOKS)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(SLICE_FLOW) run OPENROAD_EXE=$(OPENROAD) SLICE_PICTURE=$(SLICE_PICTURE) \
		RUN_SCRIPT=$(SLICE_HOOKS)/picture.tcl RUN_LOG_NAME_STEM=7_picture

slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds
slice-views: $(SLICE_VIEWS)/spm_slice.lef

clean-slice:
	rm -rf $(SLICE_WORK)

# Equivalence of the placed slice with its RTL
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real build folder with its inputs one folder below. Scan is held off and
# the chain outputs are taken out of both designs.
SLICE_EQ = $(SLICE_WORK)/eqcheck
SLICE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SLICE_RTL_ROOT = $(or $(SLICE_SOURCES),$(PROJECT_ROOT))
SLICE_RTL = $(SLICE_RTL_ROOT)/rtl/spm_pkg.sv $(foreach unit,spm_ingress_queue spm_disambiguation_queue spm_bank_array spm_egress_queue spm_tag_match spm_tag_table spm_sram_256x32 spm_clock_gate spm_slice,$(SLICE_RTL_ROOT)/rtl/$(unit).sv)
comma = ,

slice-eqcheck: $(SLICE_RESULTS)/3_place.def
	rm -rf $(SLICE_EQ)
	mkdir -p $(SLICE_EQ)/in
	$(GATESYN) ref --top spm_slice $(addprefix --lib ,$(SLICE_LIBS)) --remove-port scan_out \
		--findings $(SLICE_EQ)/in/findings.txt -o $(SLICE_EQ)/in/ref.v $(SLICE_RTL) > $(SLICE_EQ)/ref.log 2>&1 || (tail $(SLICE_EQ)/ref.log; exit 1)
	$(PYTHON) $(PROJECT_ROOT)/tools/strip_ports.py $(SLICE_RESULTS)/3_place.v $(SLICE_EQ)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/slice/stages $(SLICE_EQ)/in/st
	sed -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLICE_LIBS),'$(lib)'))|" -e "s|@THREADS@|$(THREADS)|" \
		$(PROJECT_ROOT)/tools/eqcheck_slice.yaml.in > $(SLICE_EQ)/job.yaml
	cd $$(realpath $(SLICE_EQ)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status

# Floorplan and scan targets
# Release 2.1's spare flops stand outside the chains.
SPARE_CHAIN_OPTION = $(if $(filter 1,$(SPARES)),--spare-prefix spare_)

slice-floorplan-check: $(SLICE_RESULTS)/3_place.def
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
		--floorplan $(SLICE_RESULTS)/2_floorplan.def --placed $(SLICE_RESULTS)/3_place.def $(SPARE_CHAIN_OPTION) \
		$(SLICE_FLOORPLAN_OPTIONS_$(LINE))

slice-ci: slice-place slice-floorplan-check slice-eqcheck $(if $(filter 1,$(SPARES)),spares-slice-placed)

# ---------------------------------------------------------------------------
# Scan shift and four-state reset simulations
# The benches are in tb/scan and tb/reset4. Cell models are a run-time copy of
# the kit's, written by scripts/sim_cells.py with a short clock-to-output on
# every flop, and the macros use the project's own models.
DFT_WORK = $(BUILD)/dft
DFT_THREADS = 3
POPPY ?= poppy
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = $(PROJECT_ROOT)/rtl/sim/fakeram7_256x32.sv $(PROJECT_ROOT)/rtl/sim/fakeregfile_128x64.sv
GATE_SIM = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(DFT_THREADS) --build-threads $(DFT_THREADS)
COLUMN_RESULTS = $(BUILD)/column/results/asap7/spm_column/base

# The column's layout holds the routed slice, so its netlist comes along.
SLICE_GATES = $(SLICE_RESULTS)/6_final.v
SLICE_SYNTH_GATES = $(SYNTH_DIR)/slice/spm_slice.v
COLUMN_SYNTH_GATES = $(SYNTH_DIR)/column/spm_column.v $(SLICE_SYNTH_GATES)
COLUMN_PLACED_GATES = $(COLUMN_RESULTS)/3_place.v $(SLICE_GATES)
COLUMN_FINAL_GATES = $(COLUMN_RESULTS)/6_final.v $(SLICE_GATES)

.PHONY: scan-slice scan-column reset4-slice reset4-column

# $(1) run folder, $(2) design, $(3) chain count and clocks, $(4) netlists, $(5) defines
define scan_shift
	@for file in $(4); do test -f $$file || { echo "SCAN SHIFT FAIL: missing $$file"; exit 1; }; done
	rm -rf $(1)
	mkdir -p $(1)
	$(PYTHON) $(PROJECT_ROOT)/scripts/scan_chains.py --top $(2) $(addprefix --netlist ,$(4)) \
		--models $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v) $(MACRO_MODELS) --chains $(3) $(SPARE_CHAIN_OPTION) \
		--table $(1)/chains.txt --list $(1)/flops.txt > $(1)/chains.log; status=$$?; cat $(1)/chains.log; exit $$status
	$(PYTHON) $(PROJECT_ROOT)/scripts/sim_cells.py --kit $(KIT_CELL_MODELS) --output $(1)/cells.v $(4)
	cd $(1) && $(GATE_SIM) --top scan_shift_tb $(5) $(PROJECT_ROOT)/tb/scan/scan_shift_tb.sv cells.v $(4) \
		$(MACRO_MODELS) +chains=chains.txt > shift.log 2>&1; status=$$?; \
		grep -E '^chain [0-9]+ cycle|^chain [0-9]+:|SCAN SHIFT|ERROR|error' shift.log; \
		test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' shift.log
endef

# $(1) run folder, $(2) bench, $(3) netlists
# The bench runs at the grade's core period: a run-time copy of it takes the
# grade's value in place of its own, and the run stops if that line is gone.
# The copy's time precision is 100 fs, since half of 1.111 ns rounds to
# 0.556 ns at the bench's own 1 ps.
RESET4_PERIOD_NS = $(shell awk 'BEGIN { printf "%.3f", $(SPM_CLK_PERIOD) / 1000.0 }')
# $(4), where given, is the folder of the reset copies (ECO 2 reads its tree's)
reset4_bench = $(if $(1),$(1),$(PROJECT_ROOT)/tb/reset4)
define reset4
	@for file in $(3); do test -f $$file || { echo "RESET4 FAIL: missing $$file"; exit 1; }; done
	rm -rf $(1)
	mkdir -p $(1)
	$(PYTHON) $(PROJECT_ROOT)/scripts/sim_cells.py --kit $(KIT_CELL_MODELS) --output $(1)/cells.v $(3)
	grep -q '^  localparam real PERIOD_NS = 1.25;$$' $(call reset4_bench,$(4))/$(2).sv || { echo "RESET4 FAIL: no period line in $(2).sv"; exit 1; }
	grep -q '^`timescale 1ns/1ps$$' $(call reset4_bench,$(4))/$(2).sv || { echo "RESET4 FAIL: no timescale line in $(2).sv"; exit 1; }
	sed -e 's/^  localparam real PERIOD_NS = 1.25;$$/  localparam real PERIOD_NS = $(RESET4_PERIOD_NS);/' \
		-e 's|^`timescale 1ns/1ps$$|`timescale 1ns/100fs|' $(call reset4_bench,$(4))/$(2).sv > $(1)/$(2).sv
	echo "RESET4 core period $(RESET4_PERIOD_NS) ns"
	cd $(1) && $(GATE_SIM) --top $(2) $(PROJECT_ROOT)/rtl/spm_pkg.sv $(1)/$(2).sv cells.v $(3) \
		$(MACRO_MODELS) > reset4.log 2>&1; status=$$?; \
		grep -E '^cycle|RESET4|ERROR|error' reset4.log; \
		test $$status -eq 0 && grep -q '^RESET4 PASS' reset4.log
endef

scan-slice:
	$(call scan_shift,$(DFT_WORK)/scan_slice_placed,spm_slice,4 --clock clk,$(SLICE_RESULTS)/3_place.v)
	$(call scan_shift,$(DFT_WORK)/scan_slice_final,spm_slice,4 --clock clk,$(SLICE_GATES))

scan-column:
	$(call scan_shift,$(DFT_WORK)/scan_column_placed,spm_column,21 --clock clk --clock 20=ring_clk,$(COLUMN_PLACED_GATES),+define+SPM_COLUMN)
	$(call scan_shift,$(DFT_WORK)/scan_column_final,spm_column,21 --clock clk --clock 20=ring_clk,$(COLUMN_FINAL_GATES),+define+SPM_COLUMN)

# Release 2.3 reads the reset benches of its own tree, which holds ECO 2's.
RESET4_BENCHES = $(if $(filter 1,$(LP)),$(CHANGE_TREE)/tb/reset4)

reset4-slice:
	$(call reset4,$(DFT_WORK)/reset4_slice_synth,reset4_slice_tb,$(SLICE_SYNTH_GATES),$(RESET4_BENCHES))
	$(call reset4,$(DFT_WORK)/reset4_slice_placed,reset4_slice_tb,$(SLICE_RESULTS)/3_place.v,$(RESET4_BENCHES))
	$(call reset4,$(DFT_WORK)/reset4_slice_final,reset4_slice_tb,$(SLICE_GATES),$(RESET4_BENCHES))

reset4-column:
	$(call reset4,$(DFT_WORK)/reset4_column_synth,reset4_column_tb,$(COLUMN_SYNTH_GATES),$(RESET4_BENCHES))
	$(call reset4,$(DFT_WORK)/reset4_column_placed,reset4_column_tb,$(COLUMN_PLACED_GATES),$(RESET4_BENCHES))
	$(call reset4,$(DFT_WORK)/reset4_column_final,reset4_column_tb,$(COLUMN_FINAL_GATES),$(RESET4_BENCHES))

