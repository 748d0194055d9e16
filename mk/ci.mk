# CONTINUOUS INTEGRATION
CI_BUILD := $(BUILD)/ci
CHECK_PYTHON ?= python3

# Checks in build order, so that a clean checkout makes what each one reads.
# Coverage and mutants run with each level's bench. The bench runs read
# only the RTL and the benches, so they go beside the rest, and the top's,
# the longest check, gets six cores.
CHECKS = signoff-lock \
	synth-part place-part test-part-sdc eq-part-placed test-eq-part-placed \
	early-part-placed check-part-floorplan test-part-floorplan dft-part-placed \
	synth-top early-top
SIDE_CHECKS = function-part function-top

.PHONY: check signoff-lock mutants-part mutants-top
check:
	CHECK_MAKE=$(MAKE) $(CHECK_PYTHON) scripts/run_checks.py --logs $(CI_BUILD)/logs \
	  $(addprefix --side ,$(SIDE_CHECKS)) $(CHECKS)

function-top: SIGNOFF_CORES = 6

signoff-lock:
	$(SIGNOFF) lock

# BENCH, COVERAGE AND MUTANTS
.PHONY: function-part function-top dft-part-placed
function-part:
	$(SIGNOFF) run signoff/pf_part.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/part_function -j $(SIGNOFF_CORES)

function-top:
	$(SIGNOFF) run signoff/pf_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/top_function -j $(SIGNOFF_CORES)

# SCAN AND RESET ON THE PLACED PARTITION
dft-part-placed:
	$(MAKE) --no-print-directory scan-part xreset-part test-scan-part test-xreset-part \
	  DFT_PART_NETLIST=$(abspath $(PART_RESULTS))/3_place.v

mutants-part:
	$(SIGNOFF) run signoff/pf_part.toml --only mutants --out $(BUILD)/signoff/part_mutants -j $(SIGNOFF_CORES)

mutants-top:
	$(SIGNOFF) run signoff/pf_top.toml --only mutants --out $(BUILD)/signoff/top_mutants -j $(SIGNOFF_CORES)

# The placed partition, whatever folder a test lays out for itself.
PLACED_RESULTS := $(PART_RESULTS)

# UNMATCHED CONSTRAINTS
# The placement report reads the placed partition again with one exception
# on a pin that does not exist, and must stop on it.
SDC_TEST_BUILD = $(CI_BUILD)/part_sdc
SDC_TEST_RESULTS = $(abspath $(SDC_TEST_BUILD))/flow/results/asap7/pf_part/base

.PHONY: test-part-sdc
test-part-sdc: PART_BUILD = $(SDC_TEST_BUILD)
test-part-sdc: part-tools
	@test -f $(PLACED_RESULTS)/3_place.odb || { echo "No placed partition: run make place-part"; exit 1; }
	rm -rf $(SDC_TEST_BUILD)
	mkdir -p $(SDC_TEST_RESULTS)
	cp $(PLACED_RESULTS)/3_place.odb $(PLACED_RESULTS)/3_place.sdc $(PLACED_RESULTS)/1_2_yosys.sdc \
	  $(PLACED_RESULTS)/pf_part_*.sdc $(SDC_TEST_RESULTS)/
	echo 'set_multicycle_path 2 -setup -to [get_pins u_no_such_block/*/D]' >> $(SDC_TEST_RESULTS)/1_2_yosys.sdc
	if $(PART_FLOW) run PART_REPORT_MODE=func RUN_SCRIPT=$(PROJECT_ROOT)/flow/pf_part/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_report_func > $(SDC_TEST_BUILD)/report.log 2>&1; then \
	  echo "The placement report passed a constraint that matches nothing"; exit 1; \
	fi
	grep 'FLW-0942' $(SDC_TEST_BUILD)/report.log

# EQUIVALENCE OF THE PLACED PARTITION
# Functional operation holds scan_en and test_mode at 0. The scan outputs
# carry the chains, which the RTL lacks, so they are taken off both sides.
PLACED_NETLIST := $(PLACED_RESULTS)/3_place.v
EQ_PLACED_OPTIONS = --hold scan_en --hold test_mode --remove-port scan_out

.PHONY: eq-part-placed test-eq-part-placed
eq-part-placed:
	$(EQUIV_RUN) --netlist $(PLACED_NETLIST) --work $(CI_BUILD)/eq_part_placed $(EQ_PLACED_OPTIONS) \
	  pf_part $(PART_SYNTH_DIR) $(PART_SYNTH_DIR)/files.f $(PART_PARAMETERS)

# A copy of the placed netlist with the buffer on probe_valid turned into an
# inverter must be found unequal. Only that verdict (exit 1) passes the test.
BAD_NETLIST = $(CI_BUILD)/eq_bad/3_place.v

test-eq-part-placed:
	@test -f $(PLACED_NETLIST) || { echo "No placed netlist at $(PLACED_NETLIST)"; exit 1; }
	mkdir -p $(dir $(BAD_NETLIST))
	perl -0pe 's/\b(BUF|INV)x\w+?_ASAP7_75t_(\w+)(\s+\S+\s+\(\.A\([^()]*\),\s*\.Y\(probe_valid\)\);)/($$1 eq "BUF" ? "INV" : "BUF") . "x2_ASAP7_75t_$$2$$3"/e' \
	  $(PLACED_NETLIST) > $(BAD_NETLIST)
	@if cmp -s $(PLACED_NETLIST) $(BAD_NETLIST); then \
	  echo "No buffer or inverter drives probe_valid, so no gate was changed"; exit 1; fi
	diff $(PLACED_NETLIST) $(BAD_NETLIST) || true
	status=0; \
	$(EQUIV_RUN) --netlist $(BAD_NETLIST) --work $(CI_BUILD)/eq_part_placed_bad $(EQ_PLACED_OPTIONS) \
	  pf_part $(PART_SYNTH_DIR) $(PART_SYNTH_DIR)/files.f $(PART_PARAMETERS) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "The changed netlist ended with exit $$status, not as unequal"; exit 1; fi; \
	echo "The changed netlist is found unequal, as it must be"
