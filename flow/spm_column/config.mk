# Scratchpad column top level, flow settings

export DESIGN_NAME = spm_column
export DESIGN_NICKNAME = spm_column
export PLATFORM = asap7

export COLUMN_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export COLUMN_FLOW := $(COLUMN_ROOT)/flow/spm_column
export COLUMN_BUILD ?= $(COLUMN_ROOT)/build/column

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(COLUMN_ROOT)/build/synth/column/spm_column.v
export SDC_FILE = $(COLUMN_ROOT)/constraints/spm_column.sdc

# Libraries
# RVT comes first, so flops and clock buffers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# The slice is a hard macro with views written from its placed or routed database.
export SLICE_VIEWS ?= $(COLUMN_BUILD)/slice_views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/spm_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/spm_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/spm_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/spm_slice_fast.lib

# Outline
# The die follows the slice outline: two slices on each side of the spine,
# a plain channel between the north and south slice, and the port strip
# above them. Widths are whole sites (0.054 um), heights whole rows (0.27 um).
export SPINE_WIDTH = 36.072
export SLICE_CHANNEL = 2.16
export NORTH_STRIP = 28.08
SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_VIEWS)/spm_slice.lef 2>/dev/null)
ifeq ($(words $(SLICE_SIZE)),0)
  $(error the slice abstract $(SLICE_VIEWS)/spm_slice.lef is missing; write the slice views first)
endif
export SLICE_WIDTH := $(word 1,$(SLICE_SIZE))
export SLICE_HEIGHT := $(word 2,$(SLICE_SIZE))
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", 2 * $(SLICE_WIDTH) + $(SPINE_WIDTH) }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", 2 * $(SLICE_HEIGHT) + $(SLICE_CHANNEL) + $(NORTH_STRIP) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

# Floorplan
export FOOTPRINT_TCL = $(COLUMN_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(COLUMN_FLOW)/slices.tcl
export POST_MACRO_PLACE_TCL = $(COLUMN_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(COLUMN_FLOW)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(COLUMN_FLOW)/supply_rc.tcl

# Routing layers
# M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The top's own logic fills about a fifth of the free area. A high target keeps
# the port queues and crossbar registers packed beside the pins they serve.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(COLUMN_FLOW)/placed_def.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 10
