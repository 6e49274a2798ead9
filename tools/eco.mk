# ECO 1 recipes: synthesis of the patched RTL and the ECO stage on the routed column

ECO_SYNTH = $(SYNTH_DIR)/column_eco
ECO_NETLIST = $(ECO_SYNTH)/spm_column.v
ECO_WORK = $(PROJECT_ROOT)/build/column_eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/spm_column/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/spm_column/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/spm_column/base

# The ECO's layout is finished and streamed by the same flow as release 1.0's,
# in a work folder of its own. The router's wires follow its thread count, so
# the count is pinned at that of run eco-1.
ECO_THREADS = 8
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(COLUMN_CONFIG) WORK_HOME=$(ECO_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) \
	SYNTH_NETLIST_FILES=$(ECO_NETLIST) \
	DONT_USE_CELLS="$(COLUMN_DONT_USE)"

.PHONY: synth-column-eco column-eco column-eco-gds column-eco-picture

# Synthesis of the patched copy, for the equivalence of the ECO's netlist
$(eval $(call content_stamp,synth_column_eco,$(ECO_TREE)/.applied $(PROJECT_ROOT)/tools/synth.tcl))
$(ECO_NETLIST): $(STAMPS)/synth_column_eco.sha256
	mkdir -p $(ECO_SYNTH)
	$(GATESYN) --run-record $(ECO_SYNTH)/record.json $(PROJECT_ROOT)/tools/synth.tcl column $(ECO_SYNTH) $(THREADS) $(ECO_TREE) \
		> $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH)/synth.log

synth-column-eco: $(ECO_NETLIST)

# ECO stage
# It starts from release 1.0's routed database and writes the database that
# the flow's final stage takes, with release 1.0's resolved constraints.
$(eval $(call content_stamp,column_eco,$(COLUMN_RESULTS)/6_final.def $(COLUMN_HOOKS)/eco.tcl))
$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/column_eco.sha256
	rm -rf $(ECO_WORK)/results $(ECO_WORK)/logs $(ECO_WORK)/objects $(ECO_WORK)/reports
	rm -f $(addprefix $(STAMPS)/column_eco_,$(addsuffix .sha256,final gds))
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(COLUMN_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(COLUMN_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_START_DB=$(COLUMN_RESULTS)/6_final.odb ECO_START_SDC=$(COLUMN_RESULTS)/6_final.sdc \
		ECO_START_SPEF=$(COLUMN_RESULTS)/6_final.spef ECO_OUT_DB=$@.new \
		ECO_REPORT=$(ECO_REPORTS)/eco.txt ECO_TIMING=$(ECO_REPORTS)/eco_timing
	mv $@.new $@
	cat $(ECO_REPORTS)/eco.txt

$(eval $(call content_stamp,column_eco_final,$(ECO_RESULTS)/6_1_fill.odb $(addprefix $(COLUMN_HOOKS)/,supply_rc.tcl final_report.tcl clock_report.tcl) $(PROJECT_ROOT)/flow/final_report.tcl))
$(ECO_RESULTS)/6_final.def: $(STAMPS)/column_eco_final.sha256
	$(ECO_FLOW) do-6_report
	grep -E '^(Final|FAIL)' $(ECO_LOGS)/6_report.log

$(eval $(call content_stamp,column_eco_gds,$(ECO_RESULTS)/6_final.def))
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/column_eco_gds.sha256
	@test -f $(SLICE_RESULTS)/6_final.gds || { echo "missing $(SLICE_RESULTS)/6_final.gds"; exit 1; }
	$(ECO_FLOW) do-gds

column-eco: $(ECO_RESULTS)/6_final.def
column-eco-gds: $(ECO_RESULTS)/6_final.gds

# Picture of the ECO's layout with its cells marked
ECO_PICTURE ?= $(ECO_WORK)/column_eco.png

column-eco-picture:
	@test -f $(ECO_RESULTS)/6_final.def || { echo "missing $(ECO_RESULTS)/6_final.def"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(ECO_FLOW) run OPENROAD_EXE=$(OPENROAD) COLUMN_PICTURE=$(ECO_PICTURE) COLUMN_PICTURE_WIDTH=$(COLUMN_PICTURE_WIDTH) \
		COLUMN_PICTURE_MARK=eco_mode3_* RUN_SCRIPT=$(COLUMN_HOOKS)/picture.tcl RUN_LOG_NAME_STEM=7_picture
