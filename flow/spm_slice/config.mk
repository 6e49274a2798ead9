# Bank slice flow settings

# Design
export DESIGN_NAME = spm_slice
export DESIGN_NICKNAME = spm_slice
export PLATFORM = asap7
export SLICE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(SLICE_DIR)/../..)
export SDC_FILE = $(PROJECT_ROOT)/constraints/spm_slice.sdc

# Synthesis result
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/slice/spm_slice.v

# Libraries
# The slow corner drives every repair. All three thresholds are offered, and
# the share of SLVT cells is checked after placement against the leakage budget.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The SRAM views have no layout, so their cells stay empty in the merged GDS.
export GDS_ALLOW_EMPTY = fake.*

# Repair corners
# Setup is repaired at SS and hold at both SS and FF. The SRAMs have one
# view, which stands in both lists.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical list serves only the slice's timing view at TT.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline follows the netlist's area at this utilization, with the height
# set from the width so that the column keeps its aspect ratio.
export SLICE_UTILIZATION = 0.54
export SLICE_HEIGHT_PER_WIDTH = 1.7
export SLICE_HEIGHT_EXTRA = 13.0
export SLICE_CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Macros
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export SLICE_HALO_X = 1.08
export MACRO_ROWS_HALO_X = $(SLICE_HALO_X)
export SLICE_HALO_Y = 0.54
export MACRO_ROWS_HALO_Y = $(SLICE_HALO_Y)
export SLICE_BANK_CHANNEL = 6.48
export SLICE_BAND_SHARE = 0.25

# Taps and grid
export TAPCELL_TCL = $(SLICE_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SLICE_SCAN_CHAINS = 4

# Checks at the end of placement
export SLICE_SDC = $(PROJECT_ROOT)/constraints/spm_slice.sdc
export SLICE_SLVT_SHARE_MAX = 0.28
export POST_PDN_TCL = $(SLICE_DIR)/floorplan_def.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)/checks.tcl

# Spare cells (release 2.1)
# Groups of spare gates and flops are added after global placement, for
# metal-only fixes later. The mix gives each function's cell and count, and the
# sites give the group centres in um, numbered in this order. Every functional
# cell must then lie within the distance (um) of a spare of each function.
ifeq ($(SPM_SPARES),1)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/spare_cells.tcl
export SPARE_MIX = inv INVx2_ASAP7_75t_R 2  buf BUFx4_ASAP7_75t_R 1  nand2 NAND2x1_ASAP7_75t_R 1 \
                   nor2 NOR2x1_ASAP7_75t_R 1  aoi21 AOI21x1_ASAP7_75t_R 1  oai21 OAI21x1_ASAP7_75t_R 1 \
                   ao22 AO22x2_ASAP7_75t_R 1  xor2 XOR2x2_ASAP7_75t_R 1  dff SDFHx1_ASAP7_75t_R 2
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_SITES = $(foreach x,9 27.5,$(foreach y,8.5 25.5 42.5 59.5 76.5 93.5 110.5,$(x) $(y))) \
                     42 6.5  55 6.5  42 107  55 107  48.4 27.5  48.4 56  48.4 84.5
export SPARE_DISTANCE = 20
endif

# Narrow column (release 3.0)
# The column's pitch sets the slice's width: two slices and the 36.072 um spine
# in at most 126.5 um leave a core of 817 sites (44.118 um), and the height
# follows from the area. It is sized at 53.8%, since the floorplan's timing
# repair adds buffers after this count (8.5 um2, which took 53.98% to 54.10%
# in run narrow-1).
# The tag table stands south of the banks
# (macros.tcl), and the clock tree's root beside the clock pin (cts_pre.tcl).
# The spare groups cover the west band in one column, the channel in front of
# the outer banks, the rows south of them and the rows above the banks.
ifeq ($(SPM_NARROW),1)
export SLICE_CORE_WIDTH = 44.118
export SLICE_UTILIZATION = 0.538
export SLICE_TABLE_Y = 4.32
export SLICE_ROOT_CELL = BUFx4_ASAP7_75t_R
export SLICE_ROOT_OFFSET = 1.0
export SLICE_ROOT_DISTANCE_MAX = 5.0
export SPARE_SITES = $(foreach y,9 25 41 57 73 89 105 121 137 153,11 $(y)) \
                     $(foreach y,44 64 84 104 124,33 $(y))  32.5 4  39 20  37 36  26 136  39 136  33 151
endif

# Clock tree, routing and final stages
include $(SLICE_DIR)/clock.mk
include $(SLICE_DIR)/route.mk
