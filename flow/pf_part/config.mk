# DESIGN
export DESIGN_NAME     = pf_part
export DESIGN_NICKNAME = pf_part
export PLATFORM        = asap7

PART_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PART_FLOW_DIR := $(abspath $(PART_FLOW_DIR))
export PART_FLOW_DIR
export PART_COMMON_DIR = $(abspath $(PART_FLOW_DIR)/../common)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PART_NETLIST)
export SDC_FILE            = $(PART_SDC)

# LIBRARIES
# The netlist decides the threshold flavours; the first one named gives the rows' filler and tap cells.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER        = WC

PART_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
PART_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS += $(PART_MACRO_LEFS)
export ADDITIONAL_LIBS += $(PART_MACRO_LIBS)

export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(PART_MACRO_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(PART_MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PART_MACRO_LIBS)

# Clock wires are estimated on M5, where the tree's trunks run.
export LAYER_PARASITICS_FILE = $(PART_FLOW_DIR)/wire_rc.tcl

# FLOORPLAN
# Height holds the 84 um tag macros with a routing strip above and below.
# The width came from the first synthesis (16,236 um2 with the macros) at 52%
# utilization, and stays fixed for the top; an empty width sizes the core from
# the netlist again.
export PART_UTILIZATION  ?= 52
export PART_DIE_HEIGHT   ?= 91.8
export PART_DIE_WIDTH    ?= 345.384
export PART_CORE_MARGIN_X = 0.54
export PART_CORE_MARGIN_Y = 0.54
export PRE_FLOORPLAN_TCL  = $(PART_FLOW_DIR)/size.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW_DIR)/post_floorplan.tcl

# MACROS
export PART_BANK_CHANNEL    = 12.0
export PART_VICTIM_COLUMN   = 20.0
export MACRO_PLACEMENT_TCL  = $(PART_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0

# TAPS AND GRID
export TAPCELL_TCL = $(PART_FLOW_DIR)/tapcell.tcl
export PDN_TCL     = $(PART_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PART_FLOW_DIR)/post_pdn.tcl
export PART_PDN_M5_PITCH  ?= 2.7
export PART_PDN_M6_PITCH  ?= 5.4
export PART_PDN_M5_WIDTH  = 0.12
export PART_PDN_M5_OFFSET = 0.456
export PART_PDN_M6_WIDTH  = 0.288
export PART_PDN_M6_OFFSET = 0.513

# PINS
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PART_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY ?= 0.60
export PART_SCAN_CHAINS = 2
export PART_SCAN_SYNC_FIRST_STAGE = *first_stage*

# CLOCK TREE
# Buffers alone, so that every net of the register tree carries the clock
# upright and the SRAMs can join it anywhere. PART_CTS_TOOL_ARGS holds the
# tree builder's own limits on skew and slew (tools/tools.mk).
export CTS_BUF_LIST   = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS       = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(PART_CTS_TOOL_ARGS)
export PRE_CTS_TCL    = $(PART_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL   = $(PART_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SRAMs on one feed net more than this far apart (um) get feed buffers of
# their own (post_cts.tcl).
export PART_SRAM_FEED_SPAN = 40

# TIMING REPAIR
# Hold is repaired to 12 ps past the 5 ps uncertainty. Flat timing at the
# top reads hold inside a partition 4 to 6 ps worse than the partition does
# alone, sign-off's extraction read a port path 3 ps below the flow's at 6 ps
# (part_route_06), and B0 adds another 5 ps of uncertainty.
export HOLD_SLACK_MARGIN      = 12
export PART_HOLD_BUFFER_NAMES = hold*

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/post_grt.tcl

# FILL
# Plain fillers in every gap. Decap cells placed after routing can break
# spacing to the wires above them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
