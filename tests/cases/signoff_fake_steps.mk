# Stand-ins for the steps of make signoff: a layout step fails, so the
# steps that read its result must be listed as not run, while a failing
# verdict and the independent steps go on.
.PHONY: synth layout signoff-run verdict gds scan views
synth:
	@echo "netlist written"

layout:
	@echo "detailed route left 12 violations"; exit 1

signoff-run:
	@echo "SIGNOFF FAIL"

verdict:
	@echo "report.json FAIL"; exit 1

gds:
	@echo "merged"

scan:
	@echo "18 chains shift exactly"

views:
	@echo "views written"
