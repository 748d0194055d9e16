# LAYOUT CHECKS
# What sign-off does not judge, on the routed levels and on the flat design.
# Every check reads what the levels' sign-off runs exported: final netlists,
# parasitics and DEFs.

CHECKS_BUILD  ?= $(BUILD)/checks
CHECK_PYTHON  ?= python3
SIGNOFF_BUILD ?= $(BUILD)/signoff
PART_SIGNOFF   = $(SIGNOFF_BUILD)/pf_part
TOP_SIGNOFF    = $(SIGNOFF_BUILD)/pf_top
PART_FINAL     = $(PART_SIGNOFF)/layout/final.v
TOP_FINAL      = $(TOP_SIGNOFF)/layout/final.v
PARTITIONS     = $(foreach row,0 1 2 3 4 5 6 7,u_part$(row))
CHECK_CORNERS  = SS FF

part_parasitics = $(PART_SIGNOFF)/parasitics/$(1).spef
top_parasitics  = $(TOP_SIGNOFF)/parasitics/$(1).spef

# The extraction writes a few net names with bare brackets inside them
# (scan_out[0]_chain). Read at a partition instance such a name finds no
# net, so the sessions read copies of the parasitics with those brackets
# escaped.
SPEF_COPIES = $(CHECKS_BUILD)/parasitics
spef_copy = $(SPEF_COPIES)/$(1)_$(2).spef
copy_spef = sed -E 's/^(\*[0-9]+ [^ ]*)\[([0-9]+)\]([^ ]+)$$/\1\\[\2\\]\3/' $(1) > $(2)

# copy_parasitics: levels (part, top)
copy_parasitics = mkdir -p $(SPEF_COPIES) $(foreach level,$(1),$(foreach corner,$(CHECK_CORNERS), \
	&& $(call copy_spef,$(call $(level)_parasitics,$(corner)),$(call spef_copy,pf_$(level),$(corner)))))

# The kit's Liberty of one corner in every threshold flavour, then the
# SRAMs' typical-only views.
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_liberty = $(foreach vt,R L SL,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)VT_$(1)_nldm_220123.lib)) \
	$(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeram7_64x256.lib

# need_files: files, report. A missing input fails the check as not run.
need_files = for file in $(1); do test -f $$file || \
	{ echo "not run: missing $$file" | tee $(2); exit 1; }; done

define newline


endef

.PHONY: layout-checks test-layout-checks flat-timing clock-skew-part clock-skew-top \
	ratios-part ratios-top m7-top-routed test-flat-timing test-clock-skew-part \
	test-clock-skew-top test-ratios-part test-ratios-top test-m7-top-routed \
	transition-part transition-top test-transition-part test-transition-top

LAYOUT_CHECKS = flat-timing clock-skew-part clock-skew-top transition-part transition-top \
	ratios-part ratios-top m7-top-routed

layout-checks:
	CHECK_MAKE=$(MAKE) $(CHECK_PYTHON) scripts/run_checks.py --logs $(CHECKS_BUILD)/logs $(LAYOUT_CHECKS)

test-layout-checks:
	CHECK_MAKE=$(MAKE) $(CHECK_PYTHON) scripts/run_checks.py --logs $(CHECKS_BUILD)/logs $(addprefix test-,$(LAYOUT_CHECKS))

# FLAT TIMING
# One session a mode and corner: both netlists linked, each partition's
# parasitics read at its instance, and the top's constraints of the mode.
# The partition's netlist is read last, so that its module wins over any
# stub of it in the top's netlist.
FLAT_BUILD    = $(CHECKS_BUILD)/flat
FLAT_REPORT   = $(CHECKS_BUILD)/flat_timing.rpt
FLAT_MODES    = func shift
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode):$(corner)))
FLAT_INPUTS   = $(TOP_FINAL) $(PART_FINAL) $(foreach corner,$(CHECK_CORNERS),$(call part_parasitics,$(corner)) $(call top_parasitics,$(corner)))

# flat_session: mode, corner, partition parasitics, log, top parasitics
# (the corner's copy unless given)
flat_session = @echo "flat timing, $(1) at $(2)"; CHECK_LIBERTY="$(call check_liberty,$(2))" CHECK_NETLISTS="$(TOP_FINAL) $(PART_FINAL)" \
	CHECK_TOP=pf_top CHECK_PARTITIONS="$(PARTITIONS)" CHECK_SPEF=$(or $(5),$(call spef_copy,pf_top,$(2))) \
	CHECK_PARTITION_SPEF=$(3) CHECK_SDC=constraints/pf_top_$(1).sdc CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	$(CHECK_TIMER) scripts/flat_timing.tcl > $(4) 2>&1 || echo "session $(1) $(2) stopped, see $(4)"

flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_REPORT) $(FLAT_BUILD)/*.log
	@$(call need_files,$(FLAT_INPUTS),$(FLAT_REPORT))
	$(call copy_parasitics,part top)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_session,$(mode),$(corner),$(call spef_copy,pf_part,$(corner)),$(FLAT_BUILD)/$(mode)_$(corner).log)$(newline)))
	$(CHECK_PYTHON) scripts/flat_timing.py --sessions $(FLAT_SESSIONS) --output $(FLAT_REPORT) \
	  --partition-report $(PART_SIGNOFF)/report.json \
	  $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(subst :,_,$(session)).log)

# A copy of the partition's slow parasitics with 2 pF on its lk_probed
# output must fail setup at SS by over a nanosecond on a crossing path, and
# a copy of the top's with 2 pF on the input core6_bp_ready on that port's
# path. The log of the first session, with the core clock's port budgets
# referred to a partition's register, must fail as well.
FLAT_TEST = $(CHECKS_BUILD)/test_flat

test-flat-timing:
	@mkdir -p $(FLAT_TEST)
	@$(call need_files,$(FLAT_INPUTS),$(FLAT_TEST)/flat_timing.rpt)
	$(call copy_parasitics,part top)
	perl tests/cases/checks_flat_port_load.pl < $(call spef_copy,pf_part,SS) > $(FLAT_TEST)/part_SS.spef
	@! cmp -s $(call spef_copy,pf_part,SS) $(FLAT_TEST)/part_SS.spef || { echo "the case changed nothing"; exit 1; }
	$(call flat_session,func,SS,$(FLAT_TEST)/part_SS.spef,$(FLAT_TEST)/func_SS.log)
	@if $(CHECK_PYTHON) scripts/flat_timing.py --sessions func:SS --output $(FLAT_TEST)/flat_timing.rpt \
	    $(FLAT_TEST)/func_SS.log > /dev/null; then \
	  echo "flat timing passed a partition output with 2 pF on it"; exit 1; fi
	grep -E '^MISS func SS setup WNS -[0-9]{4,}' $(FLAT_TEST)/flat_timing.rpt
	grep -m 1 -A 1 '^worst setup paths across' $(FLAT_TEST)/flat_timing.rpt | grep -E ' -[0-9]{4,}\.[0-9]+  u_part'
	@echo "flat timing fails on the loaded partition output, as it must"
	perl tests/cases/checks_flat_port_path.pl < $(call spef_copy,pf_top,SS) > $(FLAT_TEST)/top_SS.spef
	@! cmp -s $(call spef_copy,pf_top,SS) $(FLAT_TEST)/top_SS.spef || { echo "the case changed nothing"; exit 1; }
	$(call flat_session,func,SS,$(call spef_copy,pf_part,SS),$(FLAT_TEST)/port_SS.log,$(FLAT_TEST)/top_SS.spef)
	@if $(CHECK_PYTHON) scripts/flat_timing.py --sessions func:SS --output $(FLAT_TEST)/flat_timing_port.rpt \
	    $(FLAT_TEST)/port_SS.log > /dev/null; then \
	  echo "flat timing passed an input port with 2 pF on it"; exit 1; fi
	grep -E '^MISS func SS setup WNS -[0-9]{4,}' $(FLAT_TEST)/flat_timing_port.rpt
	grep -m 1 -A 1 '^worst setup paths from and to ports' $(FLAT_TEST)/flat_timing_port.rpt | grep -E ' -[0-9]{4,}\.[0-9]+  core6_bp_ready -> '
	@echo "flat timing fails on the loaded input port, as it must"
	perl tests/cases/checks_flat_port_reference.pl < $(FLAT_TEST)/func_SS.log > $(FLAT_TEST)/reference_SS.log
	@if $(CHECK_PYTHON) scripts/flat_timing.py --sessions func:SS --output $(FLAT_TEST)/flat_timing_reference.rpt \
	    $(FLAT_TEST)/reference_SS.log > /dev/null; then \
	  echo "flat timing passed port budgets referred to a partition's register"; exit 1; fi
	grep -E '^MISS func SS the port budgets of clk are referred to u_part6/.*, inside a partition$$' $(FLAT_TEST)/flat_timing_reference.rpt
	@echo "flat timing fails on port budgets referred to a partition's register, as it must"

# CLOCK SKEW
# Arrival of the rising clock edge at every register and macro clock pin,
# one session a corner: the partition alone, then the top with its
# partitions in place.
SKEW_BUILD = $(CHECKS_BUILD)/skew
SKEW_PART_REPORT = $(CHECKS_BUILD)/clock_skew_part.rpt
SKEW_TOP_REPORT = $(CHECKS_BUILD)/clock_skew_top.rpt
SKEW_PART_INPUTS = $(PART_FINAL) $(foreach corner,$(CHECK_CORNERS),$(call part_parasitics,$(corner)))

# skew_session: corner, netlists, top module, partitions, own parasitics,
# partition parasitics, SDC, output
skew_session = @echo "clock arrivals of $(3) at $(1)"; CHECK_LIBERTY="$(call check_liberty,$(1))" CHECK_NETLISTS="$(2)" CHECK_TOP=$(3) \
	CHECK_PARTITIONS="$(4)" CHECK_SPEF=$(5) CHECK_PARTITION_SPEF=$(6) CHECK_SDC=$(7) \
	CHECK_CORNER=$(1) CHECK_MACROS="fakeram*" CHECK_OUTPUT=$(8).tsv \
	$(CHECK_TIMER) scripts/clock_skew.tcl > $(8).log 2>&1 || echo "session $(1) stopped, see $(8).log"

part_skew_session = $(call skew_session,$(1),$(2),pf_part,,$(call spef_copy,pf_part,$(1)),,constraints/pf_part_func.sdc,$(3))
top_skew_session = $(call skew_session,$(1),$(TOP_FINAL) $(PART_FINAL),pf_top,$(PARTITIONS),$(call spef_copy,pf_top,$(1)),$(2),constraints/pf_top_func.sdc,$(3))

clock-skew-part:
	@mkdir -p $(SKEW_BUILD)
	@rm -f $(SKEW_PART_REPORT) $(SKEW_BUILD)/part_*
	@$(call need_files,$(SKEW_PART_INPUTS),$(SKEW_PART_REPORT))
	$(call copy_parasitics,part)
	$(foreach corner,$(CHECK_CORNERS),$(call part_skew_session,$(corner),$(PART_FINAL),$(SKEW_BUILD)/part_$(corner))$(newline))
	$(CHECK_PYTHON) scripts/clock_skew.py --name pf_part --corners $(CHECK_CORNERS) --output $(SKEW_PART_REPORT) \
	  $(foreach corner,$(CHECK_CORNERS),$(SKEW_BUILD)/part_$(corner).tsv)

clock-skew-top:
	@mkdir -p $(SKEW_BUILD)
	@rm -f $(SKEW_TOP_REPORT) $(SKEW_BUILD)/top_*
	@$(call need_files,$(FLAT_INPUTS),$(SKEW_TOP_REPORT))
	$(call copy_parasitics,part top)
	$(foreach corner,$(CHECK_CORNERS),$(call top_skew_session,$(corner),$(call spef_copy,pf_part,$(corner)),$(SKEW_BUILD)/top_$(corner))$(newline))
	$(CHECK_PYTHON) scripts/clock_skew.py --name pf_top --partitions $(PARTITIONS) --corners $(CHECK_CORNERS) \
	  --output $(SKEW_TOP_REPORT) $(foreach corner,$(CHECK_CORNERS),$(SKEW_BUILD)/top_$(corner).tsv)

# The partition with its victim SRAM's clock pin tied to 0 must show exactly
# one clock pin without a clock.
SKEW_TEST = $(CHECKS_BUILD)/test_skew

test-clock-skew-part:
	@mkdir -p $(SKEW_TEST)
	@$(call need_files,$(SKEW_PART_INPUTS),$(SKEW_TEST)/clock_skew_part.rpt)
	$(call copy_parasitics,part)
	perl tests/cases/checks_skew_macro_clock.pl < $(PART_FINAL) > $(SKEW_TEST)/part.v
	@! cmp -s $(PART_FINAL) $(SKEW_TEST)/part.v || { echo "the case changed nothing"; exit 1; }
	$(call part_skew_session,SS,$(SKEW_TEST)/part.v,$(SKEW_TEST)/part_SS)
	@if $(CHECK_PYTHON) scripts/clock_skew.py --name pf_part --corners SS --output $(SKEW_TEST)/clock_skew_part.rpt \
	    $(SKEW_TEST)/part_SS.tsv > /dev/null; then \
	  echo "the skew check passed an SRAM without a clock"; exit 1; fi
	grep '^MISS SS: 1 clock pins see no rising clock edge, first .*/clk$$' $(SKEW_TEST)/clock_skew_part.rpt
	@echo "the skew check fails on the unclocked SRAM, as it must"

