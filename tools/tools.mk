# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# EQUIVALENCE
EQUIV ?= eqcheck
EQUIV_RUN := tools/equiv.sh
# Two netlists of one level, such as the B0 ECO's against A0's.
EQUIV_NETLISTS := tools/netlist_equiv.sh

# SIMULATION
SIM ?= poppy
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads 1 $(4)
VERILATOR ?= verilator

# Gate netlists run in four states without their cells' timing, so every flop
# and macro word starts unknown. File lists take include folders and defines
# in the simulator's own form.
SIM_GATE_RUN = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads 1 -nospecify
SIM_INCDIR = +incdir+$(1)
SIM_DEFINE = +define+$(1)

# PLACE AND ROUTE
# The stock flow scripts run on this executable.
OPENROAD_EXE ?= /usr/local/bin/laypnr

# The partition's tree builder is held to 40 ps of skew in all, which keeps
# the port registers near the mean arrival, and aims at 65 ps on the register
# clock pins at the slow corner, which keeps the typical corner under 60 ps.
PART_CTS_TOOL_ARGS ?= -max_skew 40 -max_slew 65

# The top's tree builder aims at 35 ps on its own estimate and holds each
# tree below a region tap to 60 ps of skew. The east region's long tree nets
# read up to three times the estimate in the router's extraction; at a 50 ps
# aim, 16 clock-path pins of top_route_14 were over the 80 ps limit before
# the final repair, and at 35 ps 8 were. The top's layout hooks read the
# router's own repair settings from a script of their own.
TOP_CTS_TOOL_ARGS ?= -max_slew 35 -max_skew 60
TOP_LAYOUT_TOOL_TCL ?= $(PROJECT_ROOT)/tools/top_layout.tcl
TOP_GRT_ESTIMATE_TCL ?= $(PROJECT_ROOT)/tools/top_grt_estimate.tcl
TOP_ROUTED_REPAIR_TCL ?= $(PROJECT_ROOT)/tools/top_routed_repair.tcl
TOP_FEED_LAYER_TCL ?= $(PROJECT_ROOT)/tools/top_feed_layers.tcl

# The top's detailed route stops after two hours of wall time, or once the
# file stop_route appears in the top's build folder, with whatever
# violations are left. On 8 cores a route that converges ends well inside
# that, and one that does not still ends with its database.
TOP_DROUTE_TOOL_ARGS ?= -droute_time_limit 7200 -droute_stop_file $(abspath $(TOP_BUILD))/stop_route

# The B0 ECO's hold repair pads only the ends under its margin, and neither
# of its repairs moves a cell of the start for timing, so that legalization
# moves only new and resized cells. Without the first, the partition's ECO
# added 859 hold buffers to pad ends that met the margin (part_eco_01).
# Setup repair, where the other repairs break setup, changes only cells of the
# failing paths.
ECO_HOLD_TOOL_ARGS ?= -hold_missed_only -skip_cell_moves
ECO_SETUP_TOOL_ARGS ?= -skip_cell_moves -few_cells

# TIMING AND PICTURES
OPENROAD ?= openroad
STA ?= sta
KLAYOUT ?= klayout

# LAYOUT CHECKS
# Flat timing and clock skew run in the place-and-route program, which links
# from Liberty alone and times the flat design in well under a minute.
CHECK_TIMER ?= $(OPENROAD_EXE) -threads 2 -no_splash -exit

# SIGN-OFF
SIGNOFF ?= signoff
