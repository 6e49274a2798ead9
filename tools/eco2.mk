# ECO 2 recipes: synthesis of ECO 2's tree, the what-if and the ECO stage on release 2.1's routed column

ECO2_SYNTH = $(SYNTH_DIR)/column_eco2
ECO2_NETLIST = $(ECO2_SYNTH)/spm_column.v
ECO2_WORK = $(BUILD)/column_eco2
ECO2_RESULTS = $(ECO2_WORK)/results/asap7/spm_column/eco2
ECO2_LOGS = $(ECO2_WORK)/logs/asap7/spm_column/eco2
ECO2_REPORTS = $(ECO2_WORK)/reports/asap7/spm_column/eco2

# Release 2.2 is ECO 2 on release 2.1's column only.
ECO2_LINE_CHECK = @test "$(LINE)-$(ECO_LEVEL)" = "900s-2" || \
	{ echo "ECO 2 is made on release 2.1: give GRADE=900 SPARES=1 ECO_LEVEL=2"; exit 1; }

# The ECO's layout is finished and streamed by release 2.1's flow, as flow
# variant eco2 in a work folder of its own, with release 2.1's slice views and
# GDS. The router's wires follow its thread count, so the count is pinned.
ECO2_THREADS = 8
ECO2_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(COLUMN_CONFIG) WORK_HOME=$(ECO2_WORK) FLOW_VARIANT=eco2 \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO2_THREADS) ECO2_NET_LAYERS_TCL=$(PROJECT_ROOT)/tools/eco2_net_layers.tcl \
	SYNTH_NETLIST_FILES=$(ECO2_NETLIST) \
	DONT_USE_CELLS="$(COLUMN_DONT_USE)" COLUMN_BUILD=$(COLUMN_WORK) SLICE_GDS=$(SLICE_RESULTS)/6_final.gds \
	$(if $(GRADE_SLICE_SINK_INSERTION_$(LINE)),SLICE_SINK_INSERTION_PS=$(GRADE_SLICE_SINK_INSERTION_$(LINE)))

.PHONY: synth-column-eco2 column-eco2-whatif column-eco2 column-eco2-gds column-eco2-picture

