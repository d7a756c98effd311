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
	$(FLOW_CONFIG) flow/scan_stitch.tcl flow/connect_supplies.tcl
FLOW_REPORT_SCRIPTS   = flow/stage_report.tcl flow/clock_report.tcl
FLOW_CTS_INPUTS       = $(PLACED_ODB) $(FLOW_RESULTS)/3_place.sdc $(FLOW_CONFIG) $(FLOW_SDC_FILES) \
	flow/cts_pre.tcl flow/cts_macros.tcl flow/cts_post.tcl flow/connect_supplies.tcl \
	$(FLOW_REPORT_SCRIPTS)
FLOW_GRT_INPUTS       = $(CTS_ODB) $(FLOW_CONFIG) $(FLOW_SDC_FILES) flow/route_global.tcl flow/eco_hold.tcl \
	$(FLOW_REPORT_SCRIPTS)
FLOW_ROUTE_INPUTS     = $(GRT_ODB) $(FLOW_CONFIG) $(FLOW_SDC_FILES)
FLOW_FINAL_INPUTS     = $(ROUTED_ODB) $(FLOW_CONFIG) $(FLOW_SDC_FILES) flow/final_pre.tcl

.PHONY: platform synth floorplan place cts grt route final views check-place-bad check-floorplan \
	check-floorplan-bad FLOW_ALWAYS

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone. Settings given on
# make's command line count as inputs, except the thread count, the folder
# and the list of faults.
FLOW_UNSTAMPED := FLOW_THREADS FLOW_WORK FLOW_FAULTS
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
# reads the port budgets against the built tree, as the sign-off does.
define flow_tree_sdc
	printf '%s\n' 'set ::clock_tree_built 1' 'source $(FLOW_FUNC_SDC)' > $(FLOW_RESULTS)/$(1)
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
final: $(FLOW_WORK)/final_summary.txt $(FLOW_WORK)/routed.png $(FINAL_GDS)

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
# Liberty for each corner in a session of its own, the abstract LEF, the
# extracted SPEF, the final netlist, the GDS and the committed SDC of each
# mode, which counts port budgets from the mean clock arrival by the
# sign-off's own sdc.tcl.
FLOW_VIEWS := $(FLOW_WORK)/views

views: $(FLOW_VIEWS)/risk_gate_slow.lib $(FLOW_VIEWS)/risk_gate_fast.lib
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/risk_gate.spef
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_VIEWS)/risk_gate.v
	cp $(FINAL_GDS) $(FLOW_VIEWS)/risk_gate.gds
	cp constraints/func.sdc $(FLOW_VIEWS)/risk_gate_func.sdc
	cp constraints/shift.sdc $(FLOW_VIEWS)/risk_gate_shift.sdc
	@ls -l $(FLOW_VIEWS)

$(FLOW_VIEWS)/risk_gate_%.lib: $(FINAL_ODB) $(FINAL_GDS) flow/views.tcl
	@mkdir -p $(FLOW_VIEWS)
	$(FLOW_ORFS) CORNERS=$* run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$*
	@test -s $@ || { echo "ERROR: $@ was not written"; exit 1; }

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

# The case states gw_ on the east edge and R0 alone, against the placed
# database, and must fail on both.
FLOW_BAD_CASE := tests/cases/check_floorplan_wrong_side.mk

check-floorplan-bad: $(PLACED_ODB)
	@if timeout 900 $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_BAD_CASE) run \
		RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
		> $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
		echo "ERROR: check_floorplan passed $(FLOW_BAD_CASE)"; exit 1; fi
	@grep -q 'FAIL: pin gw_valid is not on the east edge' $(FLOW_WORK)/check_floorplan_bad.log && \
		grep -q 'is in MY, allowed: R0' $(FLOW_WORK)/check_floorplan_bad.log || \
		{ echo "ERROR: check_floorplan failed on $(FLOW_BAD_CASE) for another reason," \
			"see $(FLOW_WORK)/check_floorplan_bad.log"; exit 1; }
	@echo "check_floorplan rejects $(FLOW_BAD_CASE) as expected"
