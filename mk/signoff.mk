# WHOLE SIGN-OFF
# Every level from the RTL to GDS, then the sign-off command on each level
# and the project's own checks. Each level's B0 ECO follows its A0 sign-off
# run, whose parasitics it reads. A layout step that fails stops the build,
# since every later step reads its result. The checks all run, and the
# target fails if any of them fails.

SIGNOFF_RUNS   = $(BUILD)/signoff
SIGNOFF_LOGS   = $(BUILD)/signoff_logs
SIGNOFF_WHOLE_CORES ?= 4

# The partition's views read its sign-off run, so that run comes before
# them, and the top's run reads the views. The B0 top reads the B0
# partition's views in the same way.
SIGNOFF_STEPS = synth-part place-part layout-part signoff-part views-part \
	eco-part signoff-part-b0 views-part-b0 \
	synth-top place-top cts-top grt-top route-top final-top gds-top abstract-top views-top \
	signoff-top eco-top gds-top-b0 signoff-top-b0

SIGNOFF_CHECKS = signoff-verdict-part signoff-verdict-top \
	scan-part xreset-part scan-top xreset-top layout-checks \
	signoff-verdict-part-b0 signoff-verdict-top-b0 \
	scan-part-b0 xreset-part-b0 scan-top-b0 xreset-top-b0 \
	ratios-part-b0 ratios-top-b0 grid-part-b0 grid-top-b0

.PHONY: signoff signoff-build signoff-part signoff-top signoff-verdict-part signoff-verdict-top

signoff: signoff-build
	CHECK_MAKE=$(MAKE) $(CHECK_PYTHON) scripts/run_checks.py --logs $(SIGNOFF_LOGS) $(SIGNOFF_CHECKS)

signoff-build:
	mkdir -p $(SIGNOFF_LOGS)
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 || \
	    { tail -n 40 $(SIGNOFF_LOGS)/$$step.log; echo "Step $$step failed"; exit 1; }; \
	done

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
