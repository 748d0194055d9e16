# HAND-OFF VIEWS
# One folder for each level and revision, with the files that chip
# integration reads: GDS, LEF abstract, Liberty at each sign-off corner,
# the final netlist, SPEF of each corner and one SDC for each mode. The
# netlist and parasitics are those that the level's whole sign-off run
# exported, and the run must have read this very DEF and GDS. The views are
# made beforehand by make views-part, views-top, abstract-top and their B0
# twins, from the same run's parasitics.

HANDOFF_DIR     ?= $(abspath $(BUILD))/handoff
HANDOFF_RUNS    ?= $(abspath $(SIGNOFF_RUNS))
HANDOFF_CONFIGS  = pf_part_a0 pf_part_b0 pf_top_a0 pf_top_b0
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
HANDOFF_PYTHON  ?= python3

# The views are named by the flow's corners.
view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# The mode's SDC is written out resolved, with every value as the project's
# constraints give it, in a session at SS with the hand-off netlist, the
# kit's Liberty (and at the top the partition's view) and the run's
# parasitics. The port budgets so refer to the register nearest the mean
# clock arrival at SS, as in sign-off's own session at that corner.
HANDOFF_SDC_CORNERS = SS

# handoff_sdc: folder, level, mode SDC, output, partition views
handoff_sdc = HANDOFF_CORNERS="$(HANDOFF_SDC_CORNERS)" \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),HANDOFF_LIBERTY_$(corner)="$(call check_liberty,$(corner)) \
	  $(if $(5),$(5)/pf_part_$(call view_corner,$(corner)).lib)" HANDOFF_SPEF_$(corner)=$(1)/$(2)_$(corner).spef) \
	HANDOFF_NETLIST=$(1)/$(2).v HANDOFF_TOP=$(2) HANDOFF_SDC=$(strip $(3)) HANDOFF_OUTPUT=$(strip $(4)) \
	$(CHECK_TIMER) scripts/handoff_sdc.tcl > $(1)/logs/$(notdir $(4)).write.log 2>&1 \
	|| { tail -n 20 $(1)/logs/$(notdir $(4)).write.log; exit 1; }

# Each SDC must read with no message and no unmatched object, in a timer
# session with only the hand-off netlists and the kit's Liberty at SS, and
# check_setup must find there exactly what it finds with the project's own
# constraints of the mode. The layout checks' timer serves, because plain
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, and so leaves every gated register of the shift mode untimed.
# handoff_sdc_check: SDC, level, netlists, log, the project's SDC
handoff_sdc_session = HANDOFF_LIBERTY="$(call check_liberty,SS)" HANDOFF_NETLISTS="$(3)" HANDOFF_TOP=$(2) \
	HANDOFF_SDC=$(1) $(CHECK_TIMER) scripts/handoff_sdc_check.tcl > $(4) 2>&1
handoff_sdc_check = $(call handoff_sdc_session,$(1),$(2),$(3),$(4)); \
	$(call handoff_sdc_session,$(strip $(5)),$(2),$(3),$(4).reference); \
	$(HANDOFF_PYTHON) scripts/handoff_sdc_check.py $(1) $(4) --reference $(4).reference

# handoff_level: configuration, level, sign-off run, GDS, DEF, LEF, views
# folder, SDC stem, partition configuration
define handoff_level
	@for file in $(3)/report.json $(3)/layout/final.v $(4) $(5) $(6) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(3)/parasitics/$(corner).spef $(7)/$(2)_$(call view_corner,$(corner)).lib) \
	    $(if $(9),$(HANDOFF_DIR)/$(9)/pf_part.v); do \
	  test -f $$file || { echo "not built: missing $$file"; exit 1; }; done
	$(PART_VIEW_GUARD) $(3)/report.json $(5)
	$(PART_VIEW_GUARD) $(3)/report.json $(4)
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	cp $(4) $(HANDOFF_DIR)/$(1)/$(2).gds
	cp $(6) $(HANDOFF_DIR)/$(1)/$(2).lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(7)/$(2)_$(call view_corner,$(corner)).lib) $(HANDOFF_DIR)/$(1)/
	cp $(3)/layout/final.v $(HANDOFF_DIR)/$(1)/$(2).v
	for corner in $(HANDOFF_CORNERS); do cp $(3)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(2)_$$corner.spef || exit 1; done
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(HANDOFF_DIR)/$(1),$(2),$(PROJECT_ROOT)/$(8)_$(mode).sdc, \
	  $(HANDOFF_DIR)/$(1)/$(2)_$(mode).sdc,$(if $(9),$(HANDOFF_DIR)/$(9)))$(newline))
	$(foreach mode,$(HANDOFF_MODES),{ $(call handoff_sdc_check,$(HANDOFF_DIR)/$(1)/$(2)_$(mode).sdc,$(2), \
	  $(HANDOFF_DIR)/$(1)/$(2).v $(if $(9),$(HANDOFF_DIR)/$(9)/pf_part.v),$(HANDOFF_DIR)/$(1)/logs/$(2)_$(mode).check.log, \
	  $(PROJECT_ROOT)/$(8)_$(mode).sdc); } | tee -a $(HANDOFF_DIR)/$(1)/logs/sdc_check.txt$(newline))
	! grep -q '^FAIL' $(HANDOFF_DIR)/$(1)/logs/sdc_check.txt
	cd $(HANDOFF_DIR)/$(1) && sha256sum $(2).* $(2)_* > SHA256SUMS
	$(call signoff_verdict) $(3)/report.json || true
	ls -l $(HANDOFF_DIR)/$(1)
