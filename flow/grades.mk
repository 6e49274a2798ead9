# Speed grades
# GRADE picks the core clock period, the design descriptions and the build
# folders: 800 (releases 1.0 and 1.1, the default) or 900 (release 2.0). The
# period is written once, in constraints/grade_GRADE.sdc, which sign-off reads
# ahead of each level's constraints; the flow and the checks get the same
# value in SPM_CLK_PERIOD. Every script and constraint file serves both.

GRADES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# Release 2.0 is the 900 MHz grade, so its hand-off picks the grade. Release
# 2.1 is the same grade with spare cells.
ifeq ($(HANDOFF_RELEASE),2.0)
GRADE ?= 900
endif
ifeq ($(HANDOFF_RELEASE),2.1)
GRADE ?= 900
SPARES ?= 1
endif
# Release 2.2 is ECO 2 on release 2.1's column, in release 2.1's build folders.
ifeq ($(HANDOFF_RELEASE),2.2)
GRADE ?= 900
SPARES ?= 1
endif
ifeq ($(HANDOFF_RELEASE),2.3)
GRADE ?= 900
SPARES ?= 1
LP ?= 1
endif
# Release 3.0 is release 2.3 in the narrow column's outline.
ifeq ($(HANDOFF_RELEASE),3.0)
GRADE ?= 900
SPARES ?= 1
LP ?= 1
NARROW ?= 1
endif
GRADE ?= 800
GRADES = 800 900
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES), not $(GRADE))
endif

GRADE_SDC = $(GRADES_ROOT)/constraints/grade_$(GRADE).sdc
SPM_CLK_PERIOD := $(shell awk '$$1 == "set" && $$2 == "::spm_clk_period" { print $$3 }' $(GRADE_SDC))
ifeq ($(SPM_CLK_PERIOD),)
$(error no core clock period in $(GRADE_SDC))
endif
export SPM_CLK_PERIOD

# Spare cells
# SPARES=1 builds release 2.1: the 900 MHz grade laid out again with groups of
# spare cells at both levels, in build folders and sign-off configurations of
# its own. The flow reads SPM_SPARES to add the spare step after global
# placement. LINE names the build line: the grade, with an s for spares.
SPARES ?= 0
ifeq ($(filter $(SPARES),0 1),)
$(error SPARES must be 0 or 1, not $(SPARES))
endif
ifeq ($(SPARES)-$(GRADE),1-800)
$(error spare cells come with the 900 MHz grade only (release 2.1))
endif
export SPM_SPARES := $(SPARES)

# Release 2.3
# LP=1 builds release 2.3: release 2.2's function with a clock gate in front
# of every SRAM clock pin, laid out afresh at both levels with spare cells, in
# build folders and sign-off configurations of its own (line 900lp). The flow
# reads SPM_LOW_POWER for the grid and placement changes of that release.
LP ?= 0
ifeq ($(filter $(LP),0 1),)
$(error LP must be 0 or 1, not $(LP))
endif
ifeq ($(LP),1)
ifneq ($(GRADE)-$(SPARES),900-1)
$(error release 2.3 is the 900 MHz grade with spare cells: give GRADE=900 SPARES=1 LP=1)
endif
endif
export SPM_LOW_POWER := $(LP)

# Release 3.0
# NARROW=1 builds release 3.0: release 2.3's design in the outline of the
# narrow column (at most 126.5 um wide), laid out afresh at both levels in
# build folders and sign-off configurations of its own (line 900n). Every
# release 2.3 setting still applies; the flow reads SPM_NARROW for the outline,
# macro, pin, spare and clock changes of the narrow floorplan.
NARROW ?= 0
ifeq ($(filter $(NARROW),0 1),)
$(error NARROW must be 0 or 1, not $(NARROW))
endif
ifeq ($(NARROW),1)
ifneq ($(GRADE)-$(SPARES)-$(LP),900-1-1)
$(error release 3.0 is release 2.3 in a new outline: give GRADE=900 SPARES=1 LP=1 NARROW=1)
endif
endif
export SPM_NARROW := $(NARROW)

# The flows repeat a layout exactly only at a fixed thread count, and release
# 3.0's layouts were built and recorded at eight threads a flow.
ifeq ($(NARROW),1)
THREADS ?= 8
COLUMN_THREADS ?= 8
endif
LINE = $(GRADE)$(if $(filter 1,$(NARROW)),n,$(if $(filter 1,$(LP)),lp,$(if $(filter 1,$(SPARES)),s)))

# Build folders: the 800 MHz grade keeps the folders of releases 1.0 and 1.1.
GRADE_BUILD_800 = $(GRADES_ROOT)/build
GRADE_BUILD_900 = $(GRADES_ROOT)/build/g900
GRADE_BUILD_900s = $(GRADES_ROOT)/build/g900s
GRADE_BUILD_900lp = $(GRADES_ROOT)/build/g900lp
GRADE_BUILD_900n = $(GRADES_ROOT)/build/g900n
BUILD = $(GRADE_BUILD_$(LINE))


