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
# The narrow column (release 3.0) is 126.468 um wide, so the port regions grow
# from 17.28 to 21.6 um to hold the same cells, and the strip with them.
ifeq ($(SPM_NARROW),1)
export NORTH_STRIP = 32.4
endif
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

# Scan
# The top's own flops are swapped for scan flops after the floorplan, with the
# slice's swap script, and stitched into chains 16 to 20 after a first global
# placement. The slices' chains pass through as plain wires.
export POST_FLOORPLAN_TCL = $(COLUMN_ROOT)/flow/spm_slice/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COLUMN_FLOW)/scan_stitch.tcl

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

# Spare cells (release 2.1)
# As in the slice, with a second AO22 in place of a second flop, and in SLVT,
# since the top's port and mode paths keep the least slack. The spine takes
# two columns of groups and the north strip two rows. Four more groups stand
# beside the ports' head registers and one by the mode register, where ECO 1
# put its selects and buffers.
ifeq ($(SPM_SPARES),1)
export POST_GLOBAL_PLACE_TCL = $(COLUMN_ROOT)/flow/spare_cells.tcl
export SPARE_MIX = inv INVx2_ASAP7_75t_SL 2  buf BUFx4_ASAP7_75t_SL 1  nand2 NAND2x1_ASAP7_75t_SL 1 \
                   nor2 NOR2x1_ASAP7_75t_SL 1  aoi21 AOI21x1_ASAP7_75t_SL 1  oai21 OAI21x1_ASAP7_75t_SL 1 \
                   ao22 AO22x2_ASAP7_75t_SL 2  xor2 XOR2x2_ASAP7_75t_SL 1  dff SDFHx1_ASAP7_75t_SL 1
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_SL
export SPARE_SITES = $(foreach x,70 88,$(foreach y,9 27 45 63 81 99 117 135 153 171 189 207 225,$(x) $(y))) \
                     $(foreach x,11 34 57 80 103 126 149,$(foreach y,241.4 255.4,$(x) $(y))) \
                     28 249  66 249  99 246  137 249  72 231
export SPARE_DISTANCE = 20
# Placement blockages (flow/spm_column/blockages.tcl). Along the spine's
# middle, the via stacks of the full-height M7 strap at x = 78.3 um leave two
# vertical tracks a gcell, and global route overflowed by one track beside it
# where the clock trunk and the spine's wires to the port strips cross (runs
# grade-900-2 and spare-2): half the cells go there. The VDD rail of the two
# rows at the north edge reaches the grid at the west end only, so a cell
# there sees up to 17 mV of drop at the east end (run spare-2): no cell goes
# there.
export PRE_GLOBAL_PLACE_TCL = $(COLUMN_FLOW)/blockages.tcl
export COLUMN_PLACEMENT_BLOCKAGES = 74 0 83 234 50  0 261.90 $(DIE_WIDTH) $(DIE_HEIGHT) 0
endif

# Release 2.3
# The two rails at the north edge are fed at every strap (pdn.tcl, sourced
# again after pdngen), so cells may use the two rows there again. The band
# along the M7 strap only steers the global placer, and it is removed ahead of
# detailed placement, which would otherwise leave it empty (blockages.tcl).
# ECO 2 took every spare flop by the ring node, so five more groups, g45 to
# g49, stand beside it at the spine's south end, after release 2.1's 45. Two
# more, g50 and g51, fill the gaps of 23 um between the north strip's groups
# above each upper slice, where global placement now puts repeaters at the
# slice's edge (one was 20.1 um from an AO22 spare).
ifeq ($(SPM_LOW_POWER),1)
export SPARE_SITES += 70 2  88 2  70 18  88 18  88 72  45.5 236  112.5 236
export COLUMN_PLACEMENT_BLOCKAGES = 74 0 83 234 50
export PRE_DETAIL_PLACE_TCL = $(COLUMN_FLOW)/blockages.tcl
export POST_PDN_TCL = $(PDN_TCL)
endif

# Narrow column (release 3.0)
# The spine keeps its width and its two columns of spare groups, 9 um inside
# its edges, now 17 groups tall. The strip's two rows of groups stand 18 um
# apart, with one beside each port's head registers and one by the mode
# register at the spine's north end, and the five groups by the ring node keep
# their places. Two more stand just above the upper slices' inner corners,
# where global placement leaves repeaters over the slices' edges (one was
# 26.1 um from an AOI21 spare in run narrow-2).
# No placement band is set along the spine until global route asks for one.
ifeq ($(SPM_NARROW),1)
export SPARE_SITES = $(foreach x,54.2 72.2,$(foreach y,9 27 45 63 81 99 117 135 153 171 189 207 225 243 261 279 297,$(x) $(y))) \
                     $(foreach x,9 27 45 63 81 99 117,$(foreach y,322 337,$(x) $(y))) \
                     21.6 330  49.3 330  77 330  104.7 330  56 311 \
                     54.2 2  72.2 2  54.2 18  72.2 18  72.2 72  36 317.5  90.5 317.5
export COLUMN_PLACEMENT_BLOCKAGES =
endif

# Clock tree
# The four slice clock pins are sinks of the same tree as the top's flops. The
# tree builder counts each slice's insertion from its Liberty view, which is
# about 40 ps short of the real one at SS, so after the tree each slice pin is
# delayed until it arrives the slice's own mean insertion ahead of the mean of
# the top's flops. That insertion is the late mean at SS of the slice's flops
# and SRAM clock pins from its clock pin, from make clock-slice on the routed
# slice (run slice-route-1). After the tree, each scan chain is ordered again
# by clock leaf.
export SLICE_SINK_INSERTION_PS = 213.2
export COLUMN_SDC = $(COLUMN_ROOT)/constraints/spm_column.sdc
export PRE_CTS_TCL = $(COLUMN_FLOW)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export POST_CTS_TCL = $(COLUMN_FLOW)/cts_post.tcl

# Timing repair
# The tree step's own repair would run before the port budgets move to the
# tree's mean arrival, so the post-tree hook repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Routing
# Fill and decap cells go in ahead of the router, so that no wire is drawn too
# close to the decap cells' M1 afterwards.
export PRE_DETAIL_ROUTE_TCL = $(COLUMN_ROOT)/flow/spm_slice/route_fill.tcl

# Final stage
# The slice's GDS is merged in. Its SRAM views have no layout, so their cells
# stay empty.
export SLICE_GDS ?= $(COLUMN_ROOT)/build/slice/results/asap7/spm_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(COLUMN_FLOW)/final_report.tcl
export COLUMN_HOLD_AREA_MAX = 0.10
export COLUMN_SLVT_SHARE_MAX = 0.28