# Synthesis of ECO 2's tree, for the equivalence of the ECO's netlist
$(eval $(call content_stamp,synth_column_eco2,$(ECO_TREE_2)/.applied $(PROJECT_ROOT)/tools/synth.tcl $(GRADE_SETTINGS)))
$(ECO2_NETLIST): $(STAMPS)/synth_column_eco2.sha256
	$(ECO2_LINE_CHECK)
	mkdir -p $(ECO2_SYNTH)
	$(GATESYN) --run-record $(ECO2_SYNTH)/record.json $(PROJECT_ROOT)/tools/synth.tcl column $(ECO2_SYNTH) $(THREADS) $(ECO_TREE_2) \
		> $(ECO2_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO2_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(ECO2_SYNTH)/synth.log

synth-column-eco2: $(ECO2_NETLIST)

# What-if of the edit, before it is routed
# One corner a session: release 2.1 with sign-off's extraction of the corner,
# the edit with its global route, then the edited database with the same
# extraction for every net that kept its pins. It writes databases, so its
# folder can be moved out of the build (ECO2_WHATIF).
ECO2_WHATIF ?= $(ECO2_WORK)/whatif
ECO2_WHATIF_SPEF = $(BUILD)/column_signoff/parasitics
ECO2_WHATIF_RUN = $(ECO2_FLOW) NUM_CORES=4 WORK_HOME=$(ECO2_WHATIF)/work run \
	RUN_SCRIPT=$(COLUMN_HOOKS)/eco2_whatif.tcl

column-eco2-whatif:
	$(ECO2_LINE_CHECK)
	@for file in $(COLUMN_RESULTS)/6_final.odb $(ECO2_WHATIF_SPEF)/SS.spef $(ECO2_WHATIF_SPEF)/FF.spef; do \
		test -f $$file || { echo "missing $$file"; exit 1; }; done
	mkdir -p $(ECO2_WHATIF)
	for corner in slow fast; do \
		spef=$(ECO2_WHATIF_SPEF)/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
		rm -f $(ECO2_WHATIF)/edited_$$corner.odb $(ECO2_WHATIF)/$${corner}_before; \
		$(ECO2_WHATIF_RUN) RUN_LOG_NAME_STEM=whatif_$${corner}_edit ECO2_WHATIF_CORNER=$$corner ECO2_WHATIF_EDIT=1 \
			ECO2_WHATIF_DB=$(COLUMN_RESULTS)/6_final.odb ECO2_WHATIF_SPEF=$$spef \
			ECO2_WHATIF_OUT=$(ECO2_WHATIF)/edited_$$corner.odb ECO2_WHATIF_REPORT=$(ECO2_WHATIF)/$${corner}_before \
			> $(ECO2_WHATIF)/$${corner}_edit.log 2>&1; \
		test -f $(ECO2_WHATIF)/$${corner}_before || { tail $(ECO2_WHATIF)/$${corner}_edit.log; exit 1; }; \
	done
	for corner in slow fast; do \
		rm -f $(ECO2_WHATIF)/$${corner}_after; \
		$(ECO2_WHATIF_RUN) RUN_LOG_NAME_STEM=whatif_$${corner}_after ECO2_WHATIF_CORNER=$$corner ECO2_WHATIF_EDIT=0 \
			ECO2_WHATIF_DB=$(ECO2_WHATIF)/edited_slow.odb ECO2_WHATIF_SPEF=$(ECO2_WHATIF)/edited_$$corner.odb.spef \
			ECO2_WHATIF_REPORT=$(ECO2_WHATIF)/$${corner}_after > $(ECO2_WHATIF)/$${corner}_after.log 2>&1; \
		test -f $(ECO2_WHATIF)/$${corner}_after || { tail $(ECO2_WHATIF)/$${corner}_after.log; exit 1; }; \
	done
	cat $(ECO2_WHATIF)/slow_before $(ECO2_WHATIF)/fast_before $(ECO2_WHATIF)/slow_after $(ECO2_WHATIF)/fast_after

# ECO stage
# It starts from release 2.1's routed database and writes the database that
# the flow's final stage takes, with release 2.1's resolved constraints and
# the bound of the new first stages. Release 2.1's layout counts by content
# only, so that no change to its sources sets off its flow from here.
ECO2_START = $(addprefix $(COLUMN_RESULTS)/,6_final.odb 6_final.def 6_final.sdc 6_final.spef)
$(eval $(call content_stamp,column_eco2,$(COLUMN_HOOKS)/eco2.tcl $(PROJECT_ROOT)/tools/eco2_net_layers.tcl $(GRADE_SETTINGS),$(ECO2_START)))
$(ECO2_RESULTS)/6_1_fill.odb: $(STAMPS)/column_eco2.sha256
	$(ECO2_LINE_CHECK)
	@for file in $(ECO2_START); do test -f $$file || { echo "missing $$file: release 2.1's column comes first"; exit 1; }; done
	rm -rf $(ECO2_WORK)/results $(ECO2_WORK)/logs $(ECO2_WORK)/objects $(ECO2_WORK)/reports
	rm -f $(addprefix $(STAMPS)/column_eco2_,$(addsuffix .sha256,final gds))
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	$(ECO2_FLOW) run RUN_SCRIPT=$(COLUMN_HOOKS)/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2 \
		ECO_START_DB=$(COLUMN_RESULTS)/6_final.odb ECO_START_SDC=$(COLUMN_RESULTS)/6_final.sdc \
		ECO_START_SPEF=$(COLUMN_RESULTS)/6_final.spef ECO_OUT_DB=$@.new ECO_OUT_SDC=$(ECO2_RESULTS)/6_1_fill.sdc \
		ECO_REPORT=$(ECO2_REPORTS)/eco2.txt ECO_TIMING=$(ECO2_REPORTS)/eco2_timing
	mv $@.new $@
	cat $(ECO2_REPORTS)/eco2.txt

$(eval $(call content_stamp,column_eco2_final,$(ECO2_RESULTS)/6_1_fill.odb \
	$(addprefix $(COLUMN_HOOKS)/,supply_rc.tcl final_report.tcl clock_report.tcl) $(PROJECT_ROOT)/flow/final_report.tcl,$(ECO2_RESULTS)/6_1_fill.sdc))
$(ECO2_RESULTS)/6_final.def: $(STAMPS)/column_eco2_final.sha256
	$(ECO2_FLOW) do-6_report
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	grep -E '^(Final|FAIL)' $(ECO2_LOGS)/6_report.log

$(eval $(call content_stamp,column_eco2_gds,$(ECO2_RESULTS)/6_final.def))
$(ECO2_RESULTS)/6_final.gds: $(STAMPS)/column_eco2_gds.sha256
	@test -f $(SLICE_RESULTS)/6_final.gds || { echo "missing $(SLICE_RESULTS)/6_final.gds"; exit 1; }
	$(ECO2_FLOW) do-gds

column-eco2: $(ECO2_RESULTS)/6_final.def
column-eco2-gds: $(ECO2_RESULTS)/6_final.gds

# Picture of the ECO's layout with the groups of the used spares marked
ECO2_PICTURE ?= $(ECO2_WORK)/column_eco2.png

column-eco2-picture:
	@test -f $(ECO2_RESULTS)/6_final.def || { echo "missing $(ECO2_RESULTS)/6_final.def"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(ECO2_FLOW) run OPENROAD_EXE=$(OPENROAD) COLUMN_PICTURE=$(ECO2_PICTURE) \
		COLUMN_PICTURE_WIDTH=$(COLUMN_PICTURE_WIDTH) COLUMN_PICTURE_MARK="$(SPARES_USED_COLUMN)" \
		RUN_SCRIPT=$(COLUMN_HOOKS)/picture.tcl RUN_LOG_NAME_STEM=7_picture
