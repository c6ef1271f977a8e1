# Kitakyushu-FPI build: RTL to placed layout, models and checks.

SHELL := /bin/bash
BUILD := build
export SIGNOFF_MODE ?= func

.PHONY: all help
all: slice-place top-place

help:
	@echo "targets: synth-slice, synth-top, slice-place, top-place, check-floorplan, own-checks, unit-sizes, model, bench, signoff, eco, eco-bench, slice-eco, prove-slice-eco, handoff"

-include tools/synth.mk
-include tools/layout.mk
-include mk/model.mk
-include mk/checks.mk
-include mk/eco.mk
-include mk/rate.mk
-include tools/eco.mk

# SIGN-OFF GROUPS THAT NEED ONLY SOURCES
.PHONY: bench
bench:
	signoff run signoff/fpi_slice.toml --only lock,design,bench
	signoff run signoff/fpi_top.toml --only lock,design,bench