endef

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_CONFIGS)) test-handoff-sdc

# Every configuration is tried, and the target fails at the end if one did.
handoff:
	@status=0; for config in $(HANDOFF_CONFIGS); do \
	  $(MAKE) --no-print-directory handoff-$$config || { echo "handoff-$$config failed"; status=1; }; \
	done; exit $$status

handoff-pf_part_a0:
	$(call handoff_level,pf_part_a0,pf_part,$(HANDOFF_RUNS)/pf_part,$(PART_RESULTS)/6_final.gds, \
	  $(PART_RESULTS)/6_final.def,$(PART_VIEWS)/pf_part.lef,$(PART_VIEWS),constraints/pf_part,)

handoff-pf_part_b0:
	$(call handoff_level,pf_part_b0,pf_part,$(HANDOFF_RUNS)/pf_part_b0,$(ECO_PART_RESULTS)/6_final.gds, \
	  $(ECO_PART_RESULTS)/6_final.def,$(ECO_PART_VIEWS)/pf_part.lef,$(ECO_PART_VIEWS),constraints/pf_part_b0,)

handoff-pf_top_a0:
	$(call handoff_level,pf_top_a0,pf_top,$(HANDOFF_RUNS)/pf_top,$(TOP_RESULTS)/6_final.gds, \
	  $(TOP_FINAL_DEF),$(TOP_VIEWS)/pf_top.lef,$(TOP_VIEWS),constraints/pf_top,pf_part_a0)

handoff-pf_top_b0:
	$(call handoff_level,pf_top_b0,pf_top,$(HANDOFF_RUNS)/pf_top_b0,$(ECO_TOP_RESULTS)/6_final.gds, \
	  $(ECO_TOP_RESULTS)/6_final.def,$(ECO_TOP_VIEWS)/pf_top.lef,$(ECO_TOP_VIEWS),constraints/pf_top_b0,pf_part_b0)

# Two copies of the partition's functional hand-off SDC must fail: one whose
# first port load names a port that does not exist, and one that sources
# a file.
HANDOFF_TEST = $(HANDOFF_DIR)/test_sdc
HANDOFF_TEST_SDC = $(HANDOFF_DIR)/pf_part_a0/pf_part_func.sdc

test-handoff-sdc:
	@test -f $(HANDOFF_TEST_SDC) || { echo "not built: missing $(HANDOFF_TEST_SDC)"; exit 1; }
	mkdir -p $(HANDOFF_TEST)
	for case in unmatched sourced; do \
	  perl tests/cases/handoff_sdc_$$case.pl < $(HANDOFF_TEST_SDC) > $(HANDOFF_TEST)/$$case.sdc || exit 1; \
	  ! cmp -s $(HANDOFF_TEST_SDC) $(HANDOFF_TEST)/$$case.sdc || { echo "the $$case case changed nothing"; exit 1; }; \
	  if { $(call handoff_sdc_check,$(HANDOFF_TEST)/$$case.sdc,pf_part,$(HANDOFF_DIR)/pf_part_a0/pf_part.v,$(HANDOFF_TEST)/$$case.log, \
	      $(PROJECT_ROOT)/constraints/pf_part_func.sdc); } \
	      > $(HANDOFF_TEST)/$$case.txt; then \
	    cat $(HANDOFF_TEST)/$$case.txt; echo "the SDC check passed the $$case case"; exit 1; fi; \
	done
	grep "^MISS .*while reading: .*not found" $(HANDOFF_TEST)/unmatched.txt
	grep "^MISS .*reads another file: source" $(HANDOFF_TEST)/sourced.txt
	@echo "the SDC check fails on both cases, as it must"