# The partitions with 1 pF on their clock root must sit over 100 ps late
# against the top's own registers. The same session's sink list without the
# arbiter's pairs and the trunk's branches must fail too.
test-clock-skew-top:
	@mkdir -p $(SKEW_TEST)
	@$(call need_files,$(FLAT_INPUTS),$(SKEW_TEST)/clock_skew_top.rpt)
	$(call copy_parasitics,part top)
	perl tests/cases/checks_skew_partition_clock.pl < $(call spef_copy,pf_part,SS) > $(SKEW_TEST)/part_SS.spef
	@! cmp -s $(call spef_copy,pf_part,SS) $(SKEW_TEST)/part_SS.spef || { echo "the case changed nothing"; exit 1; }
	$(call top_skew_session,SS,$(SKEW_TEST)/part_SS.spef,$(SKEW_TEST)/top_SS)
	@if $(CHECK_PYTHON) scripts/clock_skew.py --name pf_top --partitions $(PARTITIONS) --corners SS \
	    --output $(SKEW_TEST)/clock_skew_top.rpt $(SKEW_TEST)/top_SS.tsv > /dev/null; then \
	  echo "the skew check passed partitions with a loaded clock root"; exit 1; fi
	grep -E '^MISS SS: u_part0 is clocked \+[0-9]{3,}' $(SKEW_TEST)/clock_skew_top.rpt
	@echo "the skew check fails on the late partitions, as it must"
	perl tests/cases/checks_skew_pairs_missing.pl < $(SKEW_TEST)/top_SS.tsv > $(SKEW_TEST)/top_pairs_SS.tsv
	@if $(CHECK_PYTHON) scripts/clock_skew.py --name pf_top --partitions $(PARTITIONS) --corners SS \
	    --output $(SKEW_TEST)/clock_skew_pairs.rpt $(SKEW_TEST)/top_pairs_SS.tsv > /dev/null; then \
	  echo "the skew check passed without the arbiter's pairs and the trunk's branches"; exit 1; fi
	grep '^MISS SS: no setup path found for the register pairs arbiter_broadcast$$' $(SKEW_TEST)/clock_skew_pairs.rpt
	grep '^MISS SS: no sink of the top was traced to a tap of the clock trunk$$' $(SKEW_TEST)/clock_skew_pairs.rpt
	@echo "the skew check fails without register pairs or branches, as it must"

