# B0 ECO
# The B0 hold and transition repair runs as a script on each level's routed
# A0 database. The A0 build folders are only read: each level's ECO works in
# a folder of its own, from copies of the A0 database taken at its start,
# which the level's B0 sign-off names as the frozen start and the A0 netlist.

# Hold is repaired to 6 ps past the uncertainty, as in A0, because flat
# timing at the top reads hold inside a partition 4 to 6 ps worse than the
# partition does alone. Transition is repaired 5% inside its limit. The ECO
# may add 5% of the start's cells, fill, decap and taps aside.
ECO_HOLD_MARGIN     ?= 6
ECO_SLEW_MARGIN     ?= 5
ECO_ADDED_LIMIT_PCT  = 5
ECO_CORES           ?= 4
ECO_PASSES          ?= 1
ECO_CLOCK_BUFFER    ?=
ECO_PORT_SKEW_AIM   ?=
ECO_PORT_SKEW_BUFFER ?=
ECO_CLOCK_BUFFER_LARGE ?=
ECO_RESIZED_MAY_MOVE ?=
ECO_SETUP_SKEW_MARGIN ?=
ECO_PYTHON          ?= python3
ECO_SIGNOFF_RUNS    ?= $(abspath $(BUILD))/signoff

# The A0 sign-off run's parasitics are used only if that run read this very
# DEF. Otherwise the folder is left empty and the ECO extracts its own.
# eco_parasitics: sign-off run folder, DEF
eco_parasitics = $(ECO_PYTHON) -c 'import hashlib, json, os, sys; \
	report = os.path.join(sys.argv[1], "report.json"); \
	digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	fresh = os.path.exists(report) and digest in json.load(open(report))["inputs"].values(); \
	print(os.path.join(sys.argv[1], "parasitics") if fresh else "")' $(1) $(2)

# eco_run: flow command, start folder, level, SDC, A0 sign-off run, results,
# cells freed from dont_touch
define eco_run
	spef_dir=$$($(call eco_parasitics,$(5),$(2)/$(3).def)); \
	echo "ECO parasitics: $${spef_dir:-extracted in the ECO session}"; \
	$(1) run ECO_START_ODB=$(2)/$(3).odb ECO_SDC=$(4) ECO_SPEF_DIR=$$spef_dir ECO_RESULTS=$(6) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  ECO_ADDED_LIMIT_PCT=$(ECO_ADDED_LIMIT_PCT) ECO_FREED_CELLS="$(7)" ECO_PASSES=$(ECO_PASSES) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) \
	  ECO_PORT_SKEW_AIM=$(ECO_PORT_SKEW_AIM) ECO_PORT_SKEW_BUFFER=$(ECO_PORT_SKEW_BUFFER) \
	  ECO_CLOCK_BUFFER_LARGE=$(ECO_CLOCK_BUFFER_LARGE) ECO_RESIZED_MAY_MOVE=$(ECO_RESIZED_MAY_MOVE) \
	  ECO_SETUP_SKEW_MARGIN=$(ECO_SETUP_SKEW_MARGIN) \
	  ECO_HOLD_TOOL_ARGS="$(ECO_HOLD_TOOL_ARGS)" ECO_SETUP_TOOL_ARGS="$(ECO_SETUP_TOOL_ARGS)" \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=7_eco
endef

# eco_start: A0 results, start folder, level
define eco_start
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.gds; do \
	  test -f $(1)/$$file || { echo "No routed A0 database: $(1)/$$file is missing"; exit 1; }; done
	rm -rf $(2)
	mkdir -p $(2)
	for ext in odb def v gds; do cp $(1)/6_final.$$ext $(2)/$(3).$$ext; done
endef

# eco_equivalence: level, start folder, results, work folder, libraries
eco_equivalence = $(EQUIV_NETLISTS) --work $(4) $(addprefix --lib ,$(5)) $(1) $(2)/$(1).v $(3)/6_final.v

