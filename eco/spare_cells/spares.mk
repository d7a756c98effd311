# RELEASE 1.3: SPARE CELLS ON THE RELEASE 1.2 DATABASE
# A scripted stage on the routed database of release 1.2, in a flow variant
# of its own. The function is release 1.2's, so there is no new synthesis.
SPARES_DIR      := eco/spare_cells
SPARES_WORK     := build/eco/spare_cells
SPARES_VARIANT  := spares
SPARES_FLOW     := $(SPARES_WORK)/flow
SPARES_RESULTS  := $(SPARES_FLOW)/results/asap7/risk_gate/$(SPARES_VARIANT)
SPARES_LOGS     := $(SPARES_FLOW)/logs/asap7/risk_gate/$(SPARES_VARIANT)
SPARES_REPORTS  := $(SPARES_FLOW)/reports/asap7/risk_gate/$(SPARES_VARIANT)
SPARES_CONFIG   := signoff/risk_gate_spares.toml
SPARES_SIGNOFF  := build/signoff/spares
SPARES_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(SPARES_FLOW) FLOW_VARIANT=$(SPARES_VARIANT) \
	PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(FLOW_THREADS) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	'VERILOG_FILES=$(ECO_RTL)' SDC_FILE=$(FLOW_SDC)

# STAGE
# Placement of the islands on the start database, routing of the new and
# changed nets with every start wire held by the router's incremental mode,
# the list of start nets that its DRC passes changed, the splice of those
# nets into the placed DEF, then fill and the chain list. The routing
# session fails unless the router's last pass ends with no violation; the
# routing and drc checks of sign-off judge the result.
SPARES_CHAINS       := $(SPARES_WORK)/scan_chains.txt
SPARES_MAP          := $(SPARES_WORK)/islands.txt
SPARES_NETS         := $(SPARES_WORK)/routed_nets.txt
SPARES_CROSSED      := $(SPARES_WORK)/crossed_nets.txt
SPARES_RELEASED     := $(SPARES_WORK)/released_nets.txt
# Router passes at most: three incremental, the rest DRC passes
SPARES_ROUTE_PASSES := 40
SPARES_STAGE_INPUTS  = $(ECO_FINAL_ODB) $(ECO_RESULTS)/6_final.sdc $(FLOW_CONFIG) \
	$(SPARES_DIR)/place.tcl $(SPARES_DIR)/route.tcl $(SPARES_DIR)/violations.tcl \
	$(SPARES_DIR)/changed.py $(SPARES_DIR)/splice.py $(SPARES_DIR)/finish.tcl \
	flow/clock_groups.tcl flow/connect_supplies.tcl
SPARES_FILL_ODB     := $(SPARES_RESULTS)/6_1_fill.odb
SPARES_FINAL_ODB    := $(SPARES_RESULTS)/6_final.odb
SPARES_FINAL_GDS    := $(SPARES_RESULTS)/6_final.gds
SPARES_ENV           = SPARES_DIR=$(SPARES_DIR) SPARES_MAP=$(SPARES_MAP) SPARES_NETS=$(SPARES_NETS) \
	SPARES_CROSSED=$(SPARES_CROSSED) SPARES_RELEASED=$(SPARES_RELEASED) SPARES_CHAINS=$(SPARES_CHAINS) SPARES_ROUTE_PASSES=$(SPARES_ROUTE_PASSES)

.PHONY: spares-stage spares-final

spares-stage: $(SPARES_FILL_ODB)

# The hash reads built inputs, so they are made first: a hash taken while
# one was missing would change once it exists and run the stage again.
$(SPARES_WORK)/stage.sha: FLOW_ALWAYS $(ECO_FINAL_ODB)
	@mkdir -p $(SPARES_WORK)
	@sha256sum $(SPARES_STAGE_INPUTS) | sed 's| build/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARES_FILL_ODB): $(SPARES_WORK)/stage.sha $(ECO_FINAL_ODB) $(FLOW_PLATFORM_DONE)
	@mkdir -p $(SPARES_RESULTS)
	@rm -f $@ $(SPARES_CHAINS) $(SPARES_MAP) $(SPARES_NETS) $(SPARES_CROSSED) $(SPARES_RELEASED) \
		$(SPARES_RESULTS)/6_0_spares_*
	cp $(ECO_FINAL_ODB) $(SPARES_RESULTS)/6_0_start.odb
	for sdc in 6_0_start 6_1_fill 5_route; do cp $(ECO_RESULTS)/6_final.sdc $(SPARES_RESULTS)/$$sdc.sdc; done
	$(SPARES_ENV) $(SPARES_ORFS) run RUN_SCRIPT=$(SPARES_DIR)/place.tcl RUN_LOG_NAME_STEM=6_0_spares_place
	$(SPARES_ENV) $(SPARES_ORFS) run RUN_SCRIPT=$(SPARES_DIR)/route.tcl RUN_LOG_NAME_STEM=6_0_spares_route
	set -o pipefail; python3 $(SPARES_DIR)/changed.py $(SPARES_RESULTS)/6_0_spares_placed.def $(SPARES_RESULTS)/6_0_spares_routed.def \
		$(SPARES_NETS) $(SPARES_CROSSED) $(SPARES_REPORTS)/spares_drc $(SPARES_RELEASED) | tee $(SPARES_LOGS)/6_0_spares_changed.log
	python3 $(SPARES_DIR)/splice.py $(SPARES_RESULTS)/6_0_spares_placed.def $(SPARES_RESULTS)/6_0_spares_routed.def \
		$(SPARES_RESULTS)/6_0_spares_spliced.def $(SPARES_NETS) $(SPARES_RELEASED)
	$(SPARES_ENV) $(SPARES_ORFS) run RUN_SCRIPT=$(SPARES_DIR)/finish.tcl RUN_LOG_NAME_STEM=6_0_spares_finish
	@test -s $@ && test -s $(SPARES_CHAINS) || { echo "ERROR: the spare stage wrote no database," \
		"see $(SPARES_LOGS)"; exit 1; }
	@grep -h '^spares: ' $(SPARES_LOGS)/6_0_spares_*.log

