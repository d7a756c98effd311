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
include eco/cancel_reserved/cancel.mk

.PHONY: ci function early check-floorplan signoff

# CI: function checks of release 1.1 and of the patched sources of releases 1.2 and 1.4, the
# hand-made mutants of release 1.4's changed line, the flow through global placement, early
# constraints and floorplan targets. Release 1.3 has release 1.2's design and bench, so its
# function checks are those of release 1.2.
ci: function eco-function cancel-function cancel-line-mutants place early check-floorplan check-floorplan-bad

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/early

# Sign-off of the four releases, each configuration with its own scripts and hand-off checks.
# The sign-off runs only read the build, so two of them run in the background while the
# own scripts and the later stages run in front: sign-off at $(SIGNOFF_JOBS) threads beside
# at most $(FLOW_THREADS) keeps the cores full and not oversubscribed. A hand-off check reads
# its sign-off run's port slacks, so it waits for that run. Each part runs even when an earlier
# one fails, and any failure fails the target.
SIGNOFF_JOBS := 7
signoff_background = signoff run $(1) -j $(SIGNOFF_JOBS) --out $(2) > $(2).log 2>&1; echo $$? > $(2).status

signoff: views eco-views
	@status=0; mkdir -p build/signoff; rm -f build/signoff/*.status; \
	( $(call signoff_background,$(SIGNOFF_CONFIG),build/signoff/full); \
	  $(call signoff_background,$(ECO_CONFIG),$(ECO_SIGNOFF)) ) & first=$$!; \
	$(MAKE) --no-print-directory check-own CHECK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory eco-check-own || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory spares-final spares-views || status=1; \
	$(MAKE) --no-print-directory cancel-final cancel-views $(CANCEL_SYNTH) || status=1; \
	wait $$first; \
	for run in build/signoff/full $(ECO_SIGNOFF); do \
		tail -n 40 $$run.log; test "$$(cat $$run.status 2>/dev/null)" = 0 || status=1; done; \
	( $(call signoff_background,$(SPARES_CONFIG),$(SPARES_SIGNOFF)); \
	  $(call signoff_background,$(CANCEL_CONFIG),$(CANCEL_SIGNOFF)) ) & second=$$!; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	$(MAKE) --no-print-directory eco-check-handoff || status=1; \
	$(MAKE) --no-print-directory spares-own || status=1; \
	$(MAKE) --no-print-directory cancel-own || status=1; \
	wait $$second; \
	for run in $(SPARES_SIGNOFF) $(CANCEL_SIGNOFF); do \
		tail -n 40 $$run.log; test "$$(cat $$run.status 2>/dev/null)" = 0 || status=1; done; \
	$(MAKE) --no-print-directory spares-check-handoff || status=1; \
	$(MAKE) --no-print-directory cancel-check-handoff || status=1; \
	exit $$status
