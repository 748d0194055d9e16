# SCAN SHIFT AND RESET FROM UNKNOWN STATE
# Both benches run a copy of a level's netlist in the simulator, with the
# kit's cell models read where they lie. A level whose netlist is missing
# fails.

DFT_DIR          := $(BUILD)/dft
DFT_PYTHON       ?= python3
# The routed netlists by default, as the whole sign-off reads them. A placed
# netlist (3_place.v) can be named instead.
DFT_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
DFT_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells behave alike, so
# their models are copies under the other names, made at run time.
DFT_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DFT_RVT_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                   SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(DFT_KIT_MODELS)/asap7sc7p5t_$(group).v)
DFT_CELL_DIR   = $(DFT_DIR)/cells
# Tap, fill and decap cells have empty models.
DFT_CELLS      = $(DFT_RVT_MODELS) $(DFT_KIT_MODELS)/empty.v \
                 $(foreach model,$(DFT_RVT_MODELS),$(foreach vt,L SL,$(DFT_CELL_DIR)/$(basename $(notdir $(model)))_$(vt).v)) \
                 models/fakeram_256x128.sv models/fakeram7_64x256.sv

$(DFT_CELL_DIR)/%_L.v: $(DFT_KIT_MODELS)/%.v
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(DFT_CELL_DIR)/%_SL.v: $(DFT_KIT_MODELS)/%.v
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

DFT_CHAINS = $(DFT_PYTHON) scripts/scan_chains.py $(foreach model,$(DFT_CELLS),--cells $(model))

# dft_file_list: folder, netlists, bench, defines
define dft_file_list
	printf '%s\n' $(DFT_CELLS) $(2) $(call SIM_INCDIR,tb) $(call SIM_INCDIR,$(1)) \
	  $(foreach define,$(4),$(call SIM_DEFINE,$(define))) tb/$(3).sv > $(1)/$(3).f
endef

# dft_copy: netlist, folder
# The layout may write the netlist again while a bench runs, so each run
# takes a copy and records its checksum.
define dft_copy
	@test -f $(1) || { echo "No netlist at $(1)"; exit 1; }
	mkdir -p $(2)
	cp $(1) $(2)/netlist.v
	sha1sum $(1) | tee $(2)/netlist.sha1
endef

# dft_run: folder, bench, log, verdict
define dft_run
	$(call SIM_GATE_RUN,$(1)/$(2).f,$(2)) > $(3) 2>&1 || true
	grep -E '^(CHAIN|START|RESET|SWEEP|IDLE)' $(3) || true
	grep -E '^X ' $(3) | head -n 20 || true
	@last=$$(grep -E '^(SCAN|XRESET) (PASS|FAIL)$$' $(3) | tail -n 1); \
	echo "$(notdir $(3)): $${last:-no verdict}"; \
	[ "$$last" = "$(4)" ]
endef

.PHONY: scan-part scan-top xreset-part xreset-top test-scan-part test-xreset-part

# PARTITION
# Logs go into the level's folder: chains.log, scan.log and xreset.log.
DFT_PART ?= $(DFT_DIR)/part

scan-part: $(DFT_CELLS)
	$(call dft_copy,$(DFT_PART_NETLIST),$(DFT_PART))
	rm -f $(DFT_PART)/scan_chains.svh
	$(DFT_CHAINS) $(DFT_PART)/netlist.v --top pf_part --include $(DFT_PART)/scan_chains.svh \
	  --report $(DFT_PART)/scan_chains.json > $(DFT_PART)/chains.log 2>&1 \
	  || { cat $(DFT_PART)/chains.log; exit 1; }
	cat $(DFT_PART)/chains.log
	$(call dft_file_list,$(DFT_PART),$(DFT_PART)/netlist.v,pf_scan_tb,)
	$(call dft_run,$(DFT_PART),pf_scan_tb,$(DFT_PART)/scan.log,SCAN PASS)

xreset-part: $(DFT_CELLS)
	$(call dft_copy,$(DFT_PART_NETLIST),$(DFT_PART))
	$(call dft_file_list,$(DFT_PART),$(DFT_PART)/netlist.v,pf_xreset_tb,)
	$(call dft_run,$(DFT_PART),pf_xreset_tb,$(DFT_PART)/xreset.log,XRESET PASS)

# TOP
# The top links the partition's netlist into its eight instances.
DFT_TOP ?= $(DFT_DIR)/top

scan-top: $(DFT_CELLS)
	$(call dft_copy,$(DFT_TOP_NETLIST),$(DFT_TOP))
	$(call dft_copy,$(DFT_PART_NETLIST),$(DFT_TOP)/part)
	rm -f $(DFT_TOP)/scan_chains.svh
	$(DFT_CHAINS) $(DFT_TOP)/netlist.v $(DFT_TOP)/part/netlist.v --top pf_top --include $(DFT_TOP)/scan_chains.svh \
	  --report $(DFT_TOP)/scan_chains.json > $(DFT_TOP)/chains.log 2>&1 \
	  || { cat $(DFT_TOP)/chains.log; exit 1; }
	cat $(DFT_TOP)/chains.log
	$(call dft_file_list,$(DFT_TOP),$(DFT_TOP)/netlist.v $(DFT_TOP)/part/netlist.v,pf_scan_tb,DFT_TOP)
	$(call dft_run,$(DFT_TOP),pf_scan_tb,$(DFT_TOP)/scan.log,SCAN PASS)