# MAXIMUM TRANSITION
# Every pin of a routed level against the transition limits that the mode's
# constraints set, the 80 ps limit on clock paths among them, one session a
# mode and corner on the parasitics that its sign-off run extracted. The
# top is read flat, each partition's parasitics at its instance.
TRANSITION_BUILD   = $(CHECKS_BUILD)/transition
TRANSITION_CORNERS = SS TT FF
TRANSITION_MODES  ?= func shift
TRANSITION_PART_REPORT ?= $(CHECKS_BUILD)/transition_part.rpt
TRANSITION_TOP_REPORT  ?= $(CHECKS_BUILD)/transition_top.rpt

# transition_session: level, mode, corner, netlists, top module, partitions,
# parasitics, partition parasitics, log
transition_session = @echo "transition of $(1), $(2) at $(3)"; CHECK_LIBERTY="$(call check_liberty,$(3))" \
	CHECK_NETLISTS="$(4)" CHECK_TOP=$(5) CHECK_PARTITIONS="$(6)" CHECK_SPEF=$(7) CHECK_PARTITION_SPEF=$(8) \
	CHECK_SDC=constraints/$(5)_$(2).sdc CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
	$(CHECK_TIMER) scripts/clock_transition.tcl > $(9) 2>&1 || echo "session $(1) $(2) $(3) stopped, see $(9)"

