# Targets that sign-off does not measure, on the routed levels and the flat column

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK ?= $(BUILD)/checks
CHECKS_THREADS ?= 3
PYTHON ?= python3
SLICE_RESULTS ?= $(BUILD)/slice/results/asap7/spm_slice/base
COLUMN_RESULTS ?= $(BUILD)/column/results/asap7/spm_column/base
SLICE_VIEWS ?= $(BUILD)/column/slice_views

# A limit can be replaced for a trial, e.g. CHECK_LIMITS=skew_ps=20.
CHECK_LIMITS ?=
CHECK_TARGETS = CHECK_THREADS=$(CHECKS_THREADS) $(PYTHON) $(CHECKS_ROOT)/scripts/check_targets.py \
	$(addprefix --limit ,$(CHECK_LIMITS))

# One SPEF a level serves both corners, since the kit has one set of RC rules.
SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
COLUMN_SPEF ?= $(COLUMN_RESULTS)/6_final.spef
SLICE_INSTANCES = u_slice_0 u_slice_1 u_slice_2 u_slice_3
CHECK_SLICE_SDC ?= $(CHECKS_ROOT)/constraints/spm_slice.sdc
CHECK_COLUMN_SDC ?= $(CHECKS_ROOT)/constraints/spm_column.sdc

.PHONY: targets-slice targets-column clock-slice clock-column flat-timing flat-timing-slice targets spares-slice spares-column \
	shift-fault-slice shift-fault-column

targets: targets-slice targets-column clock-slice clock-column flat-timing

# Cell mix, utilization, layers and channels
targets-slice:
	$(CHECK_TARGETS) layout --level slice --out $(CHECKS_WORK)/targets_slice \
		--floorplan $(SLICE_RESULTS)/2_floorplan.def --placed $(SLICE_RESULTS)/3_place.def \
		--routed $(SLICE_RESULTS)/6_final.def

targets-column:
	$(CHECK_TARGETS) layout --level column --out $(CHECKS_WORK)/targets_column \
		--lef $(SLICE_VIEWS)/spm_slice.lef --placed $(COLUMN_RESULTS)/3_place.def \
		--routed $(COLUMN_RESULTS)/6_final.def

# Clock insertion, skew and clock path slew of each level
# The top reads the slice by its timing views and adds the slice's own
# insertion range, from the logs of clock-slice, at each slice clock pin.
# The flat run takes the slice's budget from the same logs. They are read even
# where clock-slice failed, so it is no prerequisite.
SLICE_CLOCK_FIGURES ?= $(CHECKS_WORK)/clock_slice

clock-slice:
	$(CHECK_TARGETS) timing --level slice --out $(CHECKS_WORK)/clock_slice --top spm_slice \
		--netlist $(SLICE_RESULTS)/6_final.v --spef $(SLICE_SPEF) --sdc $(CHECK_SLICE_SDC)

clock-column:
	$(CHECK_TARGETS) timing --level column --out $(CHECKS_WORK)/clock_column --top spm_column \
		--netlist $(COLUMN_RESULTS)/6_final.v --spef $(COLUMN_SPEF) --sdc $(CHECK_COLUMN_SDC) \
		--block-cell spm_slice --view $(SLICE_VIEWS)/spm_slice_@CORNER@.lib --slice-figures $(SLICE_CLOCK_FIGURES)

# Flat timing of both levels, with the clock budget at each slice and the
# worst paths between the slices and the spine
flat-timing:
	$(CHECK_TARGETS) timing --level flat --slack --out $(CHECKS_WORK)/flat --top spm_column \
		--netlist $(COLUMN_RESULTS)/6_final.v --netlist $(SLICE_RESULTS)/6_final.v --spef $(COLUMN_SPEF) \
		$(foreach instance,$(SLICE_INSTANCES),--block $(instance)=$(SLICE_SPEF)) \
		--sdc $(CHECK_COLUMN_SDC) --slice-figures $(SLICE_CLOCK_FIGURES)

# The same script on the slice alone, to try it before the top is routed
flat-timing-slice:
	$(CHECK_TARGETS) timing --level flat --slack --out $(CHECKS_WORK)/flat_slice --top spm_slice \
		--netlist $(SLICE_RESULTS)/6_final.v --spef $(SLICE_SPEF) --sdc $(CHECK_SLICE_SDC)

