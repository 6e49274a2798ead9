# Top-level flow recipes; included by the top Makefile

COLUMN_THREADS ?= 5
COLUMN_WORK = $(BUILD)/column
COLUMN_RESULTS = $(COLUMN_WORK)/results/asap7/spm_column/base
COLUMN_LOGS = $(COLUMN_WORK)/logs/asap7/spm_column/base
COLUMN_REPORTS = $(COLUMN_WORK)/reports/asap7/spm_column/base
COLUMN_CONFIG = $(PROJECT_ROOT)/flow/spm_column/config.mk
COLUMN_HOOKS = $(PROJECT_ROOT)/flow/spm_column
COLUMN_NETLIST = $(SYNTH_DIR)/column/spm_column.v
COLUMN_SDC = $(PROJECT_ROOT)/constraints/spm_column.sdc

# The platform's list is replaced on the command line. It is the slice's, but
# it frees the HB delay cells, which give hold repair twice the delay of a
# BUFx2 for each um2. The column's own inputs need about 50 ps of hold delay
# each at the fast corner.
COLUMN_DONT_USE = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
	AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* \
	SDF* ICG* DFFHQx4*

# laypnr stands in for openroad in every stage. The flow is told that the
# netlist and constraints copied into the results are up to date, or each
# call would synthesize again.
COLUMN_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(COLUMN_CONFIG) WORK_HOME=$(COLUMN_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(COLUMN_THREADS) \
	SYNTH_NETLIST_FILES=$(COLUMN_NETLIST) \
	DONT_USE_CELLS="$(COLUMN_DONT_USE)" COLUMN_BUILD=$(COLUMN_WORK) SLICE_GDS=$(SLICE_RESULTS)/6_final.gds \
	$(if $(GRADE_SLICE_SINK_INSERTION_$(LINE)),SLICE_SINK_INSERTION_PS=$(GRADE_SLICE_SINK_INSERTION_$(LINE))) \
	-o $(COLUMN_RESULTS)/1_2_yosys.v -o $(COLUMN_RESULTS)/1_2_yosys.sdc

.PHONY: column-place column-cts column-grt column-route column-final column-gds column-picture \
	column-flat column-from-cts column-from-grt column-from-route column-from-final clean-column

# Placement, from the synthesized netlist
# The slice's views and GDS come from the slice flow, which must not be set
# off from here, so they are only required to exist.
COLUMN_PLACE_FILES = $(addprefix $(COLUMN_HOOKS)/,config.mk pins.tcl slices.tcl floorplan.tcl pdn.tcl \
	scan_stitch.tcl placed_def.tcl) $(PROJECT_ROOT)/flow/spm_slice/scan_swap.tcl $(PROJECT_ROOT)/tools/column.mk $(SPARE_PLACE_FILES)
# Release 2.1 adds placement blockages ahead of global placement.
COLUMN_PLACE_FILES += $(if $(filter 1,$(SPARES)),$(COLUMN_HOOKS)/blockages.tcl)

# The slice's views count too, so a new slice layout places the top again.
COLUMN_SLICE_VIEWS = $(addprefix $(SLICE_VIEWS)/,spm_slice.lef spm_slice_slow.lib spm_slice_fast.lib)
$(eval $(call content_stamp,column_place,$(COLUMN_NETLIST) $(COLUMN_SDC) $(COLUMN_PLACE_FILES) $(GRADE_SETTINGS),$(COLUMN_SLICE_VIEWS)))
$(COLUMN_RESULTS)/3_place.def: $(STAMPS)/column_place.sha256
	@for file in $(SLICE_VIEWS)/spm_slice.lef $(SLICE_VIEWS)/spm_slice_slow.lib $(SLICE_VIEWS)/spm_slice_fast.lib; do \
		test -f $$file || { echo "missing $$file"; exit 1; }; done
	rm -rf $(COLUMN_WORK)/results $(COLUMN_WORK)/logs $(COLUMN_WORK)/objects $(COLUMN_WORK)/reports
	rm -f $(addprefix $(STAMPS)/column_,$(addsuffix .sha256,cts grt route final gds))
	mkdir -p $(COLUMN_RESULTS)
	cp $(COLUMN_NETLIST) $(COLUMN_RESULTS)/1_2_yosys.v
	cp $(COLUMN_SDC) $(COLUMN_RESULTS)/1_2_yosys.sdc
	$(COLUMN_FLOW) place

# Later stages
# Each stage restarts from the database of the stage before it. Placement
# clears the folder, so it drops the later stages' stamps: a placement equal
# to the last one must still be taken through them. The column-from-* targets
# rerun one stage and the ones after it unconditionally.
$(eval $(call content_stamp,column_cts,$(COLUMN_RESULTS)/3_place.def $(addprefix $(COLUMN_HOOKS)/,cts_pre.tcl cts_post.tcl scan_reorder.tcl clock_report.tcl slice_clock.tcl) $(GRADE_SETTINGS)))
$(COLUMN_RESULTS)/4_cts.odb: $(STAMPS)/column_cts.sha256
	$(COLUMN_FLOW) do-cts

$(eval $(call content_stamp,column_grt,$(COLUMN_RESULTS)/4_cts.odb))
$(COLUMN_RESULTS)/5_1_grt.odb: $(STAMPS)/column_grt.sha256
	$(COLUMN_FLOW) do-5_1_grt

$(eval $(call content_stamp,column_route,$(COLUMN_RESULTS)/5_1_grt.odb))
$(COLUMN_RESULTS)/5_route.odb: $(STAMPS)/column_route.sha256
	$(COLUMN_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(eval $(call content_stamp,column_final,$(COLUMN_RESULTS)/5_route.odb $(addprefix $(COLUMN_HOOKS)/,supply_rc.tcl final_report.tcl clock_report.tcl) $(PROJECT_ROOT)/flow/final_report.tcl))
$(COLUMN_RESULTS)/6_final.def: $(STAMPS)/column_final.sha256
	$(COLUMN_FLOW) do-finish
	grep -E '^(Final|FAIL)' $(COLUMN_LOGS)/6_report.log

$(eval $(call content_stamp,column_gds,$(COLUMN_RESULTS)/6_final.def))
$(COLUMN_RESULTS)/6_final.gds: $(STAMPS)/column_gds.sha256
	@test -f $(SLICE_RESULTS)/6_final.gds || { echo "missing $(SLICE_RESULTS)/6_final.gds"; exit 1; }
	$(COLUMN_FLOW) do-gds

column-place: $(COLUMN_RESULTS)/3_place.def
column-cts: $(COLUMN_RESULTS)/4_cts.odb
column-grt: $(COLUMN_RESULTS)/5_1_grt.odb
column-route: $(COLUMN_RESULTS)/5_route.odb
column-final: $(COLUMN_RESULTS)/6_final.def
column-gds: $(COLUMN_RESULTS)/6_final.gds

column-from-cts:
	$(COLUMN_FLOW) do-cts
	$(MAKE) --no-print-directory column-gds

column-from-grt:
	$(COLUMN_FLOW) do-5_1_grt
	$(MAKE) --no-print-directory column-gds

column-from-route:
	$(COLUMN_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory column-gds

column-from-final:
	$(COLUMN_FLOW) do-finish
	$(COLUMN_FLOW) do-gds

# Flat timing of both levels
# The routed top is linked with the routed slice netlist in all four places,
# each copy with the slice's own parasitics.
# Like the picture, it reads the layout as it stands and sets off no stage.
column-flat:
	@for file in $(COLUMN_RESULTS)/6_final.v $(COLUMN_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef; do \
		test -f $$file || { echo "missing $$file"; exit 1; }; done
	$(COLUMN_FLOW) run SLICE_RESULTS=$(SLICE_RESULTS) RUN_SCRIPT=$(COLUMN_HOOKS)/flat_timing.tcl RUN_LOG_NAME_STEM=7_flat

# Picture of the routed top
# laypnr draws no picture, so openroad reads the final DEF for it.
COLUMN_PICTURE ?= $(COLUMN_WORK)/column.png
COLUMN_PICTURE_WIDTH ?= 600

column-picture:
	@test -f $(COLUMN_RESULTS)/6_final.def || { echo "missing $(COLUMN_RESULTS)/6_final.def"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(COLUMN_FLOW) run OPENROAD_EXE=$(OPENROAD) COLUMN_PICTURE=$(COLUMN_PICTURE) COLUMN_PICTURE_WIDTH=$(COLUMN_PICTURE_WIDTH) \
		RUN_SCRIPT=$(COLUMN_HOOKS)/picture.tcl RUN_LOG_NAME_STEM=7_picture

clean-column:
	rm -rf $(COLUMN_WORK)/results $(COLUMN_WORK)/logs $(COLUMN_WORK)/objects $(COLUMN_WORK)/reports