# Sign-off configurations and design descriptions
GRADE_SUFFIX_800 =
GRADE_SUFFIX_900 = _900
GRADE_SUFFIX_900s = _spares
GRADE_SUFFIX_900lp = _lp
GRADE_SUFFIX_900n = _narrow
GRADE_SUFFIX = $(GRADE_SUFFIX_$(LINE))
SLICE_CONFIG_TOML = signoff/spm_slice$(GRADE_SUFFIX).toml
COLUMN_CONFIG_TOML = signoff/spm_column$(GRADE_SUFFIX).toml
SLICE_DESIGN_JSON = $(GRADES_ROOT)/designs/spm_slice$(GRADE_SUFFIX).json
COLUMN_DESIGN_JSON = $(GRADES_ROOT)/designs/spm_column$(GRADE_SUFFIX).json

# Column sources
# The 900 MHz grade has release 1.1's function: the column is synthesized from
# the patched copy that ECO 1 builds (empty: the released rtl/).
GRADE_COLUMN_SOURCES_800 =
GRADE_COLUMN_SOURCES_900 = $(GRADE_BUILD_900)/eco/tree
GRADE_COLUMN_SOURCES_900s = $(GRADE_BUILD_900s)/eco/tree
GRADE_COLUMN_SOURCES_900lp = $(GRADE_BUILD_900lp)/change/tree
GRADE_COLUMN_SOURCES_900n = $(GRADE_BUILD_900n)/change/tree

# Slice sources
# Release 2.3 changes the slice too, so both levels read its tree. Empty: the
# released rtl/.
GRADE_SLICE_SOURCES_900lp = $(GRADE_COLUMN_SOURCES_900lp)
GRADE_SLICE_SOURCES_900n = $(GRADE_COLUMN_SOURCES_900n)

# Slice outline
# The 900 MHz grade drops into release 1.1's floorplan, so its slice keeps
# release 1.0's die (run release-1.0, 2_floorplan.def) rather than sizing one
# from its own netlist; the floorplan stops if the netlist then starts above
# the utilization target. Empty: sized from the netlist.
GRADE_SLICE_DIE_800 =
GRADE_SLICE_DIE_900 = 61.020 116.100
GRADE_SLICE_DIE_900s = $(GRADE_SLICE_DIE_900)
GRADE_SLICE_DIE_900lp = $(GRADE_SLICE_DIE_900)
# Release 3.0's slice takes its width from the narrow column and its height
# from the netlist (flow/spm_slice/config.mk).
GRADE_SLICE_DIE_900n =

# Slice clock pin insertion
# The column's tree delays each slice clock pin to the slice's own mean
# insertion (see flow/spm_column/config.mk). The 900 MHz grade's slice has a
# tree of its own, so its figure is measured again by make clock-slice on the
# grade's routed slice: the late mean at SS less the clock's entry, 265.45 -
# 21.08 ps (run grade-900-1, the slice). Empty: the value in the column's flow settings.
GRADE_SLICE_SINK_INSERTION_800 =
GRADE_SLICE_SINK_INSERTION_900 = 244.4
# Release 2.1's slice has a tree of its own again: 238.99 - 15.54 ps (run
# spare-1, the slice).
GRADE_SLICE_SINK_INSERTION_900s = 223.4
# Release 2.3's slice, with its SRAM clocks gated: 258.03 - 27.52 ps (run
# power-1, the slice).
GRADE_SLICE_SINK_INSERTION_900lp = 230.5
# Release 3.0's slice, with its root clock buffer at the pin: 299.43 - 3.00 ps
# (run narrow-1, the slice).
GRADE_SLICE_SINK_INSERTION_900n = 296.4

# Settings above that reach the flow, in a file rewritten only when one of
# them changes, so that the stages that read them are redone then.
GRADE_SETTINGS = $(BUILD)/grade_settings.txt
GRADE_SETTINGS_TEXT = grade $(GRADE): period $(SPM_CLK_PERIOD) ps; column sources $(notdir $(GRADE_COLUMN_SOURCES_$(LINE))); \
	slice die $(GRADE_SLICE_DIE_$(LINE)); slice sink insertion $(GRADE_SLICE_SINK_INSERTION_$(LINE))$(if $(filter 1,$(SPARES)),; spare cells)$(if $(filter 1,$(LP)),; SRAM clock gates)$(if $(filter 1,$(NARROW)),; narrow column)
$(shell mkdir -p $(BUILD) && echo '$(GRADE_SETTINGS_TEXT)' > $(GRADE_SETTINGS).new && \
	{ cmp -s $(GRADE_SETTINGS).new $(GRADE_SETTINGS) && rm -f $(GRADE_SETTINGS).new || mv $(GRADE_SETTINGS).new $(GRADE_SETTINGS); })
