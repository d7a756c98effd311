# RELEASE 1.4: AN ORDER CANCEL IS NOT REJECTED FOR ITS RESERVED BITS
# A metal-only change on the routed database of release 1.3, made from its
# spare cells. The sources are release 1.2's patched copy with one more RTL
# and bench patch, in a work folder of their own.
CANCEL_NAME    := cancel_reserved
CANCEL_DIR     := eco/$(CANCEL_NAME)
CANCEL_WORK    := build/eco/$(CANCEL_NAME)
CANCEL_SRC     := $(CANCEL_WORK)/src
CANCEL_PATCHES := $(ECO_PATCHES) $(CANCEL_DIR)/rtl.patch $(CANCEL_DIR)/bench.patch
CANCEL_CONFIG  := signoff/risk_gate_cancel.toml

.PHONY: cancel-source

# PATCHED COPY OF THE SOURCES
CANCEL_SOURCE_INPUTS = $(ECO_SOURCE_INPUTS) $(CANCEL_DIR)/rtl.patch $(CANCEL_DIR)/bench.patch
CANCEL_SOURCE_DONE  := $(CANCEL_SRC)/.complete

cancel-source: $(CANCEL_SOURCE_DONE)

$(CANCEL_WORK)/source.sha: FLOW_ALWAYS
	@mkdir -p $(CANCEL_WORK)
	@sha256sum $(CANCEL_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CANCEL_SOURCE_DONE): $(CANCEL_WORK)/source.sha
	@rm -rf $(CANCEL_SRC) && mkdir -p $(CANCEL_SRC)/tests
	@cp -r rtl tb $(CANCEL_SRC)/
	@cp -r tests/cases $(CANCEL_SRC)/tests/
	@for patch in $(CANCEL_PATCHES); do \
		patch -s -p1 -d $(CANCEL_SRC) --no-backup-if-mismatch -r - < $$patch || \
			{ echo "ERROR: $$patch does not apply to the released sources"; exit 1; }; \
	done
	@touch $@
	@echo "patched sources in $(CANCEL_SRC)"

# SYNTHESIS OF THE PATCHED RTL
# As for release 1.2, in a variant of its own. Its netlist is what the
# cancel database is proved equal to.
CANCEL_VARIANT := cancel
CANCEL_FLOW    := $(CANCEL_WORK)/flow
CANCEL_RESULTS := $(CANCEL_FLOW)/results/asap7/risk_gate/$(CANCEL_VARIANT)
CANCEL_LOGS    := $(CANCEL_FLOW)/logs/asap7/risk_gate/$(CANCEL_VARIANT)
CANCEL_REPORTS := $(CANCEL_FLOW)/reports/asap7/risk_gate/$(CANCEL_VARIANT)
CANCEL_RTL      = $(addprefix $(CANCEL_SRC)/,$(FLOW_RTL))
CANCEL_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(CANCEL_FLOW) FLOW_VARIANT=$(CANCEL_VARIANT) \
	PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(FLOW_THREADS) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	'VERILOG_FILES=$(CANCEL_RTL)' SDC_FILE=$(FLOW_SDC)
CANCEL_SYNTH    = $(CANCEL_RESULTS)/1_2_yosys.v

.PHONY: cancel-synth cancel-stage cancel-final

cancel-synth: $(CANCEL_SYNTH)

$(CANCEL_SYNTH): $(CANCEL_SOURCE_DONE) $(FLOW_STAMPS)/synth.sha $(FLOW_PLATFORM_DONE)
	$(CANCEL_ORFS) do-yosys-canonicalize do-yosys
	@grep -E '^[[:space:]]+[0-9]+ +[0-9.]+ +cells$$|Chip area' $(CANCEL_REPORTS)/synth_stat.txt | head -2

