# risk_gate build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG := signoff/risk_gate.toml
JOBS ?= 8

include flow/flow.mk
include scripts/checks.mk
include scripts/latency.mk
-include model/model.mk
include eco/reserved_field/eco.mk
include eco/spare_cells/spares.mk
include eco/spare_cells/checks.mk

.PHONY: ci function early check-floorplan signoff

# CI: function checks of release 1.1 and of the ECO's patched sources, the flow through global
# placement, early constraints and floorplan targets
ci: function eco-function place early check-floorplan check-floorplan-bad

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/early

# Sign-off of the routed design of release 1.1 in both modes, then the project's own scripts
# and the hand-off SDCs against the sign-off's port slacks, then the same for the ECO of
# release 1.2, then the spare stage of release 1.3 with its sign-off, own scripts and hand-off
# checks (spares-signoff). Each part runs even when an earlier one fails, and any failure fails
# the target.
signoff: views eco-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory check-own CHECK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	signoff run $(ECO_CONFIG) -j $(JOBS) --out $(ECO_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory eco-check-own || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-check-handoff || status=1; \
	$(MAKE) --no-print-directory spares-signoff || status=1; \
	exit $$status