# SIGN-OFF FOLDER
# The B0 configurations name their files under build/, counted from the
# folder that sign-off runs in. Where an ECO folder or the sign-off runs lie
# elsewhere, sign-off runs in a folder of links instead: the repository's own
# entries, and a build/ whose eco_part, eco_top and signoff lead to
# ECO_PART_BUILD, ECO_TOP_BUILD and ECO_SIGNOFF_RUNS.
ECO_SIGNOFF_ONLY ?=
ECO_DEFAULT_FOLDERS = $(addprefix $(PROJECT_ROOT)/build/,eco_part eco_top signoff)
ECO_FOLDERS = $(abspath $(ECO_PART_BUILD) $(ECO_TOP_BUILD) $(ECO_SIGNOFF_RUNS))
ECO_ROOT_ENTRIES = $(filter-out build,$(notdir $(wildcard $(PROJECT_ROOT)/*)))

# eco_signoff: configuration, out folder, folder of links
define eco_signoff
	@if [ -n "$(filter-out $(ECO_DEFAULT_FOLDERS),$(ECO_FOLDERS))" ]; then \
	  rm -rf $(3) && mkdir -p $(3)/build && \
	  for entry in $(ECO_ROOT_ENTRIES); do ln -s $(PROJECT_ROOT)/$$entry $(3)/$$entry; done && \
	  ln -s $(abspath $(ECO_PART_BUILD)) $(3)/build/eco_part && \
	  ln -s $(abspath $(ECO_TOP_BUILD)) $(3)/build/eco_top && \
	  ln -s $(abspath $(ECO_SIGNOFF_RUNS)) $(3)/build/signoff && \
	  echo "sign-off runs in $(3)"; \
	fi
	cd $(if $(filter-out $(ECO_DEFAULT_FOLDERS),$(ECO_FOLDERS)),$(3),$(PROJECT_ROOT)) && \
	  $(SIGNOFF) run $(1) $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) --out $(abspath $(2)) -j $(SIGNOFF_WHOLE_CORES) || true
endef

.PHONY: eco-part eco-top equiv-part-b0 equiv-top-b0 views-part-b0 gds-top-b0 \
	signoff-part-b0 signoff-top-b0 signoff-verdict-part-b0 signoff-verdict-top-b0 \
	ratios-part-b0 ratios-top-b0 grid-part-b0 grid-top-b0 test-equiv-part-b0 test-grid-part-b0

# PARTITION
ECO_PART_BUILD   ?= $(BUILD)/eco_part
ECO_PART_WORK     = $(abspath $(ECO_PART_BUILD))/flow
ECO_PART_RESULTS  = $(ECO_PART_WORK)/results/asap7/pf_part/base
ECO_PART_LOGS     = $(ECO_PART_WORK)/logs/asap7/pf_part/base
ECO_PART_START    = $(abspath $(ECO_PART_BUILD))/a0
ECO_PART_SDC      = $(PROJECT_ROOT)/constraints/pf_part_b0_func.sdc
ECO_PART_SIGNOFF  = $(ECO_SIGNOFF_RUNS)/pf_part_b0

ECO_PART_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(ECO_PART_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ECO_CORES) \
	ASAP7_USE_VT="$(PART_VT)" DONT_USE_CELLS="$(PART_LATE_DONT_USE)" \
	PART_NETLIST=$(ECO_PART_START)/pf_part.v PART_SDC=$(ECO_PART_SDC)

eco-part: part-tools
	$(call eco_start,$(PART_RESULTS),$(ECO_PART_START),pf_part)
	rm -rf $(ECO_PART_WORK)
	mkdir -p $(ECO_PART_RESULTS)
	$(call eco_run,$(ECO_PART_FLOW),$(ECO_PART_START),pf_part,$(ECO_PART_SDC),$(ECO_SIGNOFF_RUNS)/pf_part,$(ECO_PART_RESULTS))
	$(ECO_PART_FLOW) do-gds
	grep -h '^ECO \|DRT-0199' $(ECO_PART_LOGS)/7_eco.log
	$(MAKE) --no-print-directory equiv-part-b0

# The B0 netlist against the A0 netlist that the ECO started from.
equiv-part-b0:
	$(call eco_equivalence,pf_part,$(ECO_PART_START),$(ECO_PART_RESULTS),$(abspath $(ECO_PART_BUILD))/equiv,$(call check_liberty,SS))

# A copy of the B0 netlist whose first AND2x2 is an OR2x2 must fail the
# proof.
test-equiv-part-b0:
	mkdir -p $(abspath $(ECO_PART_BUILD))/test_equiv
	perl tests/cases/eco_equiv_swapped_gate.pl < $(ECO_PART_RESULTS)/6_final.v > $(abspath $(ECO_PART_BUILD))/test_equiv/6_final.v
	@! cmp -s $(ECO_PART_RESULTS)/6_final.v $(abspath $(ECO_PART_BUILD))/test_equiv/6_final.v || { echo "the case changed nothing"; exit 1; }
	@if $(call eco_equivalence,pf_part,$(ECO_PART_START),$(abspath $(ECO_PART_BUILD))/test_equiv, \
	    $(abspath $(ECO_PART_BUILD))/test_equiv/run,$(call check_liberty,SS)) > $(abspath $(ECO_PART_BUILD))/test_equiv/run.log 2>&1; then \
	  echo "the equivalence check passed a netlist with a swapped gate"; exit 1; fi
	grep 'not proved equal (exit 1)' $(abspath $(ECO_PART_BUILD))/test_equiv/run.log
	@echo "the equivalence check fails on the swapped gate, as it must"

signoff-part-b0:
	$(call eco_signoff,signoff/pf_part_b0.toml,$(ECO_PART_SIGNOFF),$(abspath $(ECO_PART_BUILD))/signoff_root)

signoff-verdict-part-b0:
	$(call signoff_verdict) $(ECO_PART_SIGNOFF)/report.json

ratios-part-b0:
	$(MAKE) --no-print-directory ratios-part PART_ROUTED_DEF=$(ECO_PART_SIGNOFF)/layout/final.def \
	  RATIOS_PART_REPORT=$(CHECKS_BUILD)/ratios_part_b0.rpt

# The supply wires and pins of the B0 DEF against those of the A0 start.
ECO_GRID = $(ECO_PYTHON) eco/grid_frozen.py

grid-part-b0:
	$(ECO_GRID) $(ECO_PART_START)/pf_part.def $(ECO_PART_RESULTS)/6_final.def

# A copy of the B0 DEF with one M6 strap moved by a track must fail.
test-grid-part-b0:
	mkdir -p $(abspath $(ECO_PART_BUILD))/test_grid
	perl tests/cases/eco_grid_moved_strap.pl < $(ECO_PART_RESULTS)/6_final.def > $(abspath $(ECO_PART_BUILD))/test_grid/6_final.def
	@if $(ECO_GRID) $(ECO_PART_START)/pf_part.def $(abspath $(ECO_PART_BUILD))/test_grid/6_final.def \
	    > $(abspath $(ECO_PART_BUILD))/test_grid/grid.rpt; then \
	  echo "the grid check passed a moved strap"; exit 1; fi
	grep '^MISS' $(abspath $(ECO_PART_BUILD))/test_grid/grid.rpt
	@echo "the grid check fails on the moved strap, as it must"

# Views of the B0 partition for the B0 top, written as the A0 views are,
# from the B0 sign-off run's parasitics and the B0 constraints without
# driving cells.
ECO_PART_VIEW_SDC_DIR = $(abspath $(ECO_PART_BUILD))/views_sdc

views-part-b0: part-tools
	@test -f $(ECO_PART_RESULTS)/6_final.odb || { echo "No B0 partition: run make eco-part"; exit 1; }
	$(PART_VIEW_GUARD) $(ECO_PART_SIGNOFF)/report.json $(ECO_PART_RESULTS)/6_final.def
	mkdir -p $(ECO_PART_VIEW_SDC_DIR)
	cp $(ECO_PART_SDC) $(PROJECT_ROOT)/constraints/pf_part_func.sdc $(ECO_PART_VIEW_SDC_DIR)/
	grep -v '^set_driving_cell' constraints/pf_part_common.sdc > $(ECO_PART_VIEW_SDC_DIR)/pf_part_common.sdc
	for view in slow:SS typical:TT fast:FF; do \
	  $(ECO_PART_FLOW) run CORNERS=$${view%:*} PART_VIEW_SPEF=$(ECO_PART_SIGNOFF)/parasitics/$${view#*:}.spef \
	    PART_VIEW_SDC=$(ECO_PART_VIEW_SDC_DIR)/$(notdir $(ECO_PART_SDC)) PART_VIEW_DIR=$(abspath $(ECO_PART_BUILD)) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_part/views.tcl RUN_LOG_NAME_STEM=views_$${view%:*} || exit 1; \
	done
	cp $(ECO_PART_RESULTS)/6_final.gds $(abspath $(ECO_PART_BUILD))/pf_part.gds.new
	mv $(abspath $(ECO_PART_BUILD))/pf_part.gds.new $(abspath $(ECO_PART_BUILD))/pf_part.gds
	grep -h '^VIEW' $(ECO_PART_LOGS)/views_*.log

# TOP
# The top's ECO reads the B0 partition's views, and runs only on a routed
# A0 top whose detailed route ended without violations. Its sign-off
# compares B0 with the netlist that A0 was laid out from, because the routed
# A0 netlist is over the size check's bound, and equiv-top-b0 proves B0
# equal to the routed A0 netlist.
ECO_TOP_BUILD    ?= $(BUILD)/eco_top
ECO_TOP_WORK      = $(abspath $(ECO_TOP_BUILD))/flow
ECO_TOP_RESULTS   = $(ECO_TOP_WORK)/results/asap7/pf_top/base
ECO_TOP_LOGS      = $(ECO_TOP_WORK)/logs/asap7/pf_top/base
ECO_TOP_START     = $(abspath $(ECO_TOP_BUILD))/a0
ECO_TOP_SDC       = $(PROJECT_ROOT)/constraints/pf_top_b0_func.sdc
ECO_TOP_SIGNOFF   = $(ECO_SIGNOFF_RUNS)/pf_top_b0
ECO_PART_VIEWS    = $(abspath $(ECO_PART_BUILD))

ECO_TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ECO_CORES) \
	ASAP7_USE_VT="$(TOP_VT)" DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TOP_NETLIST=$(ECO_TOP_START)/pf_top.v TOP_SDC=$(ECO_TOP_SDC) TOP_PIN_LIST=$(TOP_PIN_LIST) \
	PART_LEF=$(ECO_PART_VIEWS)/pf_part.lef PART_LIB=$(ECO_PART_VIEWS)/pf_part_slow.lib \
	PART_FAST_LIB=$(ECO_PART_VIEWS)/pf_part_fast.lib PART_TYPICAL_LIB=$(ECO_PART_VIEWS)/pf_part_typical.lib \
	PART_GDS=$(ECO_PART_VIEWS)/pf_part.gds \
	TOP_LAYOUT_TOOL_TCL=$(TOP_LAYOUT_TOOL_TCL) TOP_FEED_LAYER_TCL=$(TOP_FEED_LAYER_TCL) \
	TOP_DROUTE_TOOL_ARGS="$(TOP_DROUTE_TOOL_ARGS)" \
	ECO_ROUTE_TCL=$(PROJECT_ROOT)/flow/pf_top/route_pre.tcl

# The feedthrough repeaters and their nets are dont_touch in A0 only so that
# the A0 repairs keep each M7 run whole. B0's inputs of those repeaters miss
# 120 ps, so the ECO may size them and buffer their nets.
ECO_TOP_FREED_CELLS = feed_*

# The top's ECO repairs again on its own extraction of the routed result,
# up to two more times, until transition, hold and setup meet there.
eco-top eco-top-round2: ECO_PASSES = 3
eco-top eco-top-round2: ECO_CLOCK_BUFFER = $(TOP_CLOCK_BUFFER)
eco-top eco-top-round2: ECO_CLOCK_BUFFER_LARGE = $(TOP_CLOCK_BUFFER_LARGE)
eco-top: top-inputs
	@for view in pf_part.lef pf_part_slow.lib pf_part_typical.lib pf_part_fast.lib pf_part.gds; do \
	  test -f $(ECO_PART_VIEWS)/$$view || { echo "No B0 partition view $$view: run make views-part-b0"; exit 1; }; done
	@count=$$(grep -h 'DRT-0199' $(TOP_LOGS)/5_2_route.log 2>/dev/null | tail -n 1 | sed -n 's/.*= *\([0-9]*\)\..*/\1/p'); \
	  [ "$$count" = 0 ] || { echo "The A0 top's detailed route is not clean ($${count:-no count} violations)"; exit 1; }
	$(call eco_start,$(TOP_RESULTS),$(ECO_TOP_START),pf_top)
	cp $(TOP_RESULTS)/1_2_yosys.v $(ECO_TOP_START)/pf_top_synth.v
	rm -rf $(ECO_TOP_WORK)
	mkdir -p $(ECO_TOP_RESULTS)
	$(call eco_run,$(ECO_TOP_FLOW),$(ECO_TOP_START),pf_top,$(ECO_TOP_SDC),$(ECO_SIGNOFF_RUNS)/pf_top,$(ECO_TOP_RESULTS),$(ECO_TOP_FREED_CELLS))
	grep -h '^ECO \|DRT-0199' $(ECO_TOP_LOGS)/7_eco.log
	$(MAKE) --no-print-directory equiv-top-b0

# SECOND ROUND
# The first round's passes repair on the ECO's own extraction of each routed
# result, but its last pass is routed without a check. On top_route_09 that
# left -27.9 ps of setup at SS and two pins over 120 ps. A second round
# starts from the first round's result and reads the parasitics of a
# sign-off run of that result (ECO_TOP_RETIME_RUN) if that run read its
# DEF, and extracts its own otherwise, so that it repairs what the routed
# wires show. The B0 top is then compared with the A0 start again.
ECO_TOP_RETIME_RUN ?= $(ECO_SIGNOFF_RUNS)/pf_top_b0_timing
ECO_TOP_ROUND_START = $(abspath $(ECO_TOP_BUILD))/round1

# The sign-off parasitics of the first round's result, for the second.
.PHONY: retime-top-b0
retime-top-b0: ECO_SIGNOFF_ONLY = lock,parasitics
retime-top-b0:
	@test -f $(ECO_TOP_RESULTS)/6_final.def || { echo "No B0 top: run make eco-top"; exit 1; }
	$(call eco_signoff,signoff/pf_top_b0.toml,$(ECO_TOP_RETIME_RUN),$(abspath $(ECO_TOP_BUILD))/retime_root)

.PHONY: eco-top-round2
eco-top-round2: top-inputs
	$(call eco_start,$(ECO_TOP_RESULTS),$(ECO_TOP_ROUND_START),pf_top)
	$(call eco_run,$(ECO_TOP_FLOW),$(ECO_TOP_ROUND_START),pf_top,$(ECO_TOP_SDC),$(ECO_TOP_RETIME_RUN),$(ECO_TOP_RESULTS),$(ECO_TOP_FREED_CELLS)) \
	  RUN_LOG_NAME_STEM=7_eco_round2
	grep -h '^ECO \|DRT-0199' $(ECO_TOP_LOGS)/7_eco_round2.log
	$(MAKE) --no-print-directory equiv-top-b0 gds-top-b0

gds-top-b0: top-inputs
	@test -f $(ECO_TOP_RESULTS)/6_final.def || { echo "No B0 top: run make eco-top"; exit 1; }
	$(ECO_TOP_FLOW) do-gds

# Views of the B0 top for the chiplet, written as the A0 views are, from the
# B0 sign-off run's parasitics and the B0 constraints without driving cells.
ECO_TOP_VIEWS = $(abspath $(ECO_TOP_BUILD))/views

.PHONY: abstract-top-b0 views-top-b0
abstract-top-b0: top-inputs
	@test -f $(ECO_TOP_RESULTS)/6_final.odb || { echo "No B0 top: run make eco-top"; exit 1; }
	$(call top_abstract,$(ECO_TOP_FLOW),$(ECO_TOP_RESULTS)/6_final.def,$(ECO_TOP_VIEWS))

views-top-b0: top-inputs
	@test -f $(ECO_TOP_RESULTS)/6_final.odb || { echo "No B0 top: run make eco-top"; exit 1; }
	$(call top_views,$(ECO_TOP_FLOW),$(ECO_TOP_SIGNOFF),$(ECO_TOP_SDC),$(ECO_TOP_RESULTS)/6_final.def,$(ECO_TOP_VIEWS))

equiv-top-b0:
	$(call eco_equivalence,pf_top,$(ECO_TOP_START),$(ECO_TOP_RESULTS),$(abspath $(ECO_TOP_BUILD))/equiv, \
	  $(call check_liberty,SS) $(ECO_PART_VIEWS)/pf_part_slow.lib)

signoff-top-b0:
	$(call eco_signoff,signoff/pf_top_b0.toml,$(ECO_TOP_SIGNOFF),$(abspath $(ECO_TOP_BUILD))/signoff_root)

signoff-verdict-top-b0:
	$(call signoff_verdict) $(ECO_TOP_SIGNOFF)/report.json

ratios-top-b0:
	$(MAKE) --no-print-directory ratios-top TOP_ROUTED_DEF=$(ECO_TOP_SIGNOFF)/layout/final.def \
	  PART_LEF=$(ECO_PART_VIEWS)/pf_part.lef RATIOS_TOP_REPORT=$(CHECKS_BUILD)/ratios_top_b0.rpt

grid-top-b0:
	$(ECO_GRID) $(ECO_TOP_START)/pf_top.def $(ECO_TOP_RESULTS)/6_final.def

# FLAT TIMING OF B0
# The flat check of the layout checks on both B0 levels, as their B0
# sign-off runs exported them, under the B0 constraints of each mode.
.PHONY: flat-timing-b0
flat-timing-b0:
	$(MAKE) --no-print-directory flat-timing FLAT_MODES="b0_func b0_shift" CHECKS_BUILD=$(CHECKS_BUILD)/b0 \
	  PART_SIGNOFF=$(ECO_PART_SIGNOFF) TOP_SIGNOFF=$(ECO_TOP_SIGNOFF)

# MAXIMUM TRANSITION OF THE B0 LEVELS
# The layout checks' transition check on the B0 runs, with the B0 modes'
# constraints.
.PHONY: transition-part-b0 transition-top-b0
transition-part-b0:
	$(MAKE) --no-print-directory transition-part TRANSITION_MODES="b0_func b0_shift" \
	  PART_SIGNOFF=$(ECO_PART_SIGNOFF) TRANSITION_PART_REPORT=$(CHECKS_BUILD)/transition_part_b0.rpt

transition-top-b0:
	$(MAKE) --no-print-directory transition-top TRANSITION_MODES="b0_func b0_shift" \
	  PART_SIGNOFF=$(ECO_PART_SIGNOFF) TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) TRANSITION_TOP_REPORT=$(CHECKS_BUILD)/transition_top_b0.rpt

# SCAN SHIFT AND RESET OF THE B0 NETLISTS
.PHONY: scan-part-b0 xreset-part-b0 scan-top-b0 xreset-top-b0

scan-part-b0 xreset-part-b0:
	$(MAKE) --no-print-directory $(@:-b0=) DFT_PART_NETLIST=$(ECO_PART_RESULTS)/6_final.v DFT_PART=$(DFT_DIR)/part_b0

scan-top-b0 xreset-top-b0:
	$(MAKE) --no-print-directory $(@:-b0=) DFT_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v \
	  DFT_PART_NETLIST=$(ECO_PART_RESULTS)/6_final.v DFT_TOP=$(DFT_DIR)/top_b0
