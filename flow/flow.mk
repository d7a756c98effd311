FLOW_HOME ?= /opt/orfs/flow

FLOW_CONFIG   := flow/config.mk
FLOW_WORK     := build/flow
FLOW_PLATFORM := build/platform/asap7
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/risk_gate/base
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/risk_gate/base
FLOW_STAMPS   := $(FLOW_WORK)/stamps
PLACED_ODB    := $(FLOW_RESULTS)/3_place.odb
CTS_ODB       := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB       := $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_ODB    := $(FLOW_RESULTS)/5_route.odb
FINAL_ODB     := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS     := $(FLOW_RESULTS)/6_final.gds
FLOW_THREADS  := 8

# The platform sets DONT_USE_CELLS after the design config, so the full list
# goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(FLOW_THREADS) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	'VERILOG_FILES=$(FLOW_RTL)' SDC_FILE=$(FLOW_SDC)

FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= flow/flow.sdc
FLOW_FUNC_SDC := constraints/func.sdc
FLOW_SDC_FILES = $(FLOW_SDC) $(FLOW_FUNC_SDC)

FLOW_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

FLOW_SYNTH_INPUTS     = $(FLOW_RTL) $(FLOW_SDC_FILES) $(FLOW_CONFIG)
FLOW_FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc \
	$(FLOW_CONFIG) flow/geometry.tcl flow/outline.tcl flow/pins.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/macro_check.tcl flow/pdn.tcl flow/post_pdn.tcl \
	flow/bumps.tcl flow/supply_check.tcl flow/connect_supplies.tcl
FLOW_PLACE_INPUTS     = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	$(FLOW_CONFIG) flow/global_place_post.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/geometry.tcl \
	flow/clock_groups.tcl flow/connect_supplies.tcl
FLOW_REPORT_SCRIPTS   = flow/stage_report.tcl flow/clock_report.tcl flow/clock_groups.tcl
FLOW_CTS_INPUTS       = $(PLACED_ODB) $(FLOW_RESULTS)/3_place.sdc $(FLOW_CONFIG) $(FLOW_SDC_FILES) \
	flow/cts_pre.tcl flow/cts_leaves.tcl flow/cts_balance.tcl flow/cts_macros.tcl flow/cts_post.tcl \
	flow/hold_groups.tcl \
	flow/connect_supplies.tcl \
	$(FLOW_REPORT_SCRIPTS)
FLOW_GRT_INPUTS       = $(CTS_ODB) $(FLOW_CONFIG) $(FLOW_SDC_FILES) flow/route_global.tcl flow/hold_groups.tcl \
	$(FLOW_REPORT_SCRIPTS)
FLOW_ROUTE_INPUTS     = $(GRT_ODB) $(FLOW_CONFIG) $(FLOW_SDC_FILES)
FLOW_FINAL_INPUTS     = $(ROUTED_ODB) $(FLOW_CONFIG) $(FLOW_SDC_FILES) flow/final_pre.tcl

.PHONY: platform synth floorplan place cts grt route final views check-place-bad check-floorplan \
	check-floorplan-bad FLOW_ALWAYS

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone. Settings given on
# make's command line count as inputs, except the thread count, the folder
# the list of faults, the folders, runs and files that the checks and views
# read, and the ECO's patch list.
FLOW_UNSTAMPED := FLOW_THREADS FLOW_WORK FLOW_FAULTS VIEWS_WORK VIEWS_VARIANT VIEWS_SIGNOFF CHECK_ODB CHECK_WORK \
	LATENCY_RUN SCAN_CHAINS RESET_DESIGN NO_256X128_ROOTS ECO_PATCHES
FLOW_SETTINGS = $(strip $(foreach variable,$(sort $(.VARIABLES)),$(if $(filter command line,\
	$(origin $(variable))),$(if $(filter $(FLOW_UNSTAMPED),$(variable)),,$(variable)=$($(variable))))))

define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(1) | sed 's| $(FLOW_WORK)/| |' > $@.new
	@echo '$(FLOW_DONT_USE) | $(FLOW_RTL) | $(FLOW_SETTINGS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_STAMPS)/synth.sha: FLOW_ALWAYS
	$(call flow_stamp,$(FLOW_SYNTH_INPUTS))

