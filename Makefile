# risk_gate build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG := signoff/risk_gate.toml
JOBS ?= 8

include flow/flow.mk
include scripts/checks.mk
-include model/model.mk

.PHONY: ci function early check-floorplan signoff

# CI: function checks, the flow through global placement, early constraints and floorplan targets
ci: function place early check-floorplan check-floorplan-bad

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)
