# SRAM clock gate what-if on release 2.2's slice, run by the router

# The session writes an edited database and SPEF, so its folder can be moved
# out of the build (GATING_WHATIF). Each corner takes sign-off's extraction of
# that corner, and the typical one sign-off's activity.
GATING_WHATIF ?= $(BUILD)/slice_gating_whatif
GATING_WHATIF_CELL ?= ICGx1_ASAP7_75t_R
GATING_WHATIF_CORNERS ?= slow fast typical
GATING_WHATIF_SIGNOFF = $(BUILD)/slice_signoff
GATING_WHATIF_INPUTS = $(addprefix $(SLICE_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef) \
	$(addprefix $(GATING_WHATIF_SIGNOFF)/parasitics/,SS.spef FF.spef TT.spef) \
	$(GATING_WHATIF_SIGNOFF)/activity/activity.tcl
GATING_WHATIF_RUN = $(SLICE_FLOW) NUM_CORES=4 WORK_HOME=$(GATING_WHATIF)/work run \
	RUN_SCRIPT=$(SLICE_HOOKS)/gating_whatif.tcl GATING_WHATIF_CELL=$(GATING_WHATIF_CELL) \
	GATING_WHATIF_DB=$(GATING_WHATIF)/6_final.odb GATING_WHATIF_ACTIVITY=$(GATING_WHATIF)/activity.tcl \
	GATING_WHATIF_LIBERTY=$(GATING_WHATIF_SIGNOFF)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: gating-whatif

gating-whatif:
	@test "$(LINE)" = "900s" || { echo "the what-if is made on release 2.2's slice: give HANDOFF_RELEASE=2.2"; exit 1; }
	@for file in $(GATING_WHATIF_INPUTS); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	mkdir -p $(GATING_WHATIF)
	cp $(GATING_WHATIF_INPUTS) $(GATING_WHATIF)/
	for corner in $(GATING_WHATIF_CORNERS); do \
		spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; *) echo TT;; esac).spef; \
		rm -f $(GATING_WHATIF)/$$corner; \
		$(GATING_WHATIF_RUN) RUN_LOG_NAME_STEM=gating_whatif_$$corner GATING_WHATIF_CORNER=$$corner \
			GATING_WHATIF_SPEF=$(GATING_WHATIF)/$$spef GATING_WHATIF_REPORT=$(GATING_WHATIF)/$$corner \
			> $(GATING_WHATIF)/$$corner.log 2>&1; \
		test -f $(GATING_WHATIF)/$$corner || { tail -20 $(GATING_WHATIF)/$$corner.log; exit 1; }; \
	done
	cd $(GATING_WHATIF) && cat $(GATING_WHATIF_CORNERS)
