# Recipes for synthesis, the slice flow and the equivalence check

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
THREADS ?= 6
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
PYTHON ?= python3

SYNTH_DIR = $(PROJECT_ROOT)/build/synth
SLICE_WORK = $(PROJECT_ROOT)/build/slice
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
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: synth-slice synth-column slice-place slice-eqcheck slice-floorplan-check slice-ci clean-slice

# Synthesis of both levels
$(SYNTH_DIR)/slice/spm_slice.v: $(RTL_FILES) $(PROJECT_ROOT)/constraints/spm_slice.sdc $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)/slice
	$(GATESYN) --run-record $(SYNTH_DIR)/slice/record.json $(PROJECT_ROOT)/tools/synth.tcl slice $(SYNTH_DIR)/slice $(THREADS) > $(SYNTH_DIR)/slice/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/slice/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/slice/synth.log

$(SYNTH_DIR)/column/spm_column.v: $(RTL_FILES) $(PROJECT_ROOT)/constraints/spm_column.sdc $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)/column
	$(GATESYN) --run-record $(SYNTH_DIR)/column/record.json $(PROJECT_ROOT)/tools/synth.tcl column $(SYNTH_DIR)/column $(THREADS) > $(SYNTH_DIR)/column/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/column/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/column/synth.log

synth-slice: $(SYNTH_DIR)/slice/spm_slice.v
synth-column: $(SYNTH_DIR)/column/spm_column.v

# Slice flow through placement
# The netlist and constraints are put where the flow looks for its own
# synthesis result, and make is told they are up to date.
$(SLICE_RESULTS)/3_place.def: $(SYNTH_DIR)/slice/spm_slice.v $(PROJECT_ROOT)/constraints/spm_slice.sdc $(wildcard $(PROJECT_ROOT)/flow/spm_slice/*)
	rm -rf $(SLICE_WORK)
	mkdir -p $(SLICE_RESULTS)
	cp $(SYNTH_DIR)/slice/spm_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(PROJECT_ROOT)/constraints/spm_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) place

slice-place: $(SLICE_RESULTS)/3_place.def

clean-slice:
	rm -rf $(SLICE_WORK)

# Equivalence of the placed slice with its RTL
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real build folder with its inputs one folder below. Scan is held off and
# the chain outputs are taken out of both designs.
SLICE_EQ = $(SLICE_WORK)/eqcheck
SLICE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SLICE_RTL = $(PROJECT_ROOT)/rtl/spm_pkg.sv $(foreach unit,spm_ingress_queue spm_disambiguation_queue spm_bank_array spm_egress_queue spm_tag_match spm_tag_table spm_sram_256x32 spm_clock_gate spm_slice,$(PROJECT_ROOT)/rtl/$(unit).sv)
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
slice-floorplan-check: $(SLICE_RESULTS)/3_place.def
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
		--floorplan $(SLICE_RESULTS)/2_floorplan.def --placed $(SLICE_RESULTS)/3_place.def

slice-ci: slice-place slice-floorplan-check slice-eqcheck