$(FLOW_STAMPS)/floorplan.sha: FLOW_ALWAYS
	$(call flow_stamp,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.sha: FLOW_ALWAYS
	$(call flow_stamp,$(FLOW_PLACE_INPUTS))

$(FLOW_STAMPS)/cts.sha: FLOW_ALWAYS
	$(call flow_stamp,$(FLOW_CTS_INPUTS))

$(FLOW_STAMPS)/grt.sha: FLOW_ALWAYS
	$(call flow_stamp,$(FLOW_GRT_INPUTS))

$(FLOW_STAMPS)/route.sha: FLOW_ALWAYS
	$(call flow_stamp,$(FLOW_ROUTE_INPUTS))

$(FLOW_STAMPS)/final.sha: FLOW_ALWAYS
	$(call flow_stamp,$(FLOW_FINAL_INPUTS))

# PLATFORM COPY
# Every view of fakeram_256x128 is left out, so a stray reference stops synthesis.
FLOW_PLATFORM_DONE := $(FLOW_PLATFORM)/.complete

platform: $(FLOW_PLATFORM_DONE)

$(FLOW_PLATFORM_DONE):
	rm -rf $(FLOW_PLATFORM)
	mkdir -p $(dir $(FLOW_PLATFORM))
	cp -rs $(FLOW_HOME)/platforms/asap7 $(FLOW_PLATFORM)
	find $(FLOW_PLATFORM) -name '*256x128*' -print -delete
	@if find $(FLOW_PLATFORM)/ -name '*256x128*' | grep -q .; then \
		echo "ERROR: 256x128 views left in $(FLOW_PLATFORM)"; exit 1; fi
	@if grep -RlI --include='*.lef' --include='*.lib' --include='*.v' --include='*.sv' \
		fakeram_256x128 $(FLOW_PLATFORM)/ ; then \
		echo "ERROR: a view in $(FLOW_PLATFORM) still names fakeram_256x128"; exit 1; fi
	touch $@

# SYNTHESIS
# Each stage writes its SDC back with write_sdc, which drops exceptions whose
# -to names cells, so that they then cover every path from their clock. The
# committed SDC replaces each written copy, so later stages read it as it is.
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha $(FLOW_PLATFORM_DONE)
	@test -n "$(FLOW_RTL)" || { echo "ERROR: no RTL in rtl/"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "ERROR: $(FLOW_SDC) is missing"; exit 1; }
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_synth.sdc
	@grep -E '^[[:space:]]+[0-9]+ +[0-9.]+ +cells$$|Chip area' \
		$(FLOW_WORK)/reports/asap7/risk_gate/base/synth_stat.txt | head -2

# FLOORPLAN
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(FLOW_ORFS) do-floorplan
	cp $(FLOW_SDC) $(FLOW_RESULTS)/2_1_floorplan.sdc
	cp $(FLOW_SDC) $(FLOW_RESULTS)/2_floorplan.sdc

# PLACEMENT
place: $(FLOW_WORK)/place_check.log $(FLOW_WORK)/placed.png

$(PLACED_ODB): $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(FLOW_ORFS) do-place

# place_check.tcl fails on an unconstrained endpoint, an illegal macro, an
# open supply pin or an illegal cell. An SDC object that matches nothing is
# only a warning in the timer, so the log is searched for it here.
$(FLOW_WORK)/place_check.log: $(PLACED_ODB) flow/place_check.tcl
	FLOW_CHECK_SDC=$${FLOW_CHECK_SDC:-$(FLOW_FUNC_SDC)} \
		timeout 1200 $(FLOW_ORFS) run RUN_SCRIPT=flow/place_check.tcl RUN_LOG_NAME_STEM=3_place_check
	@if grep -E "STA-[0-9]+\] [a-z ]+ '.*' not found" $(FLOW_LOGS)/3_place_check.log; then \
		echo "ERROR: a constraint in $(FLOW_FUNC_SDC) matches nothing"; exit 1; fi
	@grep -q '^PLACE CHECK PASS' $(FLOW_LOGS)/3_place_check.log || \
		{ echo "ERROR: placement checks failed, see $(FLOW_LOGS)/3_place_check.log"; exit 1; }
	cp $(FLOW_LOGS)/3_place_check.log $@

$(FLOW_WORK)/placed.png: $(PLACED_ODB) flow/place_image.tcl
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_WORK=$(FLOW_WORK) QT_QPA_PLATFORM=offscreen \
		timeout 300 $(FLOW_OPENROAD) flow/place_image.tcl
	@test $$(stat -c %s $@) -lt 204800 || { echo "ERROR: $@ is over 200 kB"; exit 1; }

# CLOCK TREE
# From the tree on, every SDC that a stage writes is replaced by one that
# sets clock_tree_built and sources the committed SDC. Each later stage then
# reads the port budgets against the built tree, as the sign-off does. The
# stages read the SDC before any parasitics, and the budgets take their
# reference register when they are read, so the copy estimates them first.
define flow_tree_sdc
	printf '%s\n' 'set ::clock_tree_built 1' 'source $(FLOW_PLATFORM)/setRC.tcl' \
		'set_wire_rc -clock -layer M5' 'estimate_parasitics -placement' \
		'source $(FLOW_FUNC_SDC)' > $(FLOW_RESULTS)/$(1)
endef

cts: $(FLOW_WORK)/place_check.log $(CTS_ODB)

$(CTS_ODB): $(PLACED_ODB) $(FLOW_STAMPS)/cts.sha
	$(FLOW_ORFS) do-cts
	$(call flow_tree_sdc,4_cts.sdc)

# ROUTING
grt: $(GRT_ODB)

$(GRT_ODB): $(CTS_ODB) $(FLOW_STAMPS)/grt.sha
	$(FLOW_ORFS) do-5_1_grt
	$(call flow_tree_sdc,5_1_grt.sdc)

route: $(ROUTED_ODB)

$(ROUTED_ODB): $(GRT_ODB) $(FLOW_STAMPS)/route.sha
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE, NETLIST AND GDS
# The stock final report extracts the routed database into 6_final.spef and
# writes 6_final.odb and 6_final.v. final_report.tcl then times it with the
# SPEF read for each corner.
final: $(FLOW_WORK)/final_summary.txt $(FLOW_WORK)/final_shift_summary.txt $(FLOW_WORK)/routed.png $(FINAL_GDS)

$(FINAL_ODB): $(ROUTED_ODB) $(FLOW_STAMPS)/final.sha
	$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_WORK)/final_summary.txt: $(FINAL_ODB) flow/final_report.tcl $(FLOW_REPORT_SCRIPTS)
	timeout 1800 $(FLOW_ORFS) run RUN_SCRIPT=flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_check
	@test -s $@ || { echo "ERROR: the final report wrote no summary"; exit 1; }