transition_sessions = $(foreach mode,$(TRANSITION_MODES),$(foreach corner,$(TRANSITION_CORNERS),$(1):$(mode):$(corner)))
transition_logs = $(foreach session,$(call transition_sessions,$(1)),$(TRANSITION_BUILD)/$(subst :,_,$(session)).log)
transition_spef = $(SPEF_COPIES)/transition_$(1)_$(2).spef

transition-part:
	@mkdir -p $(TRANSITION_BUILD) $(SPEF_COPIES)
	@rm -f $(TRANSITION_PART_REPORT) $(call transition_logs,pf_part)
	@$(call need_files,$(PART_FINAL) $(foreach corner,$(TRANSITION_CORNERS),$(call part_parasitics,$(corner))),$(TRANSITION_PART_REPORT))
	$(foreach corner,$(TRANSITION_CORNERS),$(call copy_spef,$(call part_parasitics,$(corner)),$(call transition_spef,pf_part,$(corner)))$(newline))
	$(foreach mode,$(TRANSITION_MODES),$(foreach corner,$(TRANSITION_CORNERS),$(call transition_session,pf_part,$(mode),$(corner),$(PART_FINAL),pf_part,,$(call transition_spef,pf_part,$(corner)),,$(TRANSITION_BUILD)/pf_part_$(mode)_$(corner).log)$(newline)))
	$(CHECK_PYTHON) scripts/clock_transition.py --output $(TRANSITION_PART_REPORT) \
	  $(call transition_logs,pf_part) --sessions $(call transition_sessions,pf_part)

transition-top:
	@mkdir -p $(TRANSITION_BUILD) $(SPEF_COPIES)
	@rm -f $(TRANSITION_TOP_REPORT) $(call transition_logs,pf_top)
	@$(call need_files,$(TOP_FINAL) $(PART_FINAL) $(foreach corner,$(TRANSITION_CORNERS),$(call part_parasitics,$(corner)) $(call top_parasitics,$(corner))),$(TRANSITION_TOP_REPORT))
	$(foreach level,part top,$(foreach corner,$(TRANSITION_CORNERS),$(call copy_spef,$(call $(level)_parasitics,$(corner)),$(call transition_spef,pf_$(level),$(corner)))$(newline)))
	$(foreach mode,$(TRANSITION_MODES),$(foreach corner,$(TRANSITION_CORNERS),$(call transition_session,pf_top,$(mode),$(corner),$(TOP_FINAL) $(PART_FINAL),pf_top,$(PARTITIONS),$(call transition_spef,pf_top,$(corner)),$(call transition_spef,pf_part,$(corner)),$(TRANSITION_BUILD)/pf_top_$(mode)_$(corner).log)$(newline)))
	$(CHECK_PYTHON) scripts/clock_transition.py --output $(TRANSITION_TOP_REPORT) \
	  $(call transition_logs,pf_top) --sessions $(call transition_sessions,pf_top)

# The partition's slow parasitics with 1 pF on its clock root net must fail
# on the clock buffers that the root drives, and a log cut short must fail
# as not ended.
TRANSITION_TEST = $(CHECKS_BUILD)/test_transition

test-transition-part:
	@mkdir -p $(TRANSITION_TEST) $(SPEF_COPIES)
	@$(call need_files,$(PART_FINAL) $(call part_parasitics,SS),$(TRANSITION_TEST)/part.rpt)
	$(call copy_spef,$(call part_parasitics,SS),$(call transition_spef,pf_part,SS))
	perl tests/cases/checks_skew_partition_clock.pl < $(call transition_spef,pf_part,SS) > $(TRANSITION_TEST)/part_SS.spef
	@! cmp -s $(call transition_spef,pf_part,SS) $(TRANSITION_TEST)/part_SS.spef || { echo "the case changed nothing"; exit 1; }
	$(call transition_session,pf_part,func,SS,$(PART_FINAL),pf_part,,$(TRANSITION_TEST)/part_SS.spef,,$(TRANSITION_TEST)/part.log)
	@if $(CHECK_PYTHON) scripts/clock_transition.py --output $(TRANSITION_TEST)/part.rpt \
	    $(TRANSITION_TEST)/part.log --sessions pf_part:func:SS > /dev/null; then \
	  echo "the transition check passed a clock root with 1 pF on it"; exit 1; fi
	grep -E '^MISS pf_part func SS: [0-9]+ pins over, [1-9][0-9]* on clock paths; worst clkbuf_1_' $(TRANSITION_TEST)/part.rpt
	@echo "the transition check fails on the loaded clock root, as it must"
	head -c 2000 $(TRANSITION_TEST)/part.log > $(TRANSITION_TEST)/short.log
	@if $(CHECK_PYTHON) scripts/clock_transition.py --output $(TRANSITION_TEST)/short.rpt \
	    $(TRANSITION_TEST)/short.log --sessions pf_part:func:SS > /dev/null; then \
	  echo "the transition check passed a log cut short"; exit 1; fi
	grep '^MISS pf_part func SS: the session did not end' $(TRANSITION_TEST)/short.rpt
	@echo "the transition check fails on the log cut short, as it must"