# STAGE
# On the routed database of release 1.3. The edit rewires two spares of one
# island and writes the list of spares used; routing takes only the nets
# whose pins changed, guided below M5, with every other wire held as in the
# spare stage; the splice, the layer check and the finish follow. No cell is
# added, moved or resized, and the fill of the start stays.
CANCEL_NETS         := $(CANCEL_WORK)/routed_nets.txt
CANCEL_RELEASED     := $(CANCEL_WORK)/released_nets.txt
CANCEL_USED         := $(CANCEL_WORK)/spares_used.txt
CANCEL_FILL_COUNT   := $(CANCEL_WORK)/fill_count.txt
CANCEL_CHAINS       := $(CANCEL_WORK)/scan_chains.txt
CANCEL_MASKS        := $(CANCEL_WORK)/masks.txt
# Router passes at most: three incremental, the rest DRC passes
CANCEL_ROUTE_PASSES := 24
CANCEL_STAGE_INPUTS  = $(SPARES_FINAL_ODB) $(SPARES_RESULTS)/6_final.sdc $(SPARES_CHAINS) $(FLOW_CONFIG) \
	$(CANCEL_DIR)/edit.tcl $(CANCEL_DIR)/route.tcl $(CANCEL_DIR)/layers.py $(CANCEL_DIR)/finish.tcl \
	$(SPARES_DIR)/violations.tcl $(SPARES_DIR)/changed.py $(SPARES_DIR)/splice.py \
	flow/clock_groups.tcl flow/connect_supplies.tcl
CANCEL_FILL_ODB     := $(CANCEL_RESULTS)/6_1_fill.odb
CANCEL_FINAL_ODB    := $(CANCEL_RESULTS)/6_final.odb
CANCEL_FINAL_GDS    := $(CANCEL_RESULTS)/6_final.gds
CANCEL_ENV           = CANCEL_DIR=$(CANCEL_DIR) SPARES_DIR=$(SPARES_DIR) CANCEL_NETS=$(CANCEL_NETS) \
	CANCEL_USED=$(CANCEL_USED) CANCEL_FILL_COUNT=$(CANCEL_FILL_COUNT) CANCEL_ROUTE_PASSES=$(CANCEL_ROUTE_PASSES)

cancel-stage: $(CANCEL_FILL_ODB)

# The hash reads built inputs, so they are made first: a hash taken while
# one was missing would change once it exists and run the stage again.
$(CANCEL_WORK)/stage.sha: FLOW_ALWAYS $(SPARES_FINAL_ODB)
	@mkdir -p $(CANCEL_WORK)
	@sha256sum $(CANCEL_STAGE_INPUTS) | sed 's| build/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CANCEL_FILL_ODB): $(CANCEL_WORK)/stage.sha $(SPARES_FINAL_ODB) $(FLOW_PLATFORM_DONE)
	@mkdir -p $(CANCEL_RESULTS) $(CANCEL_LOGS)
	@rm -f $@ $(CANCEL_NETS) $(CANCEL_RELEASED) $(CANCEL_USED) $(CANCEL_FILL_COUNT) $(CANCEL_CHAINS) \
		$(CANCEL_MASKS) $(CANCEL_RESULTS)/6_0_cancel_*
	cp $(SPARES_FINAL_ODB) $(CANCEL_RESULTS)/6_0_start.odb
	for sdc in 6_0_start 6_1_fill 5_route; do cp $(SPARES_RESULTS)/6_final.sdc $(CANCEL_RESULTS)/$$sdc.sdc; done
	$(CANCEL_ENV) $(CANCEL_ORFS) run RUN_SCRIPT=$(CANCEL_DIR)/edit.tcl RUN_LOG_NAME_STEM=6_0_cancel_edit
	$(CANCEL_ENV) $(CANCEL_ORFS) run RUN_SCRIPT=$(CANCEL_DIR)/route.tcl RUN_LOG_NAME_STEM=6_0_cancel_route
	: > $(CANCEL_WORK)/crossed_nets.txt
	set -o pipefail; python3 $(SPARES_DIR)/changed.py $(CANCEL_RESULTS)/6_0_cancel_edited.def \
		$(CANCEL_RESULTS)/6_0_cancel_routed.def $(CANCEL_NETS) $(CANCEL_WORK)/crossed_nets.txt \
		$(CANCEL_REPORTS)/cancel_drc $(CANCEL_RELEASED) | sed 's/^spares: /cancel: /' | tee $(CANCEL_LOGS)/6_0_cancel_changed.log
	python3 $(SPARES_DIR)/splice.py $(CANCEL_RESULTS)/6_0_cancel_edited.def $(CANCEL_RESULTS)/6_0_cancel_routed.def \
		$(CANCEL_RESULTS)/6_0_cancel_spliced.def $(CANCEL_NETS) $(CANCEL_RELEASED)
	set -o pipefail; python3 $(CANCEL_DIR)/layers.py $(CANCEL_RESULTS)/6_0_cancel_edited.def \
		$(CANCEL_RESULTS)/6_0_cancel_spliced.def $(CANCEL_NETS) $(CANCEL_RELEASED) $(CANCEL_MASKS) \
		| tee $(CANCEL_LOGS)/6_0_cancel_layers.log
	$(CANCEL_ENV) $(CANCEL_ORFS) run RUN_SCRIPT=$(CANCEL_DIR)/finish.tcl RUN_LOG_NAME_STEM=6_0_cancel_finish
	cp $(SPARES_CHAINS) $(CANCEL_CHAINS)
	@test -s $@ || { echo "ERROR: the cancel stage wrote no database, see $(CANCEL_LOGS)"; exit 1; }
	@grep -h '^cancel: ' $(CANCEL_LOGS)/6_0_cancel_*.log

