# TOP LAYOUT
# The stock flow scripts run from FLOW_HOME with the top's config and hooks.
# Tool commands come from tools/tools.mk.

TOP_BUILD    ?= $(BUILD)/top
TOP_WORK      = $(abspath $(TOP_BUILD))/flow
TOP_RESULTS   = $(TOP_WORK)/results/asap7/pf_top/base
TOP_REPORTS   = $(TOP_WORK)/reports/asap7/pf_top/base
TOP_LOGS      = $(TOP_WORK)/logs/asap7/pf_top/base
TOP_CONFIG    = $(PROJECT_ROOT)/flow/pf_top/config.mk

TOP_NETLIST  ?= $(abspath $(BUILD))/synth/pf_top/synth.v
TOP_SDC      ?= $(PROJECT_ROOT)/constraints/pf_top_func.sdc
PART_VIEWS   ?= $(abspath $(BUILD))/part
PART_LEF     ?= $(PART_VIEWS)/pf_part.lef
PART_LIB     ?= $(PART_VIEWS)/pf_part_slow.lib
PART_FAST_LIB    ?= $(PART_VIEWS)/pf_part_fast.lib
PART_TYPICAL_LIB ?= $(PART_VIEWS)/pf_part_typical.lib
PART_GDS     ?= $(PART_VIEWS)/pf_part.gds
TOP_PIN_LIST  = $(abspath $(TOP_BUILD))/pin_order.txt
TOP_VT       ?= RVT LVT SLVT
TOP_CORES    ?= 4

# The platform's config sets DONT_USE_CELLS outright, so the list goes on the
# command line. DFFHQx4 has no scan twin.
TOP_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*DC*

# TOP_LAYOUT_TOOL_TCL, TOP_GRT_ESTIMATE_TCL, TOP_FEED_LAYER_TCL,
# TOP_ROUTED_REPAIR_TCL and TOP_CTS_TOOL_ARGS, from tools/tools.mk, hold the
# place-and-route program's own settings and commands, which the repairs,
# the estimates after the global route, the feedthrough hook, the routed
# repair and the tree builder read.
TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOP_CORES) \
	ASAP7_USE_VT="$(TOP_VT)" DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_PIN_LIST=$(TOP_PIN_LIST) \
	PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) PART_FAST_LIB=$(PART_FAST_LIB) PART_TYPICAL_LIB=$(PART_TYPICAL_LIB) PART_GDS=$(PART_GDS) \
	TOP_LAYOUT_TOOL_TCL=$(TOP_LAYOUT_TOOL_TCL) TOP_GRT_ESTIMATE_TCL=$(TOP_GRT_ESTIMATE_TCL) TOP_CTS_TOOL_ARGS="$(TOP_CTS_TOOL_ARGS)" \
	TOP_DROUTE_TOOL_ARGS="$(TOP_DROUTE_TOOL_ARGS)" TOP_FEED_LAYER_TCL=$(TOP_FEED_LAYER_TCL) \
	TOP_ROUTED_REPAIR_TCL=$(TOP_ROUTED_REPAIR_TCL) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-inputs
top-inputs:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@for file in $(TOP_NETLIST) $(TOP_SDC) $(PART_LEF) $(PART_LIB) $(PART_FAST_LIB); do \
	  test -f $$file || { echo "Missing top input $$file"; exit 1; }; done

# The stock flow is called with its netlist marked old, so a new netlist, new
# constraints or a changed placement hook clear every later stage here. The
# settings and hooks of the later stages restart only their own stage.
TOP_CTS_SCRIPTS   = $(wildcard $(PROJECT_ROOT)/flow/pf_top/cts* $(PROJECT_ROOT)/flow/pf_top/clock_*)
TOP_ROUTE_SCRIPTS = $(wildcard $(PROJECT_ROOT)/flow/pf_top/route.mk $(PROJECT_ROOT)/flow/pf_top/route_pre.tcl \
	$(PROJECT_ROOT)/flow/pf_top/route_post.tcl)
TOP_LATER_SCRIPTS = $(TOP_CTS_SCRIPTS) $(TOP_ROUTE_SCRIPTS) \
	$(wildcard $(PROJECT_ROOT)/flow/pf_top/final* $(PROJECT_ROOT)/flow/pf_top/abstract* \
	  $(PROJECT_ROOT)/flow/pf_top/picture*.tcl $(PROJECT_ROOT)/flow/pf_top/power_sources.toml)