xreset-top: $(DFT_CELLS)
	$(call dft_copy,$(DFT_TOP_NETLIST),$(DFT_TOP))
	$(call dft_copy,$(DFT_PART_NETLIST),$(DFT_TOP)/part)
	$(call dft_file_list,$(DFT_TOP),$(DFT_TOP)/netlist.v $(DFT_TOP)/part/netlist.v,pf_xreset_tb,DFT_TOP)
	$(call dft_run,$(DFT_TOP),pf_xreset_tb,$(DFT_TOP)/xreset.log,XRESET PASS)

# TOP NETLIST FROM THE PLACED DEF
# The top's placement writes a DEF and no netlist. This target writes one from
# the DEF, which the top's checks read when DFT_TOP_NETLIST names it.
DFT_TOP_DEF_DIR = $(DFT_DIR)/top_def

.PHONY: dft-top-netlist
dft-top-netlist:
	@test -f $(TOP_PLACED_DEF) || { echo "No placed top at $(TOP_PLACED_DEF)"; exit 1; }
	mkdir -p $(DFT_TOP_DEF_DIR)
	printf '%s\n' $(foreach lef,$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(PART_LEF),"read_lef $(lef)") \
	  "read_def $(abspath $(TOP_PLACED_DEF))" "write_verilog $(abspath $(DFT_TOP_DEF_DIR))/netlist.v" \
	  | $(OPENROAD) -no_init -threads 1 > $(DFT_TOP_DEF_DIR)/write.log 2>&1
	test -s $(DFT_TOP_DEF_DIR)/netlist.v
	sha1sum $(TOP_PLACED_DEF) | tee $(DFT_TOP_DEF_DIR)/def.sha1

# TESTS OF THE CHECKS
# Each case edits a copy of the partition's netlist, and the level's target
# runs on the edited copy in a folder of its own and must fail. A scan case
# must also fail the shift against the chains of the good netlist, so that
# the bench is seen to fail apart from the chain trace. A reset case must
# name its output among the unknown ones.
DFT_CASES = $(DFT_DIR)/cases
DFT_EDIT = $(DFT_CHAINS) $(DFT_PART)/netlist.v --top pf_part --case $$case --edited $$folder/netlist.v \
	  > $$folder/edit.log 2>&1 || { cat $$folder/edit.log; echo "$$name: the edit could not be made"; exit 1; }; \
	  tail -n 1 $$folder/edit.log

test-scan-part: scan-part
	@for case in tests/cases/scan_*.json; do \
	  name=$$(basename $$case .json); folder=$(DFT_CASES)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  $(DFT_EDIT); \
	  if $(MAKE) --no-print-directory scan-part DFT_PART_NETLIST=$$folder/netlist.v DFT_PART=$$folder/run \
	      > $$folder/run.log 2>&1; then \
	    echo "$$name: scan-part passed the edited netlist"; exit 1; fi; \
	  grep -h '^ERROR' $$folder/run/chains.log; \
	  cp $(DFT_PART)/scan_chains.svh $$folder/; \
	  printf '%s\n' $(DFT_CELLS) $$folder/netlist.v $(call SIM_INCDIR,tb) $(call SIM_INCDIR,$$folder) \
	    tb/pf_scan_tb.sv > $$folder/pf_scan_tb.f; \
	  $(call SIM_GATE_RUN,$$folder/pf_scan_tb.f,pf_scan_tb) > $$folder/scan.log 2>&1; \
	  grep '^CHAIN' $$folder/scan.log; \
	  if ! grep -q '^SCAN FAIL$$' $$folder/scan.log; then \
	    echo "$$name: the shift against the good chains did not fail"; exit 1; fi; \
	  echo "$$name: scan-part and the shift fail, as they must"; \
	done

test-xreset-part: $(DFT_CELLS)
	$(call dft_copy,$(DFT_PART_NETLIST),$(DFT_PART))
	@for case in tests/cases/xreset_*.json; do \
	  name=$$(basename $$case .json); folder=$(DFT_CASES)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  $(DFT_EDIT); \
	  output=$$($(DFT_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["edits"][0]["output"])' $$case); \
	  if $(MAKE) --no-print-directory xreset-part DFT_PART_NETLIST=$$folder/netlist.v DFT_PART=$$folder/run \
	      > $$folder/run.log 2>&1; then \
	    echo "$$name: xreset-part passed the edited netlist"; exit 1; fi; \
	  grep -E '^(START|RESET|SWEEP|IDLE)' $$folder/run/xreset.log; \
	  if ! grep -q "^X .*: $$output is" $$folder/run/xreset.log; then \
	    echo "$$name: xreset-part failed, but not on $$output"; exit 1; fi; \
	  echo "$$name: xreset-part fails on $$output, as it must"; \
	done
