# RELEASE 1.2: THE RESERVED FIELD OF THE GATEWAY MESSAGE, AS AN ECO
# The released RTL, bench and flow stay as they are and rebuild release 1.1.
# The change is two patches on a copy of the sources and a scripted stage on
# the release 1.1 routed database, in a flow variant of its own.
ECO_NAME    := reserved_field
ECO_DIR     := eco/$(ECO_NAME)
ECO_WORK    := build/eco/$(ECO_NAME)
ECO_SRC     := $(ECO_WORK)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
ECO_CONFIG  := signoff/risk_gate_eco.toml

.PHONY: eco-source

# PATCHED COPY OF THE SOURCES
# The copy is rebuilt when the content of the released sources or of a patch
# changes, never on a date alone, so that its synthesis is not redone.
ECO_SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv tests/cases/*.svh)) $(ECO_PATCHES)
ECO_SOURCE_DONE  := $(ECO_SRC)/.complete

eco-source: $(ECO_SOURCE_DONE)

$(ECO_WORK)/source.sha: FLOW_ALWAYS
	@mkdir -p $(ECO_WORK)
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE_DONE): $(ECO_WORK)/source.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
		patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch -r - < $$patch || \
			{ echo "ERROR: $$patch does not apply to the released sources"; exit 1; }; \
	done
	@touch $@
	@echo "patched sources in $(ECO_SRC)"

# SYNTHESIS OF THE PATCHED RTL
# The flow's own synthesis, in variant eco of a work folder of its own. Its
# netlist is what the ECO database is proved equal to. It is never placed.
ECO_VARIANT := eco
ECO_FLOW    := $(ECO_WORK)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/risk_gate/$(ECO_VARIANT)
ECO_LOGS    := $(ECO_FLOW)/logs/asap7/risk_gate/$(ECO_VARIANT)
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/risk_gate/$(ECO_VARIANT)
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(FLOW_RTL))
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=$(ECO_VARIANT) \
	PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(FLOW_THREADS) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	'VERILOG_FILES=$(ECO_RTL)' SDC_FILE=$(FLOW_SDC)
ECO_SYNTH    = $(ECO_RESULTS)/1_2_yosys.v

.PHONY: eco-synth eco-stage eco-final

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SOURCE_DONE) $(FLOW_STAMPS)/synth.sha $(FLOW_PLATFORM_DONE)
	$(ECO_ORFS) do-yosys-canonicalize do-yosys
	@grep -E '^[[:space:]]+[0-9]+ +[0-9.]+ +cells$$|Chip area' $(ECO_REPORTS)/synth_stat.txt | head -2

# ECO STAGE
# On the release 1.1 routed database and its SDC, which eco.tcl reads as
# 6_0_start. It writes 6_1_fill.odb, and the stock final report, GDS merge
# and the flow's own final report follow as for the base.
ECO_CHAINS       := $(ECO_WORK)/scan_chains.txt
ECO_STAGE_INPUTS  = $(FINAL_ODB) $(FLOW_RESULTS)/6_final.sdc $(FLOW_CONFIG) $(ECO_DIR)/eco.tcl \
	flow/clock_groups.tcl flow/connect_supplies.tcl
ECO_FILL_ODB     := $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL_ODB    := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_GDS    := $(ECO_RESULTS)/6_final.gds

eco-stage: $(ECO_FILL_ODB)

# The hash reads built inputs, so they are made first: a hash taken while
# one was missing would change once it exists and run the stage again.
$(ECO_WORK)/stage.sha: FLOW_ALWAYS $(FINAL_ODB)
	@mkdir -p $(ECO_WORK)
	@sha256sum $(ECO_STAGE_INPUTS) | sed 's| $(FLOW_WORK)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FILL_ODB): $(ECO_WORK)/stage.sha $(FINAL_ODB) $(FLOW_PLATFORM_DONE)
	@mkdir -p $(ECO_RESULTS)
	@rm -f $@ $(ECO_CHAINS)
	cp $(FINAL_ODB) $(ECO_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_CHAINS=$(ECO_CHAINS) $(ECO_ORFS) run RUN_SCRIPT=$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	@test -s $@ && test -s $(ECO_CHAINS) || { echo "ERROR: the ECO stage wrote no database," \
		"see $(ECO_LOGS)/6_0_eco.log"; exit 1; }
	@grep '^eco: ' $(ECO_LOGS)/6_0_eco.log

$(ECO_FINAL_ODB): $(ECO_FILL_ODB)
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_FINAL_GDS): $(ECO_FINAL_ODB)
	$(ECO_ORFS) do-gds

# FINAL REPORTS AND PICTURE
# As for the base, in the ECO's work folder. The shift report reads the
# base's Liberty copies, since the platform is the same.
.PHONY: eco-final eco-views eco-check-own eco-check-floorplan eco-check-handoff eco-function eco-signoff

eco-final: $(ECO_FLOW)/final_summary.txt $(ECO_FLOW)/final_shift_summary.txt $(ECO_FLOW)/routed.png \
	$(ECO_FLOW)/eco_area.png $(ECO_FINAL_GDS)

$(ECO_FLOW)/final_summary.txt: $(ECO_FINAL_ODB) flow/final_report.tcl $(FLOW_REPORT_SCRIPTS)
	timeout 1800 $(ECO_ORFS) run RUN_SCRIPT=flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_check
	@test -s $@ || { echo "ERROR: the final report wrote no summary"; exit 1; }

$(ECO_FLOW)/final_shift_summary.txt: $(ECO_FINAL_ODB) flow/final_report.tcl $(FLOW_FINAL_LIBERTY)/.complete
	FLOW_FINAL_MODE=shift timeout 1800 $(ECO_ORFS) \
		"SLOW_LIB_FILES=$$(cat $(FLOW_FINAL_LIBERTY)/slow.txt)" "FAST_LIB_FILES=$$(cat $(FLOW_FINAL_LIBERTY)/fast.txt)" \
		run RUN_SCRIPT=flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_check_shift
	@test -s $@ || { echo "ERROR: the final report wrote no summary of shift"; exit 1; }

$(ECO_FLOW)/routed.png: $(ECO_FINAL_ODB)
	FLOW_RESULTS=$(ECO_RESULTS) FLOW_WORK=$(ECO_FLOW) QT_QPA_PLATFORM=offscreen \
		timeout 300 $(FLOW_OPENROAD) flow/final_image.tcl
	@test $$(stat -c %s $@) -lt 204800 || { echo "ERROR: $@ is over 200 kB"; exit 1; }

$(ECO_FLOW)/eco_area.png: $(ECO_FINAL_ODB) $(ECO_DIR)/eco_image.tcl
	ECO_ODB=$(ECO_FINAL_ODB) ECO_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		timeout 300 $(FLOW_OPENROAD) $(ECO_DIR)/eco_image.tcl
	@test $$(stat -c %s $@) -lt 204800 || { echo "ERROR: $@ is over 200 kB"; exit 1; }

# HAND-OFF VIEWS OF THE ECO DATABASE
# The base's rules on the ECO's work folder and variant, against the ECO's
# own sign-off run
ECO_SIGNOFF := build/signoff/eco
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_WORK=$(ECO_FLOW) VIEWS_VARIANT=$(ECO_VARIANT) \
	VIEWS_SIGNOFF=$(ECO_SIGNOFF)

eco-views: $(ECO_FINAL_GDS)
	$(ECO_VIEWS_MAKE) views

eco-check-handoff:
	$(ECO_VIEWS_MAKE) check-handoff

# OWN CHECKS OF THE ECO DATABASE
# Scan shift on the ECO's chain list, the four-state reset of the patched
# RTL, the targets and the 256x128 search with the ECO's work folder
ECO_CHECK_WORK := build/checks_eco

eco-check-own: $(ECO_FINAL_ODB) $(ECO_SOURCE_DONE)
	$(MAKE) --no-print-directory check-own CHECK_ODB=$(ECO_FINAL_ODB) CHECK_WORK=$(ECO_CHECK_WORK) \
		SCAN_CHAINS=$(ECO_CHAINS) RESET_DESIGN=$(ECO_DIR)/design.json \
		'NO_256X128_ROOTS=$(FLOW_WORK) $(FLOW_PLATFORM) $(ECO_FLOW)'

# The floorplan and scan check reads 3_place and 1_synth of its results
# folder: here the ECO database and the synthesis of release 1.1, whose
# cells the planned utilization counts.
ECO_FLOORPLAN_RESULTS := $(ECO_FLOW)/results/asap7/risk_gate/eco_floorplan

eco-check-floorplan: $(ECO_FINAL_ODB)
	@rm -rf $(ECO_FLOORPLAN_RESULTS) && mkdir -p $(ECO_FLOORPLAN_RESULTS)
	@ln -s $(abspath $(ECO_FINAL_ODB)) $(ECO_FLOORPLAN_RESULTS)/3_place.odb
	@ln -s $(abspath $(ECO_RESULTS)/6_final.sdc) $(ECO_FLOORPLAN_RESULTS)/3_place.sdc
	@ln -s $(abspath $(FLOW_RESULTS)/1_synth.odb) $(ECO_FLOORPLAN_RESULTS)/1_synth.odb
	timeout 900 $(ECO_ORFS) FLOW_VARIANT=eco_floorplan run RUN_SCRIPT=scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan

# FUNCTION AND SIGN-OFF
eco-function: $(ECO_SOURCE_DONE)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco_function

signoff: $(ECO_SYNTH) $(ECO_FINAL_GDS) $(ECO_FLOW)/final_summary.txt $(ECO_FLOW)/final_shift_summary.txt \
	$(ECO_FLOW)/routed.png
