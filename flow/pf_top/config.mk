# DESIGN
export DESIGN_NAME     = pf_top
export DESIGN_NICKNAME = pf_top
export PLATFORM        = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TOP_FLOW_DIR

# NETLIST, CONSTRAINTS AND PARTITION VIEWS
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_SDC)
export ADDITIONAL_LEFS    += $(PART_LEF)
export ADDITIONAL_LIBS    += $(PART_LIB)
export ADDITIONAL_GDS     += $(PART_GDS)

# LIBRARIES
# Setup is repaired at the slow corner and hold at the fast one, each with
# the partition's view of that corner. The typical corner serves the views.
export ASAP7_USE_VT ?= RVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PART_TYPICAL_LIB)

# FLOORPLAN
# The outline is built from the partition's size: a column of eight
# partitions between a west and an east column, with strips north and south
# and 12 um channels between the rows, 2:1 tall. The east column holds the
# arbiter, the crossbar and the slice port registers, some 35,000 cells of
# the top's 50,000 (the plan counted 16,000 in all). At 60 um its vertical
# tracks ran out where the crossbar's buses meet at mid-height, and at 80 um
# the global route after the tree still left 4,218 gcell edges short
# (top_route_01), so it is 100 um, and the strips take the height that the
# 2:1 outline then adds.
export TOP_WEST_COLUMN   = 16.0
export TOP_EAST_COLUMN   = 100.0
export TOP_ASPECT        = 2.0
export TOP_STRIP_ROWS    = 44
export TOP_CHANNEL_ROWS  = 44
export TOP_CORE_MARGIN   = 1.08
export TOP_MIRROR_LOWER_ROWS = 0
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl

# PINS
# Pins are placed by edge and order from the generated pin list, so the
# stock pin placer is skipped.
export TOP_PIN_ORDER = $(TOP_PIN_LIST)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl

# The slice pins take the middle 35% of the east edge. Every partition's
# head reaches every slice's output register, and with the pins over 70% of
# the edge those buses ran up and down the east column to the far slice
# lanes, which left 12,245 gcell edges short in the global route after the
# tree. At 35% it was 837 (top_route_01).
export TOP_EAST_PIN_SHARE = 0.35

# M7 RESERVATION AND SCAN SWAP
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export TOP_SCAN_SKIP      = *first_stage*

# PARTITIONS AND REGIONS
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export MACRO_PLACE_HALO     = 1.08 1.08
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export TOP_PORT_LANE        = 2.16
export TOP_REGION_DENSITY   = 0.5

# The east units fill 15% of their region, which then spans the slice
# lanes' height. They are mostly the slice multiplexers of the crossbar,
# whose inputs come from every slot band, so their wires, not their cells,
# size the region. At 50% the detailed router left 86,182 violations over
# the crossbar and gave up (top_route_01). With the slot bands, 30% left
# 188% of the routing tracks asked for at the region's lower edge and 20%
# 164%; 15% placed at -232.7 ps but ended the tree step at -1.8 ps and the
# global route with its overflow worked off (top_route_07).
export TOP_EAST_DENSITY     = 0.15

# The slot bands hold registers and the selects that read them, wired mostly
# within the band, so they take the density of the other regions.
export TOP_SLOT_DENSITY     = 0.5

# The east units' region starts 6.5 um east of the partitions. Each
# partition brings 360 pins to its east edge on M4 and M6, and their wires
# turn there onto the vertical layers, which over 6.5 um give about 380
# free tracks on M3, M5 and M7. With the crossbar's cells against the
# partitions, those turns met the crossbar's own wiring where the middle
# channel joins the column, and the global route left 5,184 tracks over the
# derated capacity (top_route_01). With the strip it left 175 (top_route_02).
export TOP_EAST_GAP         = 6.5
export TOP_SLICE_LANE       = 12.096
export TOP_SLICE_CONE       = 6

# POWER GRID
# Bumps of the chiplet's micro-bump array land on M9: each rail on its own
# 50 um grid with 16 um pads, VSS shifted by half a pitch in x and y.
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export TOP_PART_MASTER     = pf_part
export TOP_BUMP_PITCH      = 50.0
export TOP_BUMP_PAD        = 16.0
export TOP_BUMP_VDD_ORIGIN = 25.0 25.0
export TOP_BUMP_VSS_ORIGIN = 50.0 50.0

# ROUTING LAYERS
# M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
# Regions act as fences, so cells that the placer or repair add join the
# group of their neighbours afterwards, and the placer keeps none of its own.
# Feedthrough repeaters stand in the channels that the core wires cross.
# At a target density of 0.55 the crossbar's muxes and their repair buffers
# gathered at 57% where the middle channel meets the east column, and 9,700
# of the 11,458 violations that detailed routing left were there. At 0.40
# detailed routing left 3,506 (top_route_01).
export PLACE_DENSITY ?= 0.40

# A free site on either side of every cell leaves the router a way into the
# pins of the crossbar's dense muxes (top_route_01).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_KEEP_OVERFLOW      = 0
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL        = $(TOP_FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/post_detail_place.tcl
export TOP_REPEATER_CELL      = BUFx6f_ASAP7_75t_L
export TOP_REPEATER_PINS      = A Y
export TOP_SCAN_CHAINS        = 16 17

# LATER STAGES
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk
include $(TOP_FLOW_DIR)/final.mk