$(SPARES_FINAL_ODB): $(SPARES_FILL_ODB)
	$(SPARES_ORFS) do-6_final.sdc do-6_report

$(SPARES_FINAL_GDS): $(SPARES_FINAL_ODB)
	$(SPARES_ORFS) do-gds

# FINAL REPORTS AND PICTURES
.PHONY: spares-views spares-check-own spares-check-handoff

spares-final: $(SPARES_FLOW)/final_summary.txt $(SPARES_FLOW)/final_shift_summary.txt \
	$(SPARES_FLOW)/routed.png $(SPARES_FLOW)/spares.png $(SPARES_FINAL_GDS)

$(SPARES_FLOW)/final_summary.txt: $(SPARES_FINAL_ODB) flow/final_report.tcl $(FLOW_REPORT_SCRIPTS)
	timeout 1800 $(SPARES_ORFS) run RUN_SCRIPT=flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_check
	@test -s $@ || { echo "ERROR: the final report wrote no summary"; exit 1; }

$(SPARES_FLOW)/final_shift_summary.txt: $(SPARES_FINAL_ODB) flow/final_report.tcl $(FLOW_FINAL_LIBERTY)/.complete
	FLOW_FINAL_MODE=shift timeout 1800 $(SPARES_ORFS) \
		"SLOW_LIB_FILES=$$(cat $(FLOW_FINAL_LIBERTY)/slow.txt)" "FAST_LIB_FILES=$$(cat $(FLOW_FINAL_LIBERTY)/fast.txt)" \
		run RUN_SCRIPT=flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_check_shift
	@test -s $@ || { echo "ERROR: the final report wrote no summary of shift"; exit 1; }

$(SPARES_FLOW)/routed.png: $(SPARES_FINAL_ODB)
	FLOW_RESULTS=$(SPARES_RESULTS) FLOW_WORK=$(SPARES_FLOW) QT_QPA_PLATFORM=offscreen \
		timeout 300 $(FLOW_OPENROAD) flow/final_image.tcl
	@test $$(stat -c %s $@) -lt 204800 || { echo "ERROR: $@ is over 200 kB"; exit 1; }

$(SPARES_FLOW)/spares.png: $(SPARES_FINAL_ODB) $(SPARES_DIR)/spares_image.tcl
	SPARES_ODB=$(SPARES_FINAL_ODB) SPARES_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		timeout 300 $(FLOW_OPENROAD) $(SPARES_DIR)/spares_image.tcl
	@test $$(stat -c %s $@) -lt 204800 || { echo "ERROR: $@ is over 200 kB"; exit 1; }

# HAND-OFF VIEWS OF RELEASE 1.3
SPARES_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_WORK=$(SPARES_FLOW) VIEWS_VARIANT=$(SPARES_VARIANT) \
	VIEWS_SIGNOFF=$(SPARES_SIGNOFF)

spares-views: $(SPARES_FINAL_GDS)
	$(SPARES_VIEWS_MAKE) views

spares-check-handoff:
	$(SPARES_VIEWS_MAKE) check-handoff

# OWN CHECKS
SPARES_CHECK_WORK := build/checks_spares

spares-check-own: $(SPARES_FINAL_ODB) $(ECO_SOURCE_DONE)
	$(MAKE) --no-print-directory check-own CHECK_ODB=$(SPARES_FINAL_ODB) CHECK_WORK=$(SPARES_CHECK_WORK) \
		SCAN_CHAINS=$(SPARES_CHAINS) RESET_DESIGN=$(ECO_DIR)/design.json \
		'NO_256X128_ROOTS=$(FLOW_WORK) $(FLOW_PLATFORM) $(ECO_FLOW) $(SPARES_FLOW)'

# SIGN-OFF
# The spare configuration, then the own scripts and hand-off checks on the
# spare database. Each part runs even when an earlier one fails.
.PHONY: spares-signoff spares-own

spares-own: spares-final $(ECO_SOURCE_DONE)
	@status=0; \
	$(MAKE) --no-print-directory spares-check-own || status=1; \
	$(MAKE) --no-print-directory spare-check-floorplan || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory spare-report-bad || status=1; \
	$(MAKE) --no-print-directory spare-check-floorplan-bad || status=1; \
	exit $$status

spares-signoff: spares-final spares-views $(ECO_SYNTH) $(ECO_SOURCE_DONE)
	@status=0; \
	signoff run $(SPARES_CONFIG) -j $(JOBS) --out $(SPARES_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory spares-own || status=1; \
	$(MAKE) --no-print-directory spares-check-handoff || status=1; \
	exit $$status