$(FLOW_WORK)/routed.png: $(FINAL_ODB)
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_WORK=$(FLOW_WORK) QT_QPA_PLATFORM=offscreen \
		timeout 300 $(FLOW_OPENROAD) flow/final_image.tcl
	@test $$(stat -c %s $@) -lt 204800 || { echo "ERROR: $@ is over 200 kB"; exit 1; }

$(FINAL_GDS): $(FINAL_ODB)
	$(FLOW_ORFS) do-gds

# The sign-off reads 1_2_yosys.v, 6_final.odb and 6_final.gds
signoff: $(FINAL_GDS) $(FLOW_WORK)/final_summary.txt

# HAND-OFF VIEWS
# Liberty for each corner in sessions of its own, the abstract LEF, the
# extracted SPEF, the final netlist, the GDS and an SDC of each mode that
# reads without the sign-off's sdc.tcl. A snapshot of the final results can
# stand in for the flow's own with VIEWS_WORK (results, views and logs in
# the flow's layout), and another variant's with VIEWS_VARIANT.
VIEWS_WORK    ?= $(FLOW_WORK)
VIEWS_VARIANT ?= base
VIEWS_RESULTS  = $(VIEWS_WORK)/results/asap7/risk_gate/$(VIEWS_VARIANT)
FLOW_VIEWS     = $(VIEWS_WORK)/views
VIEWS_CHECKS   = $(VIEWS_WORK)/handoff
VIEWS_LIBERTY  = $(VIEWS_CHECKS)/liberty
VIEWS_ORFS     = $(FLOW_ORFS) WORK_HOME=$(VIEWS_WORK) FLOW_VARIANT=$(VIEWS_VARIANT)
VIEWS_STA      = sta -no_init -no_splash -exit -threads $(FLOW_THREADS)
VIEWS_SIGNOFF ?= build/signoff/full
VIEWS_FILES    = $(addprefix $(FLOW_VIEWS)/risk_gate,.spef .v .gds _slow.lib _fast.lib _func.sdc _shift.sdc)

.PHONY: check-abstract check-abstract-bad check-handoff check-handoff-bad

views: $(VIEWS_FILES) check-abstract
	@ls -l $(FLOW_VIEWS)

$(FLOW_VIEWS)/risk_gate.spef: $(VIEWS_RESULTS)/6_final.odb
	@mkdir -p $(FLOW_VIEWS)
	cp $(VIEWS_RESULTS)/6_final.spef $@

$(FLOW_VIEWS)/risk_gate.v: $(VIEWS_RESULTS)/6_final.odb
	@mkdir -p $(FLOW_VIEWS)
	cp $(VIEWS_RESULTS)/6_final.v $@

$(FLOW_VIEWS)/risk_gate.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(FLOW_VIEWS)
	cp $< $@

