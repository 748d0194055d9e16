# Ikaria-PF build
# Results go under build/, which may be a link to a cache folder.

BUILD ?= build
PROJECT_ROOT := $(abspath .)

.PHONY: all
all: signoff-build

include tools/tools.mk
include mk/model.mk
include mk/sim.mk
include mk/synth.mk
include mk/part.mk
include mk/top.mk
include mk/checks.mk
include mk/dft.mk
include mk/signoff.mk
include mk/eco.mk
include mk/handoff.mk
include mk/ci.mk
