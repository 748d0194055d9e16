# RTL SIMULATION
# Each run of a testbench passes when its last line is BENCH PASS.

SIM_DIR := $(BUILD)/sim
BENCH_SEED ?= 1
CLK_PERIOD_NS ?= 1.176

TOP_RUNS := workload stride2k stride4k slice_stall l3_stall notice_visibility victim_timing parity resets regs bp_backpressure capacity
PART_RUNS := workload ordering hold credits sweep diag_inject slice_stall victim_timing send_order capacity tag_ways removals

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

# run_bench: file list, testbench, runs
define run_bench
	@failed=0; \
	for run in $(3); do \
	  log=$(SIM_DIR)/$(2)_$$run.log; \
	  $(call SIM_RUN,$(1),$(2),$(BENCH_SEED),+test=$$run +seed=$(BENCH_SEED) +period_ns=$(CLK_PERIOD_NS)) > $$log 2>&1; \
	  last=$$(tail -n 1 $$log); \
	  summary=$$(grep -m 1 '^SUMMARY' $$log); \
	  echo "$(2) $$run: $${last:-no output} $$summary"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-part
bench: $(SIM_DIR)/pf_top_tb.f
	$(call run_bench,$<,pf_top_tb,$(TOP_RUNS))

bench-part: $(SIM_DIR)/pf_part_tb.f
	$(call run_bench,$<,pf_part_tb,$(PART_RUNS))
