# PARTITION LAYOUT
# The stock flow scripts run from FLOW_HOME with the partition's own config
# and hooks. Tool commands come from tools/tools.mk.

PART_BUILD    ?= $(BUILD)/part
PART_WORK      = $(abspath $(PART_BUILD))/flow
PART_RESULTS   = $(PART_WORK)/results/asap7/pf_part/base
PART_REPORTS   = $(PART_WORK)/reports/asap7/pf_part/base
PART_LOGS      = $(PART_WORK)/logs/asap7/pf_part/base
PART_CONFIG    = $(PROJECT_ROOT)/flow/pf_part/config.mk

PART_NETLIST  ?= $(PART_SYNTH_DIR)/synth.v
PART_SDC      ?= $(PROJECT_ROOT)/constraints/pf_part_func.sdc
# The threshold flavours that synthesis maps to, RVT first for taps and fill.
PART_VT       ?= RVT LVT SLVT
PART_CORES    ?= 4
PART_PYTHON   ?= python3

# The platform's config sets DONT_USE_CELLS outright, so the list goes on the
# command line. DFFHQx4 has no scan twin, and the scan flops stay usable for sizing.
PART_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*DC*

# The stages after placement also free the hold buffers HB1xp67 to HB4xp67,
# which give about twice a BUFx2's delay for their area, and keep every other
# small cell barred. Hold repair with them took 2.28% of the cell area at the
# tree step, against 4.44% with plain buffers.
PART_LATE_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* H?xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*DC*

PART_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(PART_CORES) \
	ASAP7_USE_VT="$(PART_VT)" DONT_USE_CELLS="$(PART_DONT_USE)" \
	PART_NETLIST=$(abspath $(PART_NETLIST)) PART_SDC=$(abspath $(PART_SDC)) \
	PART_CTS_TOOL_ARGS="$(PART_CTS_TOOL_ARGS)" \
	-o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc

.PHONY: part-tools
part-tools:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }

# The stock flow knows neither the hooks nor a changed netlist, so a change
# to any input starts the layout again from the netlist. The scripts of the
# stages after placement are left out, because each of those stages starts
# again from the database of the stage before.
PART_LATE_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/pf_part/,pre_cts.tcl post_cts.tcl shift_hold.tcl \
	post_grt.tcl summary.tcl report_final.tcl views.tcl picture_routed.tcl)