TOP_SCRIPTS = $(filter-out $(TOP_LATER_SCRIPTS),$(wildcard $(PROJECT_ROOT)/flow/pf_top/* $(PROJECT_ROOT)/flow/common/*))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(TOP_SCRIPTS)
	mkdir -p $(dir $@)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	cp $< $@

# The constraints source their common part by their own folder, so the flow
# gets a file that sources them in place rather than a copy.
$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	echo "source $(abspath $<)" > $@

# PIN ORDER
# Generated at flow time from the netlist's port list.
$(TOP_PIN_LIST): $(TOP_NETLIST) scripts/top_pin_order.py
	mkdir -p $(dir $@)
	python3 scripts/top_pin_order.py $< -o $@

# FLOORPLAN AND PLACEMENT
.PHONY: floorplan-top place-top
floorplan-top: top-inputs $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_PIN_LIST)
	$(TOP_FLOW) floorplan

place-top: top-inputs $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_PIN_LIST)
	$(TOP_FLOW) place
	grep -h "Placed timing" $(TOP_LOGS)/3_5_place_dp.log

# CLOCK TREE
# Each later stage starts from the database that the stage before saved,
# and runs again when that database, its own settings or the partition views
# that it reads change.
TOP_CTS_DB = $(TOP_RESULTS)/4_cts.odb

$(TOP_CTS_DB): $(TOP_RESULTS)/3_place.odb $(TOP_CTS_SCRIPTS) $(PART_LIB) $(PART_FAST_LIB) $(PART_LIB:.lib=.clock)
	$(TOP_FLOW) do-cts
	grep -h "Clock balance\|Clock region\|Clock u_part\|Tree timing" $(TOP_LOGS)/4_1_cts.log

.PHONY: cts-top
cts-top: top-inputs $(TOP_CTS_DB)

# GLOBAL ROUTE
TOP_GRT_DB = $(TOP_RESULTS)/5_1_grt.odb

$(TOP_GRT_DB): $(TOP_CTS_DB) $(TOP_ROUTE_SCRIPTS)
	$(TOP_FLOW) do-5_1_grt
	grep -h "GRT-0096\|GRT-0018\|overflow" $(TOP_LOGS)/5_1_grt.log | tail -n 5

.PHONY: grt-top
grt-top: top-inputs $(TOP_GRT_DB)

# DETAILED ROUTE AND FILLER CELLS
TOP_ROUTE_DB = $(TOP_RESULTS)/5_route.odb

$(TOP_ROUTE_DB): $(TOP_GRT_DB)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -h "DRT-0199\|Number of violations" $(TOP_LOGS)/5_2_route.log | tail -n 2

.PHONY: route-top
route-top: top-inputs $(TOP_ROUTE_DB)

# CLOCK BALANCE OFFSETS
# The tree step's estimate of each trunk branch against the extraction of a
# routed top that sign-off has read, written into flow/pf_top/clock_offsets.tcl.
# Run it on a routed top of the same placement, whose sign-off run has left
# its parasitics.
TOP_OFFSET_BUILD = $(abspath $(TOP_BUILD))/clock_offsets
TOP_OFFSET_SPEF ?= $(abspath $(BUILD))/signoff/pf_top/parasitics/SS.spef
TOP_OFFSET_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_FLOW_DIR=$(PROJECT_ROOT)/flow/pf_top PART_LIB=$(PART_LIB) \
	$(OPENROAD_EXE) -threads 4 -no_splash -exit $(PROJECT_ROOT)/flow/pf_top/clock_branches.tcl

.PHONY: top-clock-offsets
top-clock-offsets:
	@test -f $(TOP_OFFSET_SPEF) || { echo "No sign-off parasitics of the top at $(TOP_OFFSET_SPEF)"; exit 1; }
	mkdir -p $(TOP_OFFSET_BUILD)
	CLOCK_BRANCH_MODE=estimate CLOCK_BRANCH_DB=$(TOP_RESULTS)/4_cts.odb CLOCK_BRANCH_SDC=$(TOP_RESULTS)/4_cts.sdc \
	  CLOCK_BRANCH_TABLE=$(TOP_OFFSET_BUILD)/estimate.tsv $(TOP_OFFSET_RUN) > $(TOP_OFFSET_BUILD)/estimate.log 2>&1
	CLOCK_BRANCH_MODE=extracted CLOCK_BRANCH_DB=$(TOP_RESULTS)/6_final.odb CLOCK_BRANCH_SDC=$(TOP_RESULTS)/6_final.sdc \
	  CLOCK_BRANCH_SPEF=$(TOP_OFFSET_SPEF) CLOCK_BRANCH_TABLE=$(TOP_OFFSET_BUILD)/extracted.tsv \
	  $(TOP_OFFSET_RUN) > $(TOP_OFFSET_BUILD)/extracted.log 2>&1
	$(CHECK_PYTHON) scripts/clock_offsets.py --estimate $(TOP_OFFSET_BUILD)/estimate.tsv \
	  --extracted $(TOP_OFFSET_BUILD)/extracted.tsv --source "$(TOP_OFFSET_SOURCE)" \
	  --output $(PROJECT_ROOT)/flow/pf_top/clock_offsets.tcl

# FINAL REPORT, DEF AND NETLIST
# The DEF is written again after the report, whether or not the report's
# extraction passed, so that it carries the reserved M7 tracks.
TOP_FINAL_DEF = $(TOP_RESULTS)/6_final.def
TOP_FINAL_SCRIPTS = $(wildcard $(PROJECT_ROOT)/flow/pf_top/final*)

$(TOP_FINAL_DEF): $(TOP_ROUTE_DB) $(TOP_FINAL_SCRIPTS) $(wildcard $(PROJECT_ROOT)/eco/*.tcl)
	$(TOP_FLOW) do-finish; status=$$?; \
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_top/final_def.tcl RUN_LOG_NAME_STEM=6_final_def \
	  && grep -h "M7 reservation" $(TOP_LOGS)/6_final_def.log && exit $$status
	$(MAKE) --no-print-directory final-repair-top || { rm -f $@; exit 1; }

# FINAL REPAIR
# The feedthrough repeaters and their nets stay dont_touch through the A0
# flow, so that its repairs keep each M7 run whole. The placer can still
# take a run's far loads away from the channel where its last repeater
# stands: on top_route_08 the last nets of u_part7's probe_hit and probe_perr
# ran 184 um back up the east column and reached 168.6 ps at sign-off
# against 160. The final stage therefore ends with the ECO script on the
# routed database, under the A0 constraints, with the repeaters freed and no
# cell of the layout moved. Clock nets that miss their transition limit
# get one buffer halfway along (top_route_09: seven nets of the east tree,
# up to 124.6 ps against 80). Hold is repaired to 3 ps, because those
# buffers move part of the east tree later and the first pass's routed
# result then read -8.7 ps at FF. Up to two more passes repair on the
# ECO's own extraction of the routed result. The ECO reads the parasitics
# of a sign-off run that read the routed DEF, if there is one, and extracts
# its own otherwise. The DEF is then written again with the M7 reservation.
# Port registers that the tree clocks more than 50 ps before the mean get a
# leaf buffer of their own (eco/port_skew.tcl). On top_route_10 the earliest,
# the probe queues' write pointers and the register clock's phase flop, came
# 63 to 65 ps before the mean against sign-off's 58.8. The ECO's measure
# read within 0.1 ps of sign-off's on top_route_12; an aim of 40 put a
# buffer in front of 280 registers on top_route_13, up to 44 on one small
# buffer, whose nets then missed their transition limit, so groups of more
# than eight take the tree's own cell. A clock buffer of the repair that
# still misses transition in a later pass is sized up to BUFx24 instead of
# getting a second buffer behind it: on top_route_12 three in a row put
# crossbar output 6's registers 76.5 ps after the mean.
#
# The crossbar's head registers of the outer partitions are clocked early
# and are fed from the slices' ready inputs at the middle of the east edge,
# so their input paths missed setup by 12 to 36 ps on top_route_13 after
# every repair. In the first two passes the port registers that still miss
# get buffers of their own in front of their clock pins, grouped by leaf
# net, while the paths that they launch keep 5 ps and their clock stays
# within the aim after the mean (eco/port_skew.tcl). The final repair is an
# A0 step, so a cell that it sizes up may move to the nearest place where
# it fits; the B0 ECO keeps every cell of its start in place.
TOP_REPAIR_START = $(abspath $(TOP_BUILD))/final_repair
TOP_REPAIR_HOLD_MARGIN = 3
TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
TOP_PORT_SKEW_AIM = 40
TOP_PORT_SKEW_BUFFER = BUFx4f_ASAP7_75t_L
TOP_CLOCK_BUFFER_LARGE = BUFx24_ASAP7_75t_L

.PHONY: final-repair-top
final-repair-top: ECO_HOLD_MARGIN = $(TOP_REPAIR_HOLD_MARGIN)
final-repair-top: ECO_PASSES = 3
final-repair-top: ECO_CLOCK_BUFFER = $(TOP_CLOCK_BUFFER)
final-repair-top: ECO_PORT_SKEW_AIM = $(TOP_PORT_SKEW_AIM)
final-repair-top: ECO_PORT_SKEW_BUFFER = $(TOP_PORT_SKEW_BUFFER)
final-repair-top: ECO_CLOCK_BUFFER_LARGE = $(TOP_CLOCK_BUFFER_LARGE)
final-repair-top: ECO_RESIZED_MAY_MOVE = 1
final-repair-top: ECO_SETUP_SKEW_MARGIN = 5
final-repair-top: top-inputs
	@test -f $(TOP_RESULTS)/6_final.odb -a -f $(TOP_FINAL_DEF) || { echo "No routed top: run make final-top"; exit 1; }
	rm -rf $(TOP_REPAIR_START)
	mkdir -p $(TOP_REPAIR_START)
	for ext in odb def v sdc; do cp $(TOP_RESULTS)/6_final.$$ext $(TOP_REPAIR_START)/pf_top.$$ext || exit 1; done
	$(call eco_run,$(TOP_FLOW) ECO_ROUTE_TCL=$(PROJECT_ROOT)/flow/pf_top/route_pre.tcl,$(TOP_REPAIR_START),pf_top,$(TOP_SDC), \
	  $(TOP_SIGNOFF_OUT),$(TOP_RESULTS),feed_*) RUN_LOG_NAME_STEM=6_repair
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_top/final_def.tcl RUN_LOG_NAME_STEM=6_final_def
	grep -h '^ECO \|DRT-0199' $(TOP_LOGS)/6_repair.log
	grep -h "M7 reservation" $(TOP_LOGS)/6_final_def.log

.PHONY: final-top
final-top: top-inputs $(TOP_FINAL_DEF)

# CLOSING REPAIR
# Sign-off's extraction of the exported layout gives the same total R and C
# as the ECO's own but a finer split with coupling capacitance, and its
# slews come out a few picoseconds higher on long nets: on top_route_09 two
# pins read 162.9 and 161.6 ps against 160 in the whole run, where the final
# repair's own extraction read none over. The closing repair therefore runs
# sign-off's parasitics check on the final DEF, then the final repair again
# on that run's parasitics; the whole run follows on the result.
.PHONY: parasitics-top closing-repair-top
parasitics-top:
	@test -f $(TOP_FINAL_DEF) || { echo "No final DEF of the top: run make final-top"; exit 1; }
	$(SIGNOFF) run signoff/pf_top.toml --only lock,parasitics --out $(TOP_SIGNOFF_OUT) -j $(SIGNOFF_CORES)

closing-repair-top: parasitics-top
	$(MAKE) --no-print-directory final-repair-top

# GDS
# The partition's own GDS is merged into the top's, so the top's GDS waits
# for a routed partition.
TOP_GDS = $(TOP_RESULTS)/6_final.gds

$(TOP_GDS): $(TOP_FINAL_DEF) $(PART_GDS)
	$(TOP_FLOW) do-gds

.PHONY: gds-top
gds-top: top-inputs $(TOP_GDS)

# VIEWS FOR THE CHIPLET
# The abstract leaves the reserved M7 tracks open. Liberty comes at each
# corner, one session a corner, from the parasitics of the top's sign-off
# run, which must have read this very DEF, and from a copy of the mode's
# constraints whose common part has no driving cells, which the models would
# count into every arc. Both read the routed top as it stands, so make
# final-top comes first.
TOP_VIEWS      ?= $(abspath $(TOP_BUILD))/views
TOP_SIGNOFF_OUT ?= $(abspath $(SIGNOFF_RUNS))/pf_top

# top_views: flow command, sign-off run, mode SDC, DEF, views folder
define top_views
	$(PART_VIEW_GUARD) $(2)/report.json $(4)
	mkdir -p $(5)/views_sdc
	cp $(sort $(3) $(PROJECT_ROOT)/constraints/pf_top_func.sdc) $(5)/views_sdc/
	grep -v '^set_driving_cell' $(PROJECT_ROOT)/constraints/pf_top_common.sdc > $(5)/views_sdc/pf_top_common.sdc
	for view in slow:SS typical:TT fast:FF; do \
	  $(1) run CORNERS=$${view%:*} TOP_VIEW_SPEF=$(2)/parasitics/$${view#*:}.spef \
	    TOP_VIEW_SDC=$(5)/views_sdc/$(notdir $(3)) TOP_VIEW_DIR=$(5) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_top/views.tcl RUN_LOG_NAME_STEM=views_$${view%:*} || exit 1; \
	done
	ls -l $(5)/pf_top_slow.lib $(5)/pf_top_typical.lib $(5)/pf_top_fast.lib
endef

# top_abstract: flow command, DEF, views folder
define top_abstract
	mkdir -p $(3)
	$(1) run TOP_VIEW_DIR=$(3) RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_top/abstract.tcl RUN_LOG_NAME_STEM=abstract
	python3 scripts/top_abstract_m7.py $(3)/pf_top_blocked.lef --def $(2) -o $(3)/pf_top.lef
endef

.PHONY: abstract-top views-top
abstract-top: top-inputs
	@test -f $(TOP_RESULTS)/6_final.odb -a -f $(TOP_FINAL_DEF) || { echo "No routed top: run make final-top"; exit 1; }
	$(call top_abstract,$(TOP_FLOW),$(TOP_FINAL_DEF),$(TOP_VIEWS))

views-top: top-inputs
	@test -f $(TOP_RESULTS)/6_final.odb -a -f $(TOP_FINAL_DEF) || { echo "No routed top: run make final-top"; exit 1; }
	$(call top_views,$(TOP_FLOW),$(TOP_SIGNOFF_OUT),$(TOP_SDC),$(TOP_FINAL_DEF),$(TOP_VIEWS))

# CHECKS AND REPORTS ON THE PLACED TOP
# The placement's DEF comes from the detailed-placement hook.
TOP_PLACED_DEF = $(TOP_RESULTS)/3_place.def
TOP_TRIAL      = $(abspath $(TOP_BUILD))/route_trial
TOP_TECH_LEF   = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS  = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: check-top-m7 route-trial-top channels-top pictures-top power-sources-top
check-top-m7:
	python3 scripts/top_m7_check.py $(TOP_PLACED_DEF) --lef $(TOP_TECH_LEF) | tee $(TOP_BUILD)/m7_check.txt

# A global route of the placement, ahead of the clock tree, for congestion.
route-trial-top:
	mkdir -p $(TOP_TRIAL)
	TOP_TRIAL_ODB=$(TOP_RESULTS)/3_place.odb TOP_TRIAL_DIR=$(TOP_TRIAL) \
	  $(OPENROAD_EXE) -threads $(TOP_CORES) -exit flow/pf_top/route_trial.tcl > $(TOP_TRIAL)/route_trial.log 2>&1 \
	  || { tail -n 20 $(TOP_TRIAL)/route_trial.log; exit 1; }

channels-top:
	python3 scripts/top_channel_usage.py $(TOP_PLACED_DEF) --lef $(TOP_CELL_LEFS) $(PART_LEF) \
	  --guides $(TOP_TRIAL)/route.guide -o $(TOP_BUILD)/channels.rpt

pictures-top:
	mkdir -p $(TOP_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(PART_LEF)" \
	  PICTURE_DEF=$(abspath $(TOP_PLACED_DEF)) PICTURE_STEM=$(abspath $(TOP_BUILD))/pictures/pf_top \
	  PICTURE_WIDTH_PX=300 PICTURE_GRID_AREA="340 400 380 440" $(OPENROAD) -gui -no_init -exit flow/pf_top/picture.tcl > $(TOP_BUILD)/pictures/picture.log 2>&1
	test -s $(TOP_BUILD)/pictures/pf_top_place.png && test -s $(TOP_BUILD)/pictures/pf_top_grid.png

# Pictures of the routed top for doc/layout, drawn from the final DEF.
.PHONY: pictures-top-routed
pictures-top-routed:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(PART_LEF)" \
	  PICTURE_DEF=$(abspath $(TOP_FINAL_DEF)) PICTURE_STEM=$(PROJECT_ROOT)/doc/layout/pf_top \
	  PICTURE_WIDTH_PX=600 PICTURE_DETAIL_AREA="340 400 461.4 520" \
	  $(OPENROAD) -gui -no_init -exit flow/pf_top/picture_routed.tcl > $(TOP_BUILD)/picture_routed.log 2>&1
	test -s doc/layout/pf_top_routed.png && test -s doc/layout/pf_top_routed_detail.png

# Sign-off's feed points for the static drop: points on the M9 straps under
# every bump pad, generated from the placed DEF.
power-sources-top:
	python3 scripts/top_power_sources.py $(TOP_PLACED_DEF) --config flow/pf_top/config.mk \
	  -o flow/pf_top/power_sources.toml

# Any stage of the stock flow on its own, such as top-step-do-3_3_place_gp.
top-step-%: top-inputs $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_PIN_LIST)
	$(TOP_FLOW) $*

# Sign-off's early run on the placed DEF, in a folder of its own.
.PHONY: early-top-place
early-top-place:
	$(SIGNOFF) run signoff/pf_top.toml --early $(TOP_PLACED_DEF) --out $(BUILD)/signoff/top_early
