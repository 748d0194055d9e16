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
PART_LEF     ?= $(abspath $(BUILD))/part/pf_part.lef
PART_LIB     ?= $(abspath $(BUILD))/part/pf_part_slow.lib
TOP_PIN_LIST  = $(abspath $(TOP_BUILD))/pin_order.txt
TOP_VT       ?= RVT LVT SLVT
TOP_CORES    ?= 4

# The platform's config sets DONT_USE_CELLS outright, so the list goes on the
# command line. DFFHQx4 has no scan twin.
TOP_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*DC*

TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOP_CORES) \
	ASAP7_USE_VT="$(TOP_VT)" DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_PIN_LIST=$(TOP_PIN_LIST) \
	PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-inputs
top-inputs:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@for file in $(TOP_NETLIST) $(TOP_SDC) $(PART_LEF) $(PART_LIB); do \
	  test -f $$file || { echo "Missing top input $$file"; exit 1; }; done

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	cp $< $@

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

# Any stage of the stock flow on its own, such as top-step-do-3_3_place_gp.
top-step-%: top-inputs $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_PIN_LIST)
	$(TOP_FLOW) $*