# The first session keeps the slew of the specification's driver at each
# input, the second writes the view.
$(FLOW_VIEWS)/risk_gate_%.lib: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.gds flow/views.tcl \
	constraints/func.sdc
	@mkdir -p $(FLOW_VIEWS) $(VIEWS_CHECKS)
	@rm -f $@
	VIEWS_STEP=slews HANDOFF_WORK=$(VIEWS_CHECKS) FLOW_VIEWS=$(FLOW_VIEWS) $(VIEWS_ORFS) CORNERS=$* \
		run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$*_slews
	VIEWS_STEP=model HANDOFF_WORK=$(VIEWS_CHECKS) FLOW_VIEWS=$(FLOW_VIEWS) $(VIEWS_ORFS) CORNERS=$* \
		run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$*
	@test -s $@ || { echo "ERROR: $@ was not written"; exit 1; }

# Liberty that the platform lists for the slow and fast corners, with a
# copy of each sequential library whose ICG clock arc has no when
# condition. With SE held at 1 (shift) the condition disables the ICG's
# rising arc in OpenSTA, and the gated registers lose their clock, which
# the sign-off times.
$(VIEWS_LIBERTY)/.complete: $(FLOW_PLATFORM_DONE) $(FLOW_CONFIG)
	@rm -rf $(VIEWS_LIBERTY) && mkdir -p $(VIEWS_LIBERTY)
	@for corner in slow fast; do \
		list=$$($(FLOW_ORFS) print-$${corner^^}_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p'); \
		test -n "$$list" || { echo "ERROR: the platform lists no $$corner Liberty"; exit 1; }; \
		for library in $$list; do \
			case $$library in \
			*_SEQ_*.lib) copy=$(VIEWS_LIBERTY)/$$(basename $$library); \
				sed '/when : "(ENA) + (!ENA \* SE)";/d' $$library > $$copy; \
				if cmp -s $$library $$copy; then echo "ERROR: no ICG condition in $$library" >&2; exit 1; fi; \
				echo $$copy;; \
			*) echo $$library;; \
			esac; \
		done > $(VIEWS_LIBERTY)/$$corner.txt || exit 1; \
	done
	@touch $@

# FINAL REPORT OF SHIFT
# The shift mode holds SE at 1, so its report reads the same Liberty copies
FLOW_FINAL_LIBERTY = $(FLOW_WORK)/handoff/liberty

$(FLOW_WORK)/final_shift_summary.txt: $(FINAL_ODB) flow/final_report.tcl $(FLOW_FINAL_LIBERTY)/.complete
	FLOW_FINAL_MODE=shift timeout 1800 $(FLOW_ORFS) \
		"SLOW_LIB_FILES=$$(cat $(FLOW_FINAL_LIBERTY)/slow.txt)" "FAST_LIB_FILES=$$(cat $(FLOW_FINAL_LIBERTY)/fast.txt)" \
		run RUN_SCRIPT=flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_check_shift
	@test -s $@ || { echo "ERROR: the final report wrote no summary of shift"; exit 1; }

$(FLOW_VIEWS)/risk_gate_%.sdc: constraints/%.sdc flow/handoff_sdc.tcl $(VIEWS_RESULTS)/6_final.odb \
	$(VIEWS_LIBERTY)/.complete
	@mkdir -p $(FLOW_VIEWS)
	@rm -f $@
	HANDOFF_MODE=$* FLOW_VIEWS=$(FLOW_VIEWS) $(VIEWS_ORFS) \
		"SLOW_LIB_FILES=$$(cat $(VIEWS_LIBERTY)/slow.txt)" "FAST_LIB_FILES=$$(cat $(VIEWS_LIBERTY)/fast.txt)" \
		run RUN_SCRIPT=flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$*
	@test -s $@ || { echo "ERROR: $@ was not written"; exit 1; }

# HAND-OFF SDC AGAINST SIGN-OFF
# Each mode and corner in a fresh sta session of the hand-off netlist, SPEF
# and SDC, against the sign-off's port slacks of the current run. It reads
# that run's reports, so it runs after make signoff. Every mode and corner
# runs, and any failure fails the target.
# Mode $(1), sign-off corner $(2) on Liberty list $(3), views in $(4), log $(5)
views_handoff_check = HANDOFF_VIEWS=$(4) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SIGNOFF=$(VIEWS_SIGNOFF)/timing \
	HANDOFF_LIBERTY="$$(cat $(VIEWS_LIBERTY)/$(3).txt)" \
	timeout 1200 $(VIEWS_STA) scripts/handoff_check.tcl > $(5) 2>&1; status=$$?; \
	grep -E '^(FAIL|HANDOFF CHECK|mode)|^$(1) ' $(5) | head -40; \
	test $$status -eq 0 && test "$$(tail -1 $(5))" = "HANDOFF CHECK PASS $(1) $(2)"

check-handoff: $(FLOW_VIEWS)/risk_gate_func.sdc $(FLOW_VIEWS)/risk_gate_shift.sdc \
	$(FLOW_VIEWS)/risk_gate.v $(FLOW_VIEWS)/risk_gate.spef $(VIEWS_LIBERTY)/.complete scripts/handoff_check.tcl
	@mkdir -p $(VIEWS_CHECKS)
	@signed=$$(grep -o '"$(VIEWS_RESULTS)/6_final.odb": "[0-9a-f]*"' $(VIEWS_SIGNOFF)/report.json | sed 's/.*: "//; s/"$$//'); \
		test -n "$$signed" && test "$$signed" = "$$(sha256sum < $(VIEWS_RESULTS)/6_final.odb | cut -d' ' -f1)" || \
		{ echo "ERROR: $(VIEWS_SIGNOFF) does not sign off $(VIEWS_RESULTS)/6_final.odb"; exit 1; }
	@status=0; \
	( $(call views_handoff_check,func,SS,slow,$(FLOW_VIEWS),$(VIEWS_CHECKS)/func_SS.log) ) || status=1; \
	( $(call views_handoff_check,func,FF,fast,$(FLOW_VIEWS),$(VIEWS_CHECKS)/func_FF.log) ) || status=1; \
	( $(call views_handoff_check,shift,SS,slow,$(FLOW_VIEWS),$(VIEWS_CHECKS)/shift_SS.log) ) || status=1; \
	( $(call views_handoff_check,shift,FF,fast,$(FLOW_VIEWS),$(VIEWS_CHECKS)/shift_FF.log) ) || status=1; \
	exit $$status

# A copy of the func SDC with a verdict budget 10 ps longer and a port name
# that matches nothing must fail on both.
HANDOFF_BAD_CASE := tests/cases/handoff_sdc_damaged.sed

check-handoff-bad: $(FLOW_VIEWS)/risk_gate_func.sdc $(FLOW_VIEWS)/risk_gate.v $(FLOW_VIEWS)/risk_gate.spef \
	$(VIEWS_LIBERTY)/.complete scripts/handoff_check.tcl
	@rm -rf $(VIEWS_CHECKS)/bad_sdc && mkdir -p $(VIEWS_CHECKS)/bad_sdc
	@ln -s $(abspath $(FLOW_VIEWS))/risk_gate.v $(abspath $(FLOW_VIEWS))/risk_gate.spef $(VIEWS_CHECKS)/bad_sdc/
	@sed -f $(HANDOFF_BAD_CASE) $(FLOW_VIEWS)/risk_gate_func.sdc > $(VIEWS_CHECKS)/bad_sdc/risk_gate_func.sdc
	@if ( $(call views_handoff_check,func,SS,slow,$(VIEWS_CHECKS)/bad_sdc,$(VIEWS_CHECKS)/bad_sdc/func_SS.log) ) \
		> /dev/null; then echo "ERROR: the hand-off check passed $(HANDOFF_BAD_CASE)"; exit 1; fi
	@grep -m1 "not found" $(VIEWS_CHECKS)/bad_sdc/func_SS.log && \
		grep -m1 "^FAIL: vd_data.* max slack" $(VIEWS_CHECKS)/bad_sdc/func_SS.log || \
		{ echo "ERROR: the hand-off check failed $(HANDOFF_BAD_CASE) for another reason"; exit 1; }
	@echo "the hand-off check rejects $(HANDOFF_BAD_CASE) as expected"

# TIMING ABSTRACT AGAINST FLAT TIMING
# Flat timing of the final netlist and SPEF under the func SDC, then the
# Liberty view in a top that holds one instance of it, at each corner.
VIEWS_ABSTRACT = $(VIEWS_CHECKS)/abstract
views_abstract_env = ABSTRACT_VIEWS=$(FLOW_VIEWS) ABSTRACT_SLEWS=$(VIEWS_CHECKS) \
	ABSTRACT_LIBERTY="$$(cat $(VIEWS_LIBERTY)/$(1).txt)" ABSTRACT_CORNER=$(1)

$(VIEWS_ABSTRACT)/flat_%.tcl: $(FLOW_VIEWS)/risk_gate_func.sdc $(FLOW_VIEWS)/risk_gate.v \
	$(FLOW_VIEWS)/risk_gate.spef $(FLOW_VIEWS)/risk_gate_%.lib $(VIEWS_LIBERTY)/.complete scripts/abstract_check.tcl
	@mkdir -p $(VIEWS_ABSTRACT)
	@rm -f $@
	@ABSTRACT_SIDE=flat ABSTRACT_WORK=$(VIEWS_ABSTRACT) $(call views_abstract_env,$*) \
		timeout 1200 $(VIEWS_STA) scripts/abstract_check.tcl > $(VIEWS_ABSTRACT)/flat_$*.log 2>&1 || \
		{ grep -E '^(FAIL|Error)' $(VIEWS_ABSTRACT)/flat_$*.log; echo "ERROR: flat timing failed," \
			"see $(VIEWS_ABSTRACT)/flat_$*.log"; exit 1; }
	@test -s $@ || { echo "ERROR: $@ was not written"; exit 1; }

# Corner $(1), Liberty view $(2), flat results and log in folder $(3)
views_abstract_check = ABSTRACT_SIDE=abstract ABSTRACT_WORK=$(3) ABSTRACT_VIEW=$(2) $(call views_abstract_env,$(1)) \
	timeout 600 $(VIEWS_STA) scripts/abstract_check.tcl > $(3)/abstract_$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|ABSTRACT CHECK|corner)|^$(1) ' $(3)/abstract_$(1).log | head -40; \
	test $$status -eq 0 && test "$$(tail -1 $(3)/abstract_$(1).log)" = "ABSTRACT CHECK PASS $(1)"

