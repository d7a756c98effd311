# risk_gate build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG := signoff/risk_gate.toml
JOBS ?= 8

include flow/flow.mk
include scripts/checks.mk
include scripts/latency.mk
-include model/model.mk

.PHONY: ci function early check-floorplan signoff

# CI: function checks, the flow through global placement, early constraints and floorplan targets
ci: function place early check-floorplan check-floorplan-bad

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/early

# Sign-off, then the project's own scripts and the hand-off check. The sign-off run only reads
# the build, so it runs in the background while the own scripts run in front; sign-off at
# $(SIGNOFF_JOBS) threads beside the scripts keeps the cores full and not oversubscribed. The
# hand-off check reads the sign-off run's port slacks, so it waits for that run. Each part runs
# even when an earlier one fails, and any failure fails the target.
SIGNOFF_JOBS := 7
SIGNOFF_RUN := build/signoff/full

signoff: views
	@status=0; mkdir -p build/signoff; rm -f $(SIGNOFF_RUN).status; \
	( signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUN) > $(SIGNOFF_RUN).log 2>&1; \
	  echo $$? > $(SIGNOFF_RUN).status ) & first=$$!; \
	$(MAKE) --no-print-directory check-own CHECK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory macro-paths || status=1; \
	wait $$first; \
	tail -n 40 $(SIGNOFF_RUN).log; test "$$(cat $(SIGNOFF_RUN).status 2>/dev/null)" = 0 || status=1; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	exit $$status