$(CANCEL_FINAL_ODB): $(CANCEL_FILL_ODB)
	$(CANCEL_ORFS) do-6_final.sdc do-6_report

$(CANCEL_FINAL_GDS): $(CANCEL_FINAL_ODB)
	$(CANCEL_ORFS) do-gds

# FINAL REPORTS AND PICTURES
.PHONY: cancel-views cancel-check-own cancel-check-handoff cancel-check-floorplan cancel-spare-report \
	cancel-spare-report-bad

cancel-final: $(CANCEL_FLOW)/final_summary.txt $(CANCEL_FLOW)/final_shift_summary.txt \
	$(CANCEL_FLOW)/routed.png $(CANCEL_FLOW)/cancel.png $(CANCEL_FINAL_GDS)

$(CANCEL_FLOW)/final_summary.txt: $(CANCEL_FINAL_ODB) flow/final_report.tcl $(FLOW_REPORT_SCRIPTS)
	timeout 1800 $(CANCEL_ORFS) run RUN_SCRIPT=flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_check
	@test -s $@ || { echo "ERROR: the final report wrote no summary"; exit 1; }

$(CANCEL_FLOW)/final_shift_summary.txt: $(CANCEL_FINAL_ODB) flow/final_report.tcl $(FLOW_FINAL_LIBERTY)/.complete
	FLOW_FINAL_MODE=shift timeout 1800 $(CANCEL_ORFS) \
		"SLOW_LIB_FILES=$$(cat $(FLOW_FINAL_LIBERTY)/slow.txt)" "FAST_LIB_FILES=$$(cat $(FLOW_FINAL_LIBERTY)/fast.txt)" \
		run RUN_SCRIPT=flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_check_shift
	@test -s $@ || { echo "ERROR: the final report wrote no summary of shift"; exit 1; }

$(CANCEL_FLOW)/routed.png: $(CANCEL_FINAL_ODB)
	FLOW_RESULTS=$(CANCEL_RESULTS) FLOW_WORK=$(CANCEL_FLOW) QT_QPA_PLATFORM=offscreen \
		timeout 300 $(FLOW_OPENROAD) flow/final_image.tcl
	@test $$(stat -c %s $@) -lt 204800 || { echo "ERROR: $@ is over 200 kB"; exit 1; }