check-abstract: $(VIEWS_ABSTRACT)/flat_slow.tcl $(VIEWS_ABSTRACT)/flat_fast.tcl
	@$(call views_abstract_check,slow,$(FLOW_VIEWS)/risk_gate_slow.lib,$(VIEWS_ABSTRACT))
	@$(call views_abstract_check,fast,$(FLOW_VIEWS)/risk_gate_fast.lib,$(VIEWS_ABSTRACT))

# A copy of the slow view whose late clock to vd_valid table has its load
# axis moved must fail on vd_valid.
ABSTRACT_BAD_CASE := tests/cases/abstract_shifted_arc.sed

check-abstract-bad: $(VIEWS_ABSTRACT)/flat_slow.tcl
	@rm -rf $(VIEWS_CHECKS)/bad_view && mkdir -p $(VIEWS_CHECKS)/bad_view
	@sed -f $(ABSTRACT_BAD_CASE) $(FLOW_VIEWS)/risk_gate_slow.lib > $(VIEWS_CHECKS)/bad_view/risk_gate_slow.lib
	@if cmp -s $(FLOW_VIEWS)/risk_gate_slow.lib $(VIEWS_CHECKS)/bad_view/risk_gate_slow.lib; then \
		echo "ERROR: $(ABSTRACT_BAD_CASE) changed nothing"; exit 1; fi
	@cp $(VIEWS_ABSTRACT)/flat_slow.tcl $(VIEWS_CHECKS)/bad_view/
	@if ( $(call views_abstract_check,slow,$(VIEWS_CHECKS)/bad_view/risk_gate_slow.lib,$(VIEWS_CHECKS)/bad_view) ) \
		> /dev/null; then echo "ERROR: the abstract check passed $(ABSTRACT_BAD_CASE)"; exit 1; fi
	@grep -m1 "^FAIL: vd_valid max" $(VIEWS_CHECKS)/bad_view/abstract_slow.log || \
		{ echo "ERROR: the abstract check failed $(ABSTRACT_BAD_CASE) for another reason"; exit 1; }
	@echo "the abstract check rejects $(ABSTRACT_BAD_CASE) as expected"