# The same case read at every partition instance of the flat top must fail
# on the partitions' clock buffers.
test-transition-top:
	@mkdir -p $(TRANSITION_TEST) $(SPEF_COPIES)
	@$(call need_files,$(TOP_FINAL) $(PART_FINAL) $(call part_parasitics,SS) $(call top_parasitics,SS),$(TRANSITION_TEST)/top.rpt)
	$(foreach level,part top,$(call copy_spef,$(call $(level)_parasitics,SS),$(call transition_spef,pf_$(level),SS))$(newline))
	perl tests/cases/checks_skew_partition_clock.pl < $(call transition_spef,pf_part,SS) > $(TRANSITION_TEST)/part_SS.spef
	@! cmp -s $(call transition_spef,pf_part,SS) $(TRANSITION_TEST)/part_SS.spef || { echo "the case changed nothing"; exit 1; }
	$(call transition_session,pf_top,func,SS,$(TOP_FINAL) $(PART_FINAL),pf_top,$(PARTITIONS),$(call transition_spef,pf_top,SS),$(TRANSITION_TEST)/part_SS.spef,$(TRANSITION_TEST)/top.log)
	@if $(CHECK_PYTHON) scripts/clock_transition.py --output $(TRANSITION_TEST)/top.rpt \
	    $(TRANSITION_TEST)/top.log --sessions pf_top:func:SS > /dev/null; then \
	  echo "the transition check passed partitions with 1 pF on their clock root"; exit 1; fi
	grep -E '^MISS pf_top func SS: [0-9]+ pins over, [1-9][0-9]* on clock paths; worst u_part[0-7]/clkbuf_1_' $(TRANSITION_TEST)/top.rpt
	@echo "the transition check fails on the partitions' loaded clock roots, as it must"

# UTILIZATION, SLVT AND HOLD BUFFERS
PART_ROUTED_DEF ?= $(PART_SIGNOFF)/layout/final.def
TOP_ROUTED_DEF  ?= $(TOP_SIGNOFF)/layout/final.def
CHECK_LEF_DIR    = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS       = $(foreach vt,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECK_LEF_DIR)/fakeram_256x128.lef $(CHECK_LEF_DIR)/fakeram7_64x256.lef
RATIOS_PART_REPORT = $(CHECKS_BUILD)/ratios_part.rpt
RATIOS_TOP_REPORT  = $(CHECKS_BUILD)/ratios_top.rpt

ratios = $(CHECK_PYTHON) scripts/layout_ratios.py $(1) --name $(2) $(addprefix --lef ,$(CHECK_LEFS) $(3)) --output $(4)

ratios-part:
	@mkdir -p $(CHECKS_BUILD)
	@$(call need_files,$(PART_ROUTED_DEF),$(RATIOS_PART_REPORT))
	$(call ratios,$(PART_ROUTED_DEF),pf_part,,$(RATIOS_PART_REPORT))

ratios-top:
	@mkdir -p $(CHECKS_BUILD)
	@$(call need_files,$(TOP_ROUTED_DEF) $(PART_LEF),$(RATIOS_TOP_REPORT))
	$(call ratios,$(TOP_ROUTED_DEF),pf_top,$(PART_LEF),$(RATIOS_TOP_REPORT))

# Two copies of the routed DEF: every cell swapped for its SLVT twin, and
# every cell named as a hold buffer. Each must fail on its own share.
RATIOS_TEST = $(CHECKS_BUILD)/test_ratios