$(CANCEL_FLOW)/cancel.png: $(CANCEL_FINAL_ODB) $(CANCEL_DIR)/cancel_image.tcl $(CANCEL_FILL_ODB)
	CANCEL_ODB=$(CANCEL_FINAL_ODB) CANCEL_IMAGE=$@ CANCEL_USED=$(CANCEL_USED) QT_QPA_PLATFORM=offscreen \
		timeout 300 $(FLOW_OPENROAD) $(CANCEL_DIR)/cancel_image.tcl
	@test $$(stat -c %s $@) -lt 204800 || { echo "ERROR: $@ is over 200 kB"; exit 1; }

# The fix path on the routed database with extracted wires (the stage gives
# it at the placement estimate only)
CANCEL_FIX_TIMING := $(CANCEL_WORK)/fix_timing.txt

.PHONY: cancel-fix-timing

cancel-fix-timing: $(CANCEL_FIX_TIMING)

$(CANCEL_FIX_TIMING): $(CANCEL_FINAL_ODB) $(CANCEL_DIR)/fix_timing.tcl constraints/func.sdc
	CANCEL_USED=$(CANCEL_USED) CANCEL_FIX_TIMING=$@.new timeout 900 $(CANCEL_ORFS) \
		run RUN_SCRIPT=$(CANCEL_DIR)/fix_timing.tcl RUN_LOG_NAME_STEM=6_cancel_fix_timing
	@test $$(wc -l < $@.new) -eq 4 || { echo "ERROR: the fix timing gave $$(wc -l < $@.new) of 4 lines"; exit 1; }
	@mv $@.new $@

# HAND-OFF VIEWS OF RELEASE 1.4
CANCEL_SIGNOFF    := build/signoff/cancel
CANCEL_VIEWS_MAKE  = $(MAKE) --no-print-directory VIEWS_WORK=$(CANCEL_FLOW) VIEWS_VARIANT=$(CANCEL_VARIANT) \
	VIEWS_SIGNOFF=$(CANCEL_SIGNOFF)

cancel-views: $(CANCEL_FINAL_GDS)
	$(CANCEL_VIEWS_MAKE) views

cancel-check-handoff:
	$(CANCEL_VIEWS_MAKE) check-handoff

# OWN CHECKS
CANCEL_CHECK_WORK := build/checks_cancel

cancel-check-own: $(CANCEL_FINAL_ODB) $(CANCEL_SOURCE_DONE)
	$(MAKE) --no-print-directory check-own CHECK_ODB=$(CANCEL_FINAL_ODB) CHECK_WORK=$(CANCEL_CHECK_WORK) \
		SCAN_CHAINS=$(CANCEL_CHAINS) RESET_DESIGN=$(CANCEL_DIR)/design.json \
		'NO_256X128_ROOTS=$(FLOW_WORK) $(FLOW_PLATFORM) $(ECO_FLOW) $(SPARES_FLOW) $(CANCEL_FLOW)'

# The spare checks of release 1.3 on the cancel database, in a make of
# their own files, so that the start of the cancel stage is not renamed
CANCEL_SPARE_MAKE = $(MAKE) --no-print-directory -f flow/flow.mk -f scripts/checks.mk -f $(ECO_DIR)/eco.mk \
	-f $(SPARES_DIR)/checks.mk SPARES_FINAL_ODB=$(CANCEL_FINAL_ODB) SPARE_CHECK_WORK=$(CANCEL_CHECK_WORK)

cancel-check-floorplan: $(CANCEL_FINAL_ODB)
	$(CANCEL_SPARE_MAKE) spare-check-floorplan

cancel-spare-report: $(CANCEL_FINAL_ODB)
	$(CANCEL_SPARE_MAKE) SPARE_USED=$(CANCEL_USED) spare-report

