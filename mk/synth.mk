# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
PART_SYNTH_DIR := $(SYNTH_DIR)/pf_part
TOP_SYNTH_DIR := $(SYNTH_DIR)/pf_top

# Parameter overrides for trial builds, such as N_INFLIGHT=28 with PART_SYNTH_DIR set aside.
PART_PARAMETERS ?=

design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
PART_FILES := $(call design_files,designs/pf_part.json)
TOP_FILES := $(call design_files,designs/pf_top.json)

.PHONY: synth synth-part synth-top eq-part early-part early-top quick-part quick-top

synth: synth-part synth-top

synth-part: $(PART_SYNTH_DIR)/synth.v

synth-top: $(TOP_SYNTH_DIR)/synth.v

$(PART_SYNTH_DIR)/synth.v: designs/pf_part.json $(PART_FILES) constraints/pf_part_func.sdc constraints/pf_part_common.sdc $(SYNTH_SCRIPT)
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(PART_FILES) > $(@D)/files.f
	$(SYNTH_RUN) pf_part $(@D) $(@D)/files.f constraints/pf_part_func.sdc $(PART_PARAMETERS) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	cat $(@D)/summary.txt

# The partition stands in the top as a black box, since it is hardened on its own.
$(TOP_SYNTH_DIR)/synth.v: designs/pf_top.json $(TOP_FILES) constraints/pf_top_func.sdc constraints/pf_top_common.sdc $(SYNTH_SCRIPT)
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(TOP_FILES) > $(@D)/files.f
	$(SYNTH_RUN) pf_top $(@D) $(@D)/files.f constraints/pf_top_func.sdc pf_part > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	cat $(@D)/summary.txt

# EQUIVALENCE
eq-part: $(PART_SYNTH_DIR)/synth.v
	$(EQUIV_RUN) pf_part $(PART_SYNTH_DIR) $(PART_SYNTH_DIR)/files.f $(PART_PARAMETERS)

# SIGN-OFF ON THE NETLISTS
SIGNOFF_CORES ?= 4

early-part: $(PART_SYNTH_DIR)/synth.v
	$(SIGNOFF) run signoff/pf_part.toml --early $< --out $(BUILD)/signoff/pf_part.early -j $(SIGNOFF_CORES)

early-top: $(TOP_SYNTH_DIR)/synth.v
	$(SIGNOFF) run signoff/pf_top.toml --early $< --out $(BUILD)/signoff/pf_top.early -j $(SIGNOFF_CORES)

quick-part:
	$(SIGNOFF) run signoff/pf_part.toml --only lock,design,bench --out $(BUILD)/signoff/part_quick -j $(SIGNOFF_CORES)

quick-top:
	$(SIGNOFF) run signoff/pf_top.toml --only lock,design,bench --out $(BUILD)/signoff/top_quick -j $(SIGNOFF_CORES)