# ratios_cases: level, DEF, extra LEF
define ratios_cases
	@mkdir -p $(RATIOS_TEST)
	@$(call need_files,$(2) $(3),$(RATIOS_TEST)/$(1).rpt)
	for case in slvt hold; do \
	  perl tests/cases/checks_ratios_$$case.pl < $(2) > $(RATIOS_TEST)/$(1)_$$case.def || exit 1; \
	  if $(call ratios,$(RATIOS_TEST)/$(1)_$$case.def,$(1),$(3),$(RATIOS_TEST)/$(1)_$$case.rpt) > /dev/null; then \
	    echo "the ratio check passed the $$case case"; exit 1; fi; \
	done
	grep '^MISS SLVT share 100.00%' $(RATIOS_TEST)/$(1)_slvt.rpt
	grep '^MISS hold-buffer area 100.00%' $(RATIOS_TEST)/$(1)_hold.rpt
	@echo "the ratio check fails on both cases, as it must"
endef

test-ratios-part:
	$(call ratios_cases,pf_part,$(PART_ROUTED_DEF),)

test-ratios-top:
	$(call ratios_cases,pf_top,$(TOP_ROUTED_DEF),$(PART_LEF))

# M7 RESERVATION OF THE ROUTED TOP
# The routed DEF and the top's abstract, which must both leave the fabric's
# tracks free.
TOP_ABSTRACT_LEF ?= $(TOP_VIEWS)/pf_top.lef
M7_REPORT = $(CHECKS_BUILD)/m7_top_routed.rpt
m7_check = $(CHECK_PYTHON) scripts/top_m7_check.py $(1) --lef $(TOP_TECH_LEF) --abstract $(2) > $(3) 2>&1

m7-top-routed:
	@mkdir -p $(CHECKS_BUILD)
	@$(call need_files,$(TOP_ROUTED_DEF) $(TOP_ABSTRACT_LEF),$(M7_REPORT))
	$(call m7_check,$(TOP_ROUTED_DEF),$(TOP_ABSTRACT_LEF),$(M7_REPORT)) || { cat $(M7_REPORT); exit 1; }
	cat $(M7_REPORT)

# A DEF without the blockage of one reserved track must fail on that track,
# and an abstract with one more obstruction on a reserved track must show
# exactly one more clash than the abstract as built.
M7_TEST = $(CHECKS_BUILD)/test_m7
m7_clashes = sed -n 's/^FAIL: \([0-9]*\) M7 shapes of the abstract come within.*/\1/p' $(1)

test-m7-top-routed:
	@mkdir -p $(M7_TEST)
	@$(call need_files,$(TOP_ROUTED_DEF) $(TOP_ABSTRACT_LEF),$(M7_TEST)/def.rpt)
	perl tests/cases/checks_m7_def_blockage.pl < $(TOP_ROUTED_DEF) > $(M7_TEST)/top.def
	@if $(call m7_check,$(M7_TEST)/top.def,$(TOP_ABSTRACT_LEF),$(M7_TEST)/def.rpt); then \
	  echo "the M7 check passed a reserved track without its blockage"; exit 1; fi
	grep '^FAIL: 1 reserved tracks carry no blockage' $(M7_TEST)/def.rpt
	perl tests/cases/checks_m7_abstract_obstruction.pl < $(TOP_ABSTRACT_LEF) > $(M7_TEST)/top.lef
	$(call m7_check,$(TOP_ROUTED_DEF),$(TOP_ABSTRACT_LEF),$(M7_TEST)/built.rpt) || true
	@if $(call m7_check,$(TOP_ROUTED_DEF),$(M7_TEST)/top.lef,$(M7_TEST)/lef.rpt); then \
	  echo "the M7 check passed an abstract that obstructs a reserved track"; exit 1; fi
	@built=$$($(call m7_clashes,$(M7_TEST)/built.rpt)); changed=$$($(call m7_clashes,$(M7_TEST)/lef.rpt)); \
	if ! grep -q '^PASS' $(M7_TEST)/built.rpt && [ -z "$$built" ]; then \
	  echo "the routed top fails before its abstract is read:"; cat $(M7_TEST)/built.rpt; exit 1; fi; \
	[ "$$changed" = "$$(( $${built:-0} + 1 ))" ] || { echo "abstract clashes: built $${built:-0}, changed $${changed:-none}"; exit 1; }
	@echo "the M7 check fails on both cases, as it must"
