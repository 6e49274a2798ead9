# Column views for the hand-off, written by laypnr; included by the top Makefile
# after the release is chosen

HANDOFF_THREADS ?= 4
HANDOFF_WORK = $(HANDOFF_WORK_ROOT)/$(HANDOFF_RELEASE)
COLUMN_VIEWS = $(HANDOFF_WORK)/column_views
HANDOFF_SIGNED = $(HANDOFF_WORK)/signed_off.json

# The flow's run target keeps its logs under a work folder of its own, so that
# the column's results and logs stay as sign-off judged them. The release's
# slice views are named, since the flow settings' default is the 800 MHz line's.
COLUMN_VIEW_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(COLUMN_CONFIG) WORK_HOME=$(HANDOFF_WORK)/flow \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(HANDOFF_THREADS) SLICE_VIEWS=$(SLICE_VIEWS)

# One laypnr session a corner, reading the slice's view of the same corner.
# The record of the signed-off layouts holds the checksums of the database,
# the parasitics and the slice's views, so a session reruns when one changes.
# The column repairs at slow and fast only, so the typical list is given here.
# The slow session also writes the abstract.
$(eval $(call content_stamp,handoff_column_views,$(COLUMN_HOOKS)/views.tcl $(COLUMN_SDC) $(COLUMN_CONFIG) $(PROJECT_ROOT)/tools/handoff.mk))
$(COLUMN_VIEWS)/spm_column_%.lib: $(HANDOFF_SIGNED) $(STAMPS)/handoff_column_views.sha256
	mkdir -p $(COLUMN_VIEWS)
	rm -f $@
	$(COLUMN_VIEW_FLOW) run CORNERS=$* TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/spm_slice_typical.lib' \
		VIEW_DATABASE=$(HANDOFF_COLUMN_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF_COLUMN_RESULTS)/6_final.spef VIEW_DIR=$(COLUMN_VIEWS) \
		RUN_SCRIPT=$(COLUMN_HOOKS)/views.tcl RUN_LOG_NAME_STEM=views_$* > $(COLUMN_VIEWS)/views_$*.log 2>&1 \
		|| { tail -20 $(COLUMN_VIEWS)/views_$*.log; exit 1; }
	grep -E 'WARNING|Column view written' $(COLUMN_VIEWS)/views_$*.log
	grep -q '^read $(SLICE_VIEWS)/spm_slice_$*.lib ' $(COLUMN_VIEWS)/views_$*.log \
		|| { echo "the $* session did not read the release's slice view $(SLICE_VIEWS)/spm_slice_$*.lib"; rm -f $@; exit 1; }
	test -s $@

$(COLUMN_VIEWS)/spm_column.lef: $(COLUMN_VIEWS)/spm_column_slow.lib
	@test -s $@ || { echo "missing $@, which the slow session writes"; rm -f $<; exit 1; }
