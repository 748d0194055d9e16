# RTL SIMULATION
# The testbenches in the simulator, run by run.

SIM_DIR := $(BUILD)/sim
CLK_PERIOD_NS ?= 1.176

# The runs and their seeds are those that sign-off runs, read from the
# design files.
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(a.replace(" ", "@") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
TOP_RUNS := $(call BENCH_RUNS,designs/pf_top.json)
PART_RUNS := $(call BENCH_RUNS,designs/pf_part.json)

# The clock gate's kit cell model is read from the platform, never copied here.
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SOURCES := models/fakeram_256x128.sv models/fakeram7_64x256.sv $(SIM_CELLS) $(wildcard rtl/*.sv) \
               model/pf_ref_pkg.sv tb/pf_tb_pkg.sv

$(SIM_DIR)/pf_top_tb.f: $(SIM_SOURCES) tb/pf_top_tb.sv
	mkdir -p $(SIM_DIR)
	printf '%s\n' $^ > $@

$(SIM_DIR)/pf_part_tb.f: $(SIM_SOURCES) tb/pf_part_tb.sv
	mkdir -p $(SIM_DIR)
	printf '%s\n' $^ > $@

# run_bench: file list, testbench, runs. A run passes when the last BENCH
# line of its log says PASS, since the simulator may print after it.
define run_bench
	@failed=0; \
	for run in $(3); do \
	  plusargs=$$(echo $$run | tr @ ' '); \
	  name=$$(echo $$run | sed 's/@/_/g; s/[+=,]//g'); \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  log=$(SIM_DIR)/$(2)_$$name.log; \
	  $(call SIM_RUN,$(1),$(2),$${seed:-1},$$plusargs +period_ns=$(CLK_PERIOD_NS)) > $$log 2>&1; \
	  verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	  summary=$$(grep -m 1 '^SUMMARY' $$log); \
	  echo "$(2) $$plusargs: $${verdict:-no verdict} $$summary"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-part
bench: $(SIM_DIR)/pf_top_tb.f
	$(call run_bench,$<,pf_top_tb,$(TOP_RUNS))

bench-part: $(SIM_DIR)/pf_part_tb.f
	$(call run_bench,$<,pf_part_tb,$(PART_RUNS))
