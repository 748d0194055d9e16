# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# EQUIVALENCE
EQUIV ?= eqcheck
EQUIV_RUN := tools/equiv.sh

# SIMULATION
SIM ?= poppy
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads 1 $(4)
VERILATOR ?= verilator

# PLACE AND ROUTE
# The stock flow scripts run on this executable.
OPENROAD_EXE ?= /usr/local/bin/laypnr

# TIMING AND PICTURES
OPENROAD ?= openroad
STA ?= sta
KLAYOUT ?= klayout

# SIGN-OFF
SIGNOFF ?= signoff