# Shift-mode coverage, seen to fail
# The constraints once held scan_en at 1 in shift, which held the test enable
# of every clock gate too, and the timer then passed no rising edge to the
# registers and SRAM clock pins behind the gates. Each level's clock check is
# run once more on a copy of its constraints with that line put back, and
# must fail on those sinks in shift; a pass, or a failure for any other
# reason, fails the target.
SHIFT_FAULT_LINE = if {$$::SIGNOFF_MODE eq "shift"} { set_case_analysis 1 [get_ports scan_en] }

# $(1) level, $(2) constraints, $(3) the clock check's other arguments
define shift_fault
	rm -rf $(CHECKS_WORK)/shift_fault_$(1) && mkdir -p $(CHECKS_WORK)/shift_fault_$(1)
	{ cat $(2); echo '$(SHIFT_FAULT_LINE)'; } > $(CHECKS_WORK)/shift_fault_$(1)/held.sdc
	$(CHECK_TARGETS) timing --level $(1) --out $(CHECKS_WORK)/shift_fault_$(1)/check $(3) \
		--sdc $(CHECKS_WORK)/shift_fault_$(1)/held.sdc > $(CHECKS_WORK)/shift_fault_$(1)/check.log 2>&1; \
		status=$$?; cat $(CHECKS_WORK)/shift_fault_$(1)/check.log; \
		test $$status -eq 1 || { echo "the clock check did not fail on scan_en held at 1 in shift"; exit 1; }; \
		grep -Eq '^clock sinks without a rising clock edge \(slow shift\) .*FAIL$$' $(CHECKS_WORK)/shift_fault_$(1)/check.log \
			|| { echo "the clock check failed, but not on the unclocked sinks in shift"; exit 1; }
	@echo "shift fault of the $(1): the clock check fails, as it must"
endef

shift-fault-slice:
	$(call shift_fault,slice,$(CHECK_SLICE_SDC),--top spm_slice --netlist $(SLICE_RESULTS)/6_final.v --spef $(SLICE_SPEF))

shift-fault-column:
	$(call shift_fault,column,$(CHECK_COLUMN_SDC),--top spm_column --netlist $(COLUMN_RESULTS)/6_final.v \
		--spef $(COLUMN_SPEF) --block-cell spm_slice --view $(SLICE_VIEWS)/spm_slice_@CORNER@.lib \
		--slice-figures $(SLICE_CLOCK_FIGURES))

# Spare cells of release 2.1
# The plan's mix and group count of each level (doc/plan.rst, spare cells),
# written here apart from the flow's own settings so that the check holds the
# layout to the plan. Ties, open outputs, scan chains and the 20 um distance
# rule are checked on the placed and the final layout.
SPARE_DISTANCE_UM = 20
spare_mix = inv=INVx2_$(1):2,buf=BUFx4_$(1):1,nand2=NAND2x1_$(1):1,nor2=NOR2x1_$(1):1,aoi21=AOI21x1_$(1):1,oai21=OAI21x1_$(1):1,xor2=XOR2x2_$(1):1,tie=TIELOx1_$(1):1
SPARE_PLAN_SLICE = --groups 21 --mix $(call spare_mix,ASAP7_75t_R),ao22=AO22x2_ASAP7_75t_R:1,dff=SDFHx1_ASAP7_75t_R:2
SPARE_PLAN_COLUMN = --lef $(SLICE_VIEWS)/spm_slice.lef --groups 45 --mix $(call spare_mix,ASAP7_75t_SL),ao22=AO22x2_ASAP7_75t_SL:2,dff=SDFHx1_ASAP7_75t_SL:1
CHECK_SPARES = $(PYTHON) $(CHECKS_ROOT)/scripts/check_spares.py --prefix spare_ --distance $(SPARE_DISTANCE_UM)

# Spares that ECO 2 uses in release 2.2's column, one line a part of the fix:
# the mode taps and one-hot register, the crossing's repeaters, the
# synchronizers, the filter and applied mode, and the STATUS read. The check
# of release 2.2 holds the final layout's used spares to exactly this list.
SPARES_USED_COLUMN = spare_g32_buf_0 spare_g44_buf_0 spare_g32_inv_0 spare_g44_inv_0 spare_g44_nand2_0 spare_g41_nand2_0 \
	spare_g33_nand2_0 spare_g32_nand2_0 spare_g44_dff_0 spare_g41_dff_0 spare_g33_dff_0 spare_g32_dff_0 \
	spare_g12_buf_0 spare_g07_buf_0 spare_g11_buf_0 spare_g06_buf_0 spare_g24_buf_0 spare_g19_buf_0 spare_g25_buf_0 spare_g20_buf_0 \
	spare_g04_dff_0 spare_g04_inv_0 spare_g03_dff_0 spare_g02_dff_0 spare_g02_inv_0 spare_g01_dff_0 \
	spare_g15_dff_0 spare_g15_inv_0 spare_g14_dff_0 spare_g17_dff_0 spare_g17_inv_0 spare_g16_dff_0 \
	spare_g02_xor2_0 spare_g15_xor2_0 spare_g14_xor2_0 spare_g14_ao22_0 spare_g01_oai21_0 spare_g01_inv_0 \
	spare_g01_nand2_0 spare_g14_nand2_0 spare_g00_ao22_0 spare_g14_ao22_1 spare_g00_dff_0 spare_g13_dff_0 \
	spare_g00_inv_0 spare_g13_inv_0 \
	spare_g00_ao22_1 spare_g13_ao22_0 spare_g13_ao22_1