# Each fault goes into a copy of the placed results or of the SDC, and the
# placement checks must fail on every one with its own message.
FLOW_FAULTS := unmatched_object unconstrained_endpoint macro_overlap open_supply
FLOW_FAULT_unmatched_object       := matches nothing
FLOW_FAULT_unconstrained_endpoint := unconstrained endpoints
FLOW_FAULT_macro_overlap          := overlaps u_limit0
FLOW_FAULT_open_supply            := supply pins off their net

define flow_fault
	@rm -rf $(FLOW_WORK)/faults/$(1) && mkdir -p $(FLOW_WORK)/faults/$(1)/results/asap7/risk_gate/base
	@cp -a $(FLOW_STAMPS) $(FLOW_WORK)/faults/$(1)/
	@cp -a $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_floorplan.* $(FLOW_RESULTS)/3_place.* \
		$(FLOW_WORK)/faults/$(1)/results/asap7/risk_gate/base/
	@cp $(FLOW_FUNC_SDC) $(FLOW_WORK)/faults/$(1)/check.sdc
	@FAULT=$(1) FAULT_RESULTS=$(FLOW_WORK)/faults/$(1)/results/asap7/risk_gate/base \
		FAULT_SDC=$(FLOW_WORK)/faults/$(1)/check.sdc \
		$(FLOW_OPENROAD) tests/cases/place_faults.tcl > $(FLOW_WORK)/faults/$(1)/fault.log 2>&1
	@if FLOW_CHECK_SDC=$(FLOW_WORK)/faults/$(1)/check.sdc \
		$(MAKE) --no-print-directory -f flow/flow.mk FLOW_WORK=$(FLOW_WORK)/faults/$(1) \
		$(FLOW_WORK)/faults/$(1)/place_check.log > $(FLOW_WORK)/faults/$(1)/check.log 2>&1; then \
		echo "ERROR: the placement checks passed $(1)"; exit 1; fi
	@grep -q '$(2)' $(FLOW_WORK)/faults/$(1)/check.log || \
		{ echo "ERROR: $(1) failed for another reason, see $(FLOW_WORK)/faults/$(1)/check.log"; exit 1; }
	@echo "placement checks reject $(1): $$(grep -m1 '$(2)' $(FLOW_WORK)/faults/$(1)/check.log)"