PART_SCRIPTS = $(filter-out $(PART_LATE_SCRIPTS),$(wildcard $(PROJECT_ROOT)/flow/pf_part/* $(PROJECT_ROOT)/flow/common/*))
# The mode's SDC sources its neighbours from its own folder, so they travel with it.
PART_SDC_FILES = $(PART_SDC) $(filter-out $(PART_SDC),$(wildcard $(dir $(PART_SDC))pf_part_*.sdc))

# Synthesis makes the netlist if it is missing or older than the RTL.
.PHONY: part-inputs
part-inputs: part-tools $(PART_NETLIST)
	@test -f $(PART_NETLIST) || { echo "No partition netlist at $(PART_NETLIST)"; exit 1; }
	@test -f $(PART_SDC) || { echo "No partition constraints at $(PART_SDC)"; exit 1; }
	mkdir -p $(PART_RESULTS)
	cat $(PART_NETLIST) $(PART_SDC_FILES) $(PART_SCRIPTS) | sha1sum > $(PART_RESULTS)/inputs.new
	if ! cmp -s $(PART_RESULTS)/inputs.new $(PART_RESULTS)/inputs.sha1; then \
	  rm -f $(PART_RESULTS)/[1-6]_*; \
	  cp $(PART_NETLIST) $(PART_RESULTS)/1_2_yosys.v; \
	  cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc; \
	  for file in $(filter-out $(PART_SDC),$(PART_SDC_FILES)); do cp $$file $(PART_RESULTS)/; done; \
	fi
	mv $(PART_RESULTS)/inputs.new $(PART_RESULTS)/inputs.sha1

PART_INPUTS = part-inputs

# FLOORPLAN
.PHONY: floorplan-part
floorplan-part: $(PART_INPUTS)
	$(PART_FLOW) floorplan

# PLACEMENT
# The report step times the placed design at both corners and writes the DEF
# that sign-off's early run and the pictures read. A global route of the
# placed design then shows how full the channels are, and a static drop of the
# grid at the SRAMs' powers how well it feeds the cells.
.PHONY: place-part
place-part: $(PART_INPUTS)
	$(PART_FLOW) place
	for mode in func shift; do \
	  $(PART_FLOW) run PART_REPORT_MODE=$$mode RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_part/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_report_$$mode || exit 1; \
	done
	$(PART_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_part/route_check.tcl RUN_LOG_NAME_STEM=3_route_check
	grep -h '^PLACED' $(PART_REPORTS)/part_place_func.rpt $(PART_REPORTS)/part_place_shift.rpt
	grep -h '^ROUTED' $(PART_REPORTS)/part_place_route.rpt
	grep -h 'GRT-9010\|GRT-9011\|GRT-9012' $(PART_LOGS)/3_route_check.log || true
	$(PART_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_part/grid_check.tcl RUN_LOG_NAME_STEM=3_grid_check
	grep -h 'Net  \|Worstcase IR drop\|Percentage drop' $(PART_LOGS)/3_grid_check.log

# CLOCK TREE
# The flow's tree step builds the tree, hangs the SRAMs on it and repairs
# timing in the functional mode; hold in shift mode is repaired after it.
PART_RUN = $(PART_FLOW) run

cts-part grt-part route-part final-part views-part: PART_DONT_USE = $(PART_LATE_DONT_USE)

.PHONY: cts-part
cts-part: part-tools
	@test -f $(PART_RESULTS)/3_place.odb || { echo "No placed partition: run make place-part"; exit 1; }
	rm -f $(PART_RESULTS)/4_* $(PART_RESULTS)/5_* $(PART_RESULTS)/6_*
	$(PART_FLOW) do-4_1_cts
	$(PART_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_part/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	@test -f $(PART_RESULTS)/4_cts.odb || { echo "Shift-mode hold repair wrote no 4_cts.odb"; exit 1; }
	grep -h '^SUMMARY' $(PART_REPORTS)/part_cts_func.rpt $(PART_REPORTS)/part_cts_shift.rpt

# GLOBAL ROUTE
# Repair on global-route wires follows in the same step.
.PHONY: grt-part
grt-part: part-tools
	@test -f $(PART_RESULTS)/4_cts.odb || { echo "No clock tree: run make cts-part"; exit 1; }
	rm -f $(PART_RESULTS)/5_* $(PART_RESULTS)/6_*
	$(PART_FLOW) do-5_1_grt
	grep -h '^SUMMARY' $(PART_REPORTS)/part_grt_func.rpt

# DETAILED ROUTE AND FILL
.PHONY: route-part
route-part: part-tools
	@test -f $(PART_RESULTS)/5_1_grt.odb || { echo "No global route: run make grt-part"; exit 1; }
	rm -f $(PART_RESULTS)/5_2_* $(PART_RESULTS)/5_3_* $(PART_RESULTS)/5_route* $(PART_RESULTS)/6_*
	$(PART_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -h 'DRT-0199\|Total wire length =' $(PART_LOGS)/5_2_route.log | tail -2

# FINAL REPORT AND GDS
# The flow's final step writes the DEF, netlist and SPEF; the partition's own
# report then times each mode with a SPEF read for each corner.
.PHONY: final-part
final-part: part-tools
	@test -f $(PART_RESULTS)/5_route.odb || { echo "No routed partition: run make route-part"; exit 1; }
	rm -f $(PART_RESULTS)/6_*
	$(PART_FLOW) do-finish
	$(PART_FLOW) do-gds
	for mode in func shift; do \
	  $(PART_RUN) PART_REPORT_MODE=$$mode RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_part/report_final.tcl \
	    RUN_LOG_NAME_STEM=6_report_$$mode || exit 1; \
	done
	grep -h '^SUMMARY' $(PART_REPORTS)/part_final_func.rpt $(PART_REPORTS)/part_final_shift.rpt
	grep -h '^SUMMARY ROUTED antenna' $(PART_LOGS)/6_report_func.log

# Every stage after placement, one after the other. The views follow the
# partition's sign-off run.
.PHONY: layout-part
layout-part:
	for stage in cts grt route final; do $(MAKE) --no-print-directory $$stage-part || exit 1; done

# VIEWS FOR THE TOP
# LEF, Liberty at each corner and GDS of the routed partition, made after
# its sign-off run, whose parasitics the Liberty views read. The run must
# have read this very DEF. The top's flow reads these files at any time, so
# each is written under a temporary name and renamed. The views read the
# mode's own constraints from a copy whose common part has no driving cells,
# and so keep the specification's limits where the layout's SDC carries the
# tighter one of its repairs.
PART_VIEWS = $(abspath $(PART_BUILD))
PART_VIEW_SDC_DIR = $(PART_VIEWS)/views_sdc
PART_SIGNOFF_OUT = $(abspath $(BUILD))/signoff/pf_part
PART_VIEW_GUARD = $(PART_PYTHON) -c 'import hashlib, json, sys; \
	report = json.load(open(sys.argv[1])); \
	digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	sys.exit(0 if digest in report["inputs"].values() else "The sign-off run in " + sys.argv[1] + " did not read " + sys.argv[2])'

.PHONY: views-part abstract-part
views-part abstract-part: part-tools
	@test -f $(PART_RESULTS)/6_final.odb || { echo "No routed partition: run make final-part"; exit 1; }
	@test -f $(PART_RESULTS)/6_final.gds || { echo "No GDS of the partition: run make final-part"; exit 1; }
	$(PART_VIEW_GUARD) $(PART_SIGNOFF_OUT)/report.json $(PART_RESULTS)/6_final.def
	mkdir -p $(PART_VIEW_SDC_DIR)
	cp $(PART_SDC) $(PART_VIEW_SDC_DIR)/
	grep -v '^set_driving_cell' $(dir $(PART_SDC))pf_part_common.sdc > $(PART_VIEW_SDC_DIR)/pf_part_common.sdc
	for view in slow:SS typical:TT fast:FF; do \
	  $(PART_RUN) CORNERS=$${view%:*} PART_VIEW_SPEF=$(PART_SIGNOFF_OUT)/parasitics/$${view#*:}.spef \
	    PART_VIEW_SDC=$(PART_VIEW_SDC_DIR)/$(notdir $(PART_SDC)) PART_VIEW_DIR=$(PART_VIEWS) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_part/views.tcl RUN_LOG_NAME_STEM=views_$${view%:*} || exit 1; \
	done
	cp $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/pf_part.gds.new
	mv $(PART_VIEWS)/pf_part.gds.new $(PART_VIEWS)/pf_part.gds
	grep -h '^VIEW' $(PART_LOGS)/views_*.log
	ls -l $(PART_VIEWS)/pf_part.lef $(PART_VIEWS)/pf_part_slow.lib $(PART_VIEWS)/pf_part_typical.lib $(PART_VIEWS)/pf_part_slow.clock \
	  $(PART_VIEWS)/pf_part_fast.lib $(PART_VIEWS)/pf_part.gds

# The guard must refuse a DEF that the sign-off run did not read.
.PHONY: test-part-views
test-part-views:
	@test -f $(PART_SIGNOFF_OUT)/report.json || { echo "No sign-off run of the partition in $(PART_SIGNOFF_OUT)"; exit 1; }
	if $(PART_VIEW_GUARD) $(PART_SIGNOFF_OUT)/report.json tests/cases/views_unread.def; then \
	  echo "The views' guard took a DEF that sign-off did not read"; exit 1; fi
	echo "The views' guard refused a DEF that sign-off did not read, as it must"

# FLOORPLAN AND SCAN CHECK
PART_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
PART_CHECK = $(PART_PYTHON) scripts/check_floorplan.py --def $(PART_RESULTS)/3_place.def \
	--config flow/pf_part/config.mk $(foreach lef,$(PART_LEFS),--lef $(lef))

.PHONY: check-part-floorplan test-part-floorplan
check-part-floorplan:
	$(PART_CHECK) --json $(PART_BUILD)/floorplan_check.json

# Each case edits the placed design so that the check must fail.
test-part-floorplan:
	for case in tests/cases/floorplan_*.json; do $(PART_CHECK) --case $$case || exit 1; done

# EARLY SIGN-OFF ON THE PLACED PARTITION
.PHONY: early-part-placed
early-part-placed:
	$(SIGNOFF) run signoff/pf_part.toml --early $(PART_RESULTS)/3_place.def --out $(BUILD)/signoff/part_early

# PICTURES
# Committed pictures of the placed partition, drawn from its DEF.
PART_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PART_LEFS)" PICTURE_DEF=$(PART_RESULTS)/3_place.def

.PHONY: picture-part
picture-part:
	$(PART_PICTURE) PICTURE_MODE=cells PICTURE_WIDTH=800 PICTURE_PNG=$(PROJECT_ROOT)/doc/layout/pf_part_placed.png \
	  $(OPENROAD) -gui -exit flow/common/picture.tcl
	$(PART_PICTURE) PICTURE_MODE=density PICTURE_WIDTH=800 PICTURE_PNG=$(PROJECT_ROOT)/doc/layout/pf_part_density.png \
	  $(OPENROAD) -gui -exit flow/common/picture.tcl

# The routed partition, with its wires, drawn from the final DEF.
.PHONY: picture-part-routed
picture-part-routed:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PART_LEFS)" PICTURE_DEF=$(PART_RESULTS)/6_final.def \
	  PICTURE_WIDTH=1200 PICTURE_PNG=$(PROJECT_ROOT)/doc/layout/pf_part_routed.png \
	  $(OPENROAD) -gui -exit flow/pf_part/picture_routed.tcl