# Spare cells of release 2.3 (LP=1)
# The column gets five more groups, g45 to g49, beside the ring node, since
# ECO 2 took every spare flop there, and two above the upper slices. Each level's check also holds the unused
# spares to the distance rule, so that a fix's list of used spares shows what
# it leaves behind.
SPARE_PLAN_SLICE_LP = $(SPARE_PLAN_SLICE) --unused-distance $(SPARE_DISTANCE_UM)
SPARE_PLAN_COLUMN_LP = --lef $(SLICE_VIEWS)/spm_slice.lef --groups 52 --mix $(call spare_mix,ASAP7_75t_SL),ao22=AO22x2_ASAP7_75t_SL:2,dff=SDFHx1_ASAP7_75t_SL:1 \
	--unused-distance $(SPARE_DISTANCE_UM)
# Release 3.0 (NARROW=1) has groups of its own at both levels: 21 in the
# slice and 60 at the top (doc/plan.rst, Release 3.0).
SPARE_PLAN_SLICE_N = --groups 21 --mix $(call spare_mix,ASAP7_75t_R),ao22=AO22x2_ASAP7_75t_R:1,dff=SDFHx1_ASAP7_75t_R:2 \
	--unused-distance $(SPARE_DISTANCE_UM)
SPARE_PLAN_COLUMN_N = --lef $(SLICE_VIEWS)/spm_slice.lef --groups 60 --mix $(call spare_mix,ASAP7_75t_SL),ao22=AO22x2_ASAP7_75t_SL:2,dff=SDFHx1_ASAP7_75t_SL:1 \
	--unused-distance $(SPARE_DISTANCE_UM)
SPARE_PLAN_LINE = $(if $(filter 1,$(NARROW)),_N,$(if $(filter 1,$(LP)),_LP))

# Floorplan checks of the narrow column (release 3.0): the slice's width is
# what the column's 126.5 um leaves beside the 36.072 um spine, and its pins
# keep release 2.3's order; the column keeps its pitch, the area bar and the
# plan's strip, at the aspect that the width gives.
SLICE_FLOORPLAN_OPTIONS_900n = --max-die-width 45.214 --pin-order-from $(CHECKS_ROOT)/tests/cases/slice_pin_order.txt
COLUMN_FLOORPLAN_OPTIONS_900n = --max-width 126.5 --max-area 45650 --aspect 2.5 3.0 --strip 30 36

# $(1) level, $(2) results folder, $(3) plan, $(4) stage
define spare_check
	$(CHECK_SPARES) $(3) --def $(2)/$(4).def --netlist $(2)/$(4).v --list $(CHECKS_WORK)/spares_$(1)_$(4).csv \
		> $(CHECKS_WORK)/spares_$(1)_$(4).log 2>&1; status=$$?; cat $(CHECKS_WORK)/spares_$(1)_$(4).log; exit $$status
endef

spares-slice:
	@mkdir -p $(CHECKS_WORK)
	$(call spare_check,slice,$(SLICE_RESULTS),$(SPARE_PLAN_SLICE$(SPARE_PLAN_LINE)),3_place)
	$(call spare_check,slice,$(SLICE_RESULTS),$(SPARE_PLAN_SLICE$(SPARE_PLAN_LINE)),6_final)

spares-column:
	@mkdir -p $(CHECKS_WORK)
	$(call spare_check,column,$(COLUMN_RESULTS),$(SPARE_PLAN_COLUMN$(SPARE_PLAN_LINE)),3_place)
	$(call spare_check,column,$(COLUMN_RESULTS),$(SPARE_PLAN_COLUMN$(SPARE_PLAN_LINE)),6_final)

spares-slice-placed:
	@mkdir -p $(CHECKS_WORK)
	$(call spare_check,slice,$(SLICE_RESULTS),$(SPARE_PLAN_SLICE$(SPARE_PLAN_LINE)),3_place)
