.PHONY: all model sim ci
all: flow

# MODELS
model:
	$(MAKE) -C model

# SIMULATION
sim:
	$(MAKE) -C tb run

# LANDING CHECKS
ci:
	scripts/ci.sh

# FLOW
include flow/Makefile.inc

# OWN CHECKS
include flow/checks.mk

# MEASUREMENTS
include flow/measure.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# ECO LEVEL
include flow/eco.mk