endef

check-place-bad: $(PLACED_ODB)
	$(foreach fault,$(FLOW_FAULTS),$(call flow_fault,$(fault),$(FLOW_FAULT_$(fault))))

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(PLACED_ODB)
	timeout 900 $(FLOW_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan

# The case states gw_ on the east edge, R0 alone and a utilization of 0.60,
# against the placed database, and must fail on all three.
FLOW_BAD_CASE := tests/cases/check_floorplan_wrong_side.mk

check-floorplan-bad: $(PLACED_ODB)
	@if timeout 900 $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_BAD_CASE) run \
		RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
		> $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
		echo "ERROR: check_floorplan passed $(FLOW_BAD_CASE)"; exit 1; fi
	@grep -q 'FAIL: pin gw_valid is not on the east edge' $(FLOW_WORK)/check_floorplan_bad.log && \
		grep -q 'is in MY, allowed: R0' $(FLOW_WORK)/check_floorplan_bad.log && \
		grep -q -E 'FAIL: utilization [0-9.]+ is not 0.60' $(FLOW_WORK)/check_floorplan_bad.log || \
		{ echo "ERROR: check_floorplan failed on $(FLOW_BAD_CASE) for another reason," \
			"see $(FLOW_WORK)/check_floorplan_bad.log"; exit 1; }
	@echo "check_floorplan rejects $(FLOW_BAD_CASE) as expected"

# HOLD ENDPOINTS BY CLASS
# After make final: the routed database's worst hold path of every endpoint
# in both modes at SS and FF, and in func at FF as the global route stage
# estimated it, each sorted into classes by scripts/hold_classes.py.
HOLD_WORK = $(FLOW_WORK)/hold
hold_paths = HOLD_ODB=$(FINAL_ODB) HOLD_SPEF=$(FLOW_RESULTS)/6_final.spef HOLD_MODE=$(1) \
	HOLD_LIBERTY=$(FLOW_FINAL_LIBERTY)/$(2).txt HOLD_OUT=$(HOLD_WORK)/$(1)_$(2).json \
	timeout 1200 $(FLOW_OPENROAD) scripts/hold_paths.tcl > $(HOLD_WORK)/$(1)_$(2).log 2>&1 || \
	{ tail -5 $(HOLD_WORK)/$(1)_$(2).log; echo "ERROR: hold paths of $(1) at $(2) failed"; exit 1; }

.PHONY: hold-classes

hold-classes: $(FINAL_ODB) $(FLOW_FINAL_LIBERTY)/.complete scripts/hold_paths.tcl scripts/routed_session.tcl \
	scripts/hold_classes.py
	@rm -rf $(HOLD_WORK) && mkdir -p $(HOLD_WORK)
	@$(call hold_paths,func,fast)
	@$(call hold_paths,func,slow)
	@$(call hold_paths,shift,fast)
	@$(call hold_paths,shift,slow)
	@HOLD_GLOBAL_ROUTE=1 HOLD_ODB=$(GRT_ODB) HOLD_MODE=func HOLD_LIBERTY=none HOLD_OUT=$(abspath $(HOLD_WORK))/func_fast_grt.json \
		timeout 1200 $(FLOW_ORFS) CORNERS=fast run RUN_SCRIPT=scripts/hold_paths.tcl RUN_LOG_NAME_STEM=hold_paths_grt \
		> $(HOLD_WORK)/func_fast_grt.log 2>&1 || { tail -5 $(HOLD_WORK)/func_fast_grt.log; \
		echo "ERROR: hold paths at global route failed"; exit 1; }
	@for report in func_fast func_slow shift_fast shift_slow; do \
		echo "== $$report"; python3 scripts/hold_classes.py $(HOLD_WORK)/$$report.json || exit 1; done \
		> $(HOLD_WORK)/classes.txt
	@echo "== func_fast against global route" >> $(HOLD_WORK)/classes.txt
	@python3 scripts/hold_classes.py $(HOLD_WORK)/func_fast.json --before $(HOLD_WORK)/func_fast_grt.json \
		>> $(HOLD_WORK)/classes.txt
	@cat $(HOLD_WORK)/classes.txt

