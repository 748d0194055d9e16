# WHOLE SIGN-OFF
# Every level from the RTL to GDS, the B0 ECOs included, then the sign-off
# command on all four configurations, the project's own checks and the
# hand-off views, in one call. Each step is NAME:NEEDS, and runs only once
# every step whose result it reads has passed; otherwise it is listed as not
# run, with the reason. A failing verdict or check stops nothing else, so one
# call shows every result, and the target fails at the end with one summary
# line for each configuration and check.

SIGNOFF_RUNS   ?= $(BUILD)/signoff
SIGNOFF_LOGS   = $(BUILD)/signoff_logs
SIGNOFF_WHOLE_CORES ?= 4

# The partition's views read its sign-off run, so that run comes before
# them, and the top reads the views. Each level's B0 ECO reads the A0 run's
# parasitics, the top's views its own run's, and the B0 top the B0
# partition's views. The top's closing repair reads the parasitics of a
# sign-off run of its final DEF, and the B0 top's second round those of its
# first.
SIGNOFF_STEPS = synth-part place-part:synth-part layout-part:place-part \
	signoff-part:layout-part views-part:signoff-part \
	eco-part:signoff-part signoff-part-b0:eco-part views-part-b0:signoff-part-b0 \
	synth-top place-top:synth-top,views-part cts-top:place-top grt-top:cts-top route-top:grt-top \
	final-top:route-top closing-repair-top:final-top gds-top:closing-repair-top abstract-top:closing-repair-top \
	signoff-top:gds-top views-top:signoff-top \
	eco-top:signoff-top,views-part-b0 gds-top-b0:eco-top retime-top-b0:eco-top eco-top-round2:gds-top-b0,retime-top-b0 \
	signoff-top-b0:eco-top-round2,signoff-part-b0 abstract-top-b0:eco-top-round2 views-top-b0:signoff-top-b0

# Verdicts of the four configurations and the project's own checks, each
# after the steps whose results it reads.
SIGNOFF_CHECKS = signoff-verdict-part:signoff-part signoff-verdict-part-b0:signoff-part-b0 \
	signoff-verdict-top:signoff-top signoff-verdict-top-b0:signoff-top-b0 \
	check-part-floorplan:place-part check-top-floorplan:place-top \
	scan-part:layout-part xreset-part:layout-part scan-top:closing-repair-top,layout-part xreset-top:closing-repair-top,layout-part \
	scan-part-b0:eco-part xreset-part-b0:eco-part scan-top-b0:eco-top-round2,eco-part xreset-top-b0:eco-top-round2,eco-part \
	layout-checks:signoff-part,signoff-top,abstract-top \
	ratios-part-b0:signoff-part-b0 ratios-top-b0:signoff-top-b0,views-part-b0 \
	grid-part-b0:eco-part grid-top-b0:eco-top-round2 flat-timing-b0:signoff-part-b0,signoff-top-b0 \
	transition-part-b0:signoff-part-b0 transition-top-b0:signoff-part-b0,signoff-top-b0 \
	handoff-pf_part_a0:views-part handoff-pf_part_b0:views-part-b0 \
	handoff-pf_top_a0:views-top,abstract-top,handoff-pf_part_a0 \
	handoff-pf_top_b0:views-top-b0,abstract-top-b0,eco-top-round2,handoff-pf_part_b0

signoff_step_names = $(foreach step,$(1),$(firstword $(subst :, ,$(step))))
SIGNOFF_PLAN = CHECK_MAKE=$(MAKE) $(CHECK_PYTHON) scripts/signoff_steps.py --logs $(SIGNOFF_LOGS)

.PHONY: signoff signoff-build signoff-part signoff-top signoff-verdict-part signoff-verdict-top \
	test-signoff-steps

signoff:
	$(SIGNOFF_PLAN) $(addprefix --result ,$(call signoff_step_names,$(SIGNOFF_CHECKS))) \
	  $(SIGNOFF_STEPS) $(SIGNOFF_CHECKS)

signoff-build:
	$(SIGNOFF_PLAN) $(SIGNOFF_STEPS)

# A stand-in plan whose layout step fails: the step that reads its result
# must be listed as not run, the failing verdict must not stop the check
# after it, and the plan must fail.
SIGNOFF_FAKE = $(BUILD)/test_signoff_steps

test-signoff-steps:
	@mkdir -p $(SIGNOFF_FAKE)
	@if CHECK_MAKE="$(MAKE) -f tests/cases/signoff_fake_steps.mk" $(CHECK_PYTHON) scripts/signoff_steps.py \
	    --logs $(SIGNOFF_FAKE)/logs --result verdict --result scan --result views \
	    synth signoff-run:synth verdict:signoff-run layout:synth gds:layout scan:synth views:gds,scan \
	    > $(SIGNOFF_FAKE)/summary.txt; then \
	  cat $(SIGNOFF_FAKE)/summary.txt; echo "the plan passed with a failing layout step"; exit 1; fi
	sed -n '/^summary:/,$$p' $(SIGNOFF_FAKE)/summary.txt
	grep -q '^  FAIL    verdict .*report.json FAIL' $(SIGNOFF_FAKE)/summary.txt
	grep -q '^  PASS    scan ' $(SIGNOFF_FAKE)/summary.txt
	grep -q '^  NOT RUN views .*needs gds, which was not run' $(SIGNOFF_FAKE)/summary.txt
	grep -q '^  FAIL    layout .*build step, exit 2: detailed route left 12 violations' $(SIGNOFF_FAKE)/summary.txt
	grep -q '^  NOT RUN gds .*needs layout, which failed' $(SIGNOFF_FAKE)/summary.txt
	grep -q '^3 passed, 2 failed, 2 not run$$' $(SIGNOFF_FAKE)/summary.txt
	@echo "the plan goes on past the failing verdict, skips what needs the failed layout step, and fails, as it must"

# A whole run exits 0 on PASS and on OPEN. Its verdict is read afterwards,
# so that a level with open items fails the target but the build goes on.
signoff-part:
	$(SIGNOFF) run signoff/pf_part.toml --out $(SIGNOFF_RUNS)/pf_part -j $(SIGNOFF_WHOLE_CORES) || true

signoff-top:
	$(SIGNOFF) run signoff/pf_top.toml --out $(SIGNOFF_RUNS)/pf_top -j $(SIGNOFF_WHOLE_CORES) || true

signoff_verdict = $(CHECK_PYTHON) -c 'import json, sys; \
	verdict = json.load(open(sys.argv[1]))["verdict"]; \
	print(sys.argv[1], verdict); \
	sys.exit(0 if verdict == "PASS" else 1)'

signoff-verdict-part:
	$(call signoff_verdict) $(SIGNOFF_RUNS)/pf_part/report.json

signoff-verdict-top:
	$(call signoff_verdict) $(SIGNOFF_RUNS)/pf_top/report.json

# The M7 reservation of the placed top, failing when the check fails.
.PHONY: check-top-floorplan
check-top-floorplan:
	python3 scripts/top_m7_check.py $(TOP_PLACED_DEF) --lef $(TOP_TECH_LEF)