# Release 1.3's bad case on a copy of the cancel database, and a spare that
# is loaded but not on the list
cancel-spare-report-bad: $(CANCEL_FINAL_ODB)
	$(CANCEL_SPARE_MAKE) spare-report-bad
	$(CANCEL_SPARE_MAKE) SPARE_USED=$(CANCEL_USED) spare-report-unlisted-bad

# FUNCTION AND SIGN-OFF
# The cancel configuration, then the own scripts and hand-off checks on the
# cancel database. Each part runs even when an earlier one fails.
.PHONY: cancel-function cancel-signoff cancel-own

cancel-function: $(CANCEL_SOURCE_DONE)
	signoff run $(CANCEL_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/cancel_function

cancel-own: cancel-final $(CANCEL_SOURCE_DONE)
	@status=0; \
	$(MAKE) --no-print-directory cancel-check-own || status=1; \
	$(MAKE) --no-print-directory cancel-check-floorplan || status=1; \
	$(MAKE) --no-print-directory cancel-spare-report || status=1; \
	$(MAKE) --no-print-directory cancel-spare-report-bad || status=1; \
	exit $$status

cancel-signoff: cancel-final cancel-views $(CANCEL_SYNTH) $(CANCEL_SOURCE_DONE)
	@status=0; \
	signoff run $(CANCEL_CONFIG) -j $(JOBS) --out $(CANCEL_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory cancel-own || status=1; \
	$(MAKE) --no-print-directory cancel-check-handoff || status=1; \
	exit $$status

# VERDICT LATENCY OF RELEASE 1.4
# The latency figure and table of release 1.1 (scripts/latency.mk), taken
# from the patched RTL and bench and from the cancel database's netlist, in
# a work folder of its own.
CANCEL_LATENCY_WORK := build/latency_cancel
CANCEL_LATENCY_RUN  ?= latency-1.4

.PHONY: cancel-latency-figure

cancel-latency-figure: $(CANCEL_FINAL_ODB) $(CANCEL_SOURCE_DONE)
	$(MAKE) --no-print-directory -f scripts/latency.mk FLOW_PLATFORM=$(FLOW_PLATFORM) \
		LATENCY_DESIGN=$(CANCEL_DIR)/design.json LATENCY_WORK=$(CANCEL_LATENCY_WORK) \
		LATENCY_NETLIST=$(CANCEL_RESULTS)/6_final.v LATENCY_RUN=$(CANCEL_LATENCY_RUN) latency-figure

# HAND-MADE MUTANTS OF THE CHANGED LINE
# None of sign-off's mutants lands on the changed line, so nine mutants of
# it run through the patched bench; the bad case adds one equivalent to the
# line, which survives, and the script must then fail.
CANCEL_MUTANT_JOBS := 4

.PHONY: cancel-line-mutants cancel-line-mutants-bad

cancel-line-mutants: $(CANCEL_SOURCE_DONE)
	timeout 3600 $(CANCEL_DIR)/line_mutants.sh $(CANCEL_SRC) $(CANCEL_WORK)/line_mutants $(CANCEL_MUTANT_JOBS)

cancel-line-mutants-bad: $(CANCEL_SOURCE_DONE)
	@if timeout 3600 $(CANCEL_DIR)/line_mutants.sh $(CANCEL_SRC) $(CANCEL_WORK)/line_mutants_bad \
			$(CANCEL_MUTANT_JOBS) bad > $(CANCEL_WORK)/line_mutants_bad.log 2>&1; then \
		echo "ERROR: the line mutants pass with an equivalent mutant"; exit 1; fi
	@grep -q '^SURVIVED terms_swapped' $(CANCEL_WORK)/line_mutants_bad.log || \
		{ tail -5 $(CANCEL_WORK)/line_mutants_bad.log; echo "ERROR: the equivalent mutant was not the failure"; exit 1; }
	@grep '^SURVIVED\|^LINE MUTANTS' $(CANCEL_WORK)/line_mutants_bad.log
	@echo "cancel-line-mutants rejects the equivalent mutant as expected"