# CLOCK ARRIVALS BY CORNER
# After make final: the late clock arrivals at the flops of clk and rp_clk,
# at SS and at FF, each in a session of its own corner with the routed SPEF.
# The targets script judges skew and insertion at SS; this reports both
# corners and judges nothing.
CLOCK_WORK = $(FLOW_WORK)/clock
clock_arrivals = CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	CLOCK_LIBERTY=$(FLOW_FINAL_LIBERTY)/$(1).txt CLOCK_CORNER=$(1) \
	timeout 1200 $(FLOW_OPENROAD) scripts/clock_arrivals.tcl > $(CLOCK_WORK)/$(1).log 2>&1 || \
	{ tail -5 $(CLOCK_WORK)/$(1).log; echo "ERROR: clock arrivals at $(1) failed"; exit 1; }

.PHONY: clock-arrivals

clock-arrivals: $(FINAL_ODB) $(FLOW_FINAL_LIBERTY)/.complete scripts/clock_arrivals.tcl \
	scripts/routed_session.tcl
	@rm -rf $(CLOCK_WORK) && mkdir -p $(CLOCK_WORK)
	@$(call clock_arrivals,slow)
	@$(call clock_arrivals,fast)
	@{ grep -m1 '^corner ' $(CLOCK_WORK)/slow.log; \
		for corner in slow fast; do grep -E "^$$corner +(clk|rp_clk) " $(CLOCK_WORK)/$$corner.log; done; } \
		> $(CLOCK_WORK)/arrivals.txt
	@test $$(grep -cE '^(slow|fast) ' $(CLOCK_WORK)/arrivals.txt) -eq 4 || \
		{ echo "ERROR: clock arrivals: a corner or clock is missing from $(CLOCK_WORK)/arrivals.txt"; exit 1; }
	@cat $(CLOCK_WORK)/arrivals.txt

# CORNER SPREAD
# The kit's LVT delay spread from TT to SS and FF, from which the SDC takes
# the derate of the typical-only memory views.
.PHONY: corner-spread

corner-spread:
	@python3 scripts/corner_spread.py

# MACRO PATHS
# After make final: the worst setup slack from each store's read data and the
# worst hold slack at its inputs, in both modes at SS and FF, each corner in
# a session of its own. Figures rest on typical-only macro views and are
# estimates.
MACRO_WORK = $(FLOW_WORK)/macro_paths
macro_paths = MACRO_ODB=$(FINAL_ODB) MACRO_SPEF=$(FLOW_RESULTS)/6_final.spef MACRO_MODE=$(1) \
	MACRO_LIBERTY=$(FLOW_FINAL_LIBERTY)/$(2).txt MACRO_CORNER=$(2) \
	timeout 1200 $(FLOW_OPENROAD) scripts/macro_paths.tcl > $(MACRO_WORK)/$(1)_$(2).log 2>&1 || \
	{ tail -5 $(MACRO_WORK)/$(1)_$(2).log; echo "ERROR: macro paths of $(1) at $(2) failed"; exit 1; }

.PHONY: macro-paths

macro-paths: $(FINAL_ODB) $(FLOW_FINAL_LIBERTY)/.complete scripts/macro_paths.tcl scripts/routed_session.tcl
	@rm -rf $(MACRO_WORK) && mkdir -p $(MACRO_WORK)
	@$(call macro_paths,func,slow)
	@$(call macro_paths,func,fast)
	@$(call macro_paths,shift,slow)
	@$(call macro_paths,shift,fast)
	@for report in func_slow func_fast shift_slow shift_fast; do \
		grep -E '^(func|shift) +(slow|fast) +(setup|hold) ' $(MACRO_WORK)/$$report.log; done > $(MACRO_WORK)/paths.txt
	@test $$(wc -l < $(MACRO_WORK)/paths.txt) -eq 32 || \
		{ echo "ERROR: macro paths: $(MACRO_WORK)/paths.txt does not hold 32 lines"; exit 1; }
	@cat $(MACRO_WORK)/paths.txt
