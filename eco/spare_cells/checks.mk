# OWN CHECKS OF THE SPARE CELLS
# Release 1.3's database as the spare stage writes it
SPARES_FINAL_ODB ?= build/eco/spare_cells/flow/results/asap7/risk_gate/spares/6_final.odb
SPARES_FINAL_SDC  = $(SPARES_FINAL_ODB:.odb=.sdc)
SPARE_CHECK_WORK := build/checks_spares

.PHONY: spare-report spare-report-bad spare-report-unlisted-bad spare-check-floorplan spare-check-floorplan-bad

# SPARE REPORT
# Islands, reach and count of the spares, read from the database alone,
# for database $(1) in work folder $(2). SPARE_USED names the list of spares
# that an ECO used, and is empty for release 1.3.
SPARE_USED :=

define spare_report
	@mkdir -p $(2)
	@SPARE_ODB=$(1) SPARE_REPORT=$(2)/spare_report.txt SPARE_USED=$(SPARE_USED) timeout 900 \
		$(CHECK_OPENROAD) scripts/spare_report.tcl > $(2)/spare_report.log 2>&1; status=$$?; \
		grep -v '^Error: spare_report.tcl' $(2)/spare_report.log; \
		test $$status -eq 0 && test "$$(tail -1 $(2)/spare_report.log)" = "SPARE REPORT PASS"
endef

spare-report: $(SPARES_FINAL_ODB)
	$(call spare_report,$(SPARES_FINAL_ODB),$(SPARE_CHECK_WORK)/report)

# A copy with a loaded spare output, a spare input on another island's tie
# net, a spare without dont_touch and an island without its xor2. Each must
# give its own FAIL line, and the last one cells out of reach.
SPARE_BAD_WORK  := $(SPARE_CHECK_WORK)/report_bad
SPARE_BAD_FAULTS := output input dont_touch mix reach
SPARE_BAD_LINE_output     := ^FAIL: spare output spare_[^ ]* is loaded
SPARE_BAD_LINE_input      := ^FAIL: spare input spare_[^ ]* is on net spare_[^ ]*, not a tie net of island
SPARE_BAD_LINE_dont_touch := ^FAIL: spare_[^ ]* has no dont_touch$$
SPARE_BAD_LINE_mix        := ^FAIL: island i[0-9]* lacks xor2$$
SPARE_BAD_LINE_reach      := ^FAIL: .* um from the nearest complete island$$

spare-report-bad: $(SPARES_FINAL_ODB)
	@rm -rf $(SPARE_BAD_WORK) && mkdir -p $(SPARE_BAD_WORK)
	@SPARE_SOURCE_ODB=$(SPARES_FINAL_ODB) SPARE_FAULTS_ODB=$(SPARE_BAD_WORK)/faults.odb timeout 600 \
		$(CHECK_OPENROAD) tests/cases/spare_report_faults.tcl > $(SPARE_BAD_WORK)/faults.log 2>&1 || \
		{ grep -E '^Error|^\[ERROR' $(SPARE_BAD_WORK)/faults.log; \
			echo "ERROR: tests/cases/spare_report_faults.tcl failed"; exit 1; }
	@grep '^spare_report_faults' $(SPARE_BAD_WORK)/faults.log
	@if $(MAKE) --no-print-directory -f flow/flow.mk -f scripts/checks.mk -f eco/spare_cells/checks.mk \
		SPARES_FINAL_ODB=$(SPARE_BAD_WORK)/faults.odb SPARE_CHECK_WORK=$(SPARE_BAD_WORK) SPARE_USED= spare-report \
		> $(SPARE_BAD_WORK)/check.log 2>&1; then \
		echo "ERROR: spare-report passed $(SPARE_BAD_WORK)/faults.odb"; exit 1; fi
	@$(foreach fault,$(SPARE_BAD_FAULTS),grep -q '$(SPARE_BAD_LINE_$(fault))' $(SPARE_BAD_WORK)/check.log || \
		{ echo "ERROR: spare-report gave no FAIL line for the $(fault) fault, see $(SPARE_BAD_WORK)/check.log"; \
		exit 1; };) true
	@grep -E '^largest' $(SPARE_BAD_WORK)/report/spare_report.txt
	@grep -m 6 '^FAIL' $(SPARE_BAD_WORK)/report/spare_report.txt
	@tail -1 $(SPARE_BAD_WORK)/report/spare_report.txt
	@echo "spare-report rejects the four faults as expected"

# A copy with two more spare inverters on real loads, of which the list
# names one. The other must give the only FAIL line. SPARE_USED, when given,
# is the database's own list, which the copy's list keeps.
SPARE_UNLISTED_WORK := $(SPARE_CHECK_WORK)/report_unlisted
SPARE_UNLISTED_LINE  = FAIL: spare output $(1)/Y is loaded on net spare_case_unlisted (1 other pins), and $(1) is not on the list of used spares

spare-report-unlisted-bad: $(SPARES_FINAL_ODB)
	@rm -rf $(SPARE_UNLISTED_WORK) && mkdir -p $(SPARE_UNLISTED_WORK)
	@SPARE_SOURCE_ODB=$(SPARES_FINAL_ODB) SPARE_SOURCE_USED=$(SPARE_USED) \
		SPARE_FAULTS_ODB=$(SPARE_UNLISTED_WORK)/faults.odb SPARE_FAULTS_USED=$(SPARE_UNLISTED_WORK)/spares_used.txt \
		timeout 600 $(CHECK_OPENROAD) tests/cases/spare_report_unlisted.tcl > $(SPARE_UNLISTED_WORK)/faults.log 2>&1 || \
		{ grep -E '^Error|^\[ERROR' $(SPARE_UNLISTED_WORK)/faults.log; \
			echo "ERROR: tests/cases/spare_report_unlisted.tcl failed"; exit 1; }
	@grep '^spare_report_unlisted' $(SPARE_UNLISTED_WORK)/faults.log
	@if $(MAKE) --no-print-directory -f flow/flow.mk -f scripts/checks.mk -f eco/spare_cells/checks.mk \
		SPARES_FINAL_ODB=$(SPARE_UNLISTED_WORK)/faults.odb SPARE_CHECK_WORK=$(SPARE_UNLISTED_WORK) \
		SPARE_USED=$(SPARE_UNLISTED_WORK)/spares_used.txt spare-report > $(SPARE_UNLISTED_WORK)/check.log 2>&1; then \
		echo "ERROR: spare-report passed $(SPARE_UNLISTED_WORK)/faults.odb"; exit 1; fi
	@spare=$$(sed -n 's/^spare_report_unlisted: unlisted \([^ ]*\) drives .*/\1/p' $(SPARE_UNLISTED_WORK)/faults.log); \
		test -n "$$spare" && \
		grep -qxF "$(call SPARE_UNLISTED_LINE,$$spare)" $(SPARE_UNLISTED_WORK)/report/spare_report.txt && \
		test "$$(grep -c '^FAIL' $(SPARE_UNLISTED_WORK)/report/spare_report.txt)" -eq 1 || \
		{ echo "ERROR: spare-report did not fail the unlisted spare alone, see $(SPARE_UNLISTED_WORK)/check.log"; \
			exit 1; }
	@grep -E '^spare_|^largest|^used spares|^FAIL' $(SPARE_UNLISTED_WORK)/report/spare_report.txt
	@tail -1 $(SPARE_UNLISTED_WORK)/report/spare_report.txt
	@echo "spare-report rejects the unlisted spare as expected"

# FLOORPLAN AND SCAN CHECK
# The check reads 3_place and 1_synth of its results folder, so variant $(3)
# links database $(1) with SDC $(2) and the synthesis of release 1.1, whose
# cells the planned utilization counts. Its log is $(SPARE_CHECK_WORK)/$(3).log.
SPARE_FLOORPLAN_FLOW := $(SPARE_CHECK_WORK)/flow

define spare_floorplan
	@rm -rf $(SPARE_FLOORPLAN_FLOW)/results/asap7/risk_gate/$(3) $(SPARE_FLOORPLAN_FLOW)/logs/asap7/risk_gate/$(3)
	@mkdir -p $(SPARE_FLOORPLAN_FLOW)/results/asap7/risk_gate/$(3)
	@test -f $(FLOW_RESULTS)/1_synth.odb || { echo "ERROR: no $(FLOW_RESULTS)/1_synth.odb"; exit 1; }
	@test -f $(2) || { echo "ERROR: no $(2)"; exit 1; }
	@ln -s $(abspath $(1)) $(SPARE_FLOORPLAN_FLOW)/results/asap7/risk_gate/$(3)/3_place.odb
	@ln -s $(abspath $(2)) $(SPARE_FLOORPLAN_FLOW)/results/asap7/risk_gate/$(3)/3_place.sdc
	@ln -s $(abspath $(FLOW_RESULTS)/1_synth.odb) $(SPARE_FLOORPLAN_FLOW)/results/asap7/risk_gate/$(3)/1_synth.odb
	@timeout 900 $(ECO_ORFS) WORK_HOME=$(SPARE_FLOORPLAN_FLOW) FLOW_VARIANT=$(3) NUM_CORES=$(CHECK_THREADS) \
		run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		> $(SPARE_CHECK_WORK)/$(3).log 2>&1
endef

spare-check-floorplan: $(SPARES_FINAL_ODB)
	@mkdir -p $(SPARE_CHECK_WORK)
	$(call spare_floorplan,$(SPARES_FINAL_ODB),$(SPARES_FINAL_SDC),spares_floorplan) || \
		{ grep -E '^FAIL|^Error|^scan flops|^chain' $(SPARE_CHECK_WORK)/spares_floorplan.log; exit 1; }
	@grep -E '^utilization|^outline|^chain|^scan flops|^FAIL|^FLOORPLAN CHECK' \
		$(SPARE_CHECK_WORK)/spares_floorplan.log

# Three copies of the database, each with one scan flop off the chains and
# D and SI on a new tie cell: u_unstitched (SE tied) must fail,
# spare_unstitched (SE tied) must pass with one more flop set aside, and
# spare_unstitched with SE on the scan enable must fail.
SPARE_FLOORPLAN_BAD := $(SPARE_CHECK_WORK)/floorplan_bad

define unstitched_copy
	@UNSTITCHED_SOURCE_ODB=$(SPARES_FINAL_ODB) UNSTITCHED_ODB=$(SPARE_FLOORPLAN_BAD)/$(1).odb \
		UNSTITCHED_NAME=$(2) UNSTITCHED_ENABLE=$(3) timeout 600 \
		$(CHECK_OPENROAD) tests/cases/check_floorplan_unstitched.tcl > $(SPARE_FLOORPLAN_BAD)/$(1).case.log 2>&1 || \
		{ grep -E '^Error|^\[ERROR' $(SPARE_FLOORPLAN_BAD)/$(1).case.log; \
			echo "ERROR: tests/cases/check_floorplan_unstitched.tcl failed for $(1)"; exit 1; }
	@grep '^check_floorplan_unstitched' $(SPARE_FLOORPLAN_BAD)/$(1).case.log

endef

spare_set_aside = $$(sed -n 's/^scan flops set aside as spares: \([0-9]*\)$$/\1/p' $(SPARE_CHECK_WORK)/$(1).log)

spare-check-floorplan-bad: $(SPARES_FINAL_ODB)
	@rm -rf $(SPARE_FLOORPLAN_BAD) && mkdir -p $(SPARE_FLOORPLAN_BAD)
	$(call unstitched_copy,unstitched,u_unstitched,tied)
	$(call unstitched_copy,spare_tied,spare_unstitched,tied)
	$(call unstitched_copy,spare_scan_enable,spare_unstitched,scan)
	$(call spare_floorplan,$(SPARE_FLOORPLAN_BAD)/unstitched.odb,$(SPARES_FINAL_SDC),floorplan_unstitched) && \
		{ echo "ERROR: check_floorplan passed u_unstitched off the chains"; exit 1; } || true
	@grep -q '^FAIL: scan flop u_unstitched is on no chain$$' $(SPARE_CHECK_WORK)/floorplan_unstitched.log && \
		grep -q '^FAIL: chains hold [0-9]* of [0-9]* scan flops$$' $(SPARE_CHECK_WORK)/floorplan_unstitched.log || \
		{ echo "ERROR: check_floorplan failed u_unstitched for another reason," \
			"see $(SPARE_CHECK_WORK)/floorplan_unstitched.log"; exit 1; }
	@grep -E '^scan flops|^FAIL' $(SPARE_CHECK_WORK)/floorplan_unstitched.log
	$(call spare_floorplan,$(SPARE_FLOORPLAN_BAD)/spare_tied.odb,$(SPARES_FINAL_SDC),floorplan_spare_tied) || \
		{ grep -E '^FAIL|^Error' $(SPARE_CHECK_WORK)/floorplan_spare_tied.log; \
			echo "ERROR: check_floorplan failed spare_unstitched with its inputs tied"; exit 1; }
	@test -n "$(call spare_set_aside,floorplan_unstitched)" && \
		test "$(call spare_set_aside,floorplan_spare_tied)" -eq $$(( $(call spare_set_aside,floorplan_unstitched) + 1 )) || \
		{ echo "ERROR: check_floorplan did not set spare_unstitched aside," \
			"see $(SPARE_CHECK_WORK)/floorplan_spare_tied.log"; exit 1; }
	@grep -E '^scan flops|^FLOORPLAN CHECK' $(SPARE_CHECK_WORK)/floorplan_spare_tied.log
	$(call spare_floorplan,$(SPARE_FLOORPLAN_BAD)/spare_scan_enable.odb,$(SPARES_FINAL_SDC),floorplan_spare_scan_enable) && \
		{ echo "ERROR: check_floorplan passed spare_unstitched with SE on the scan enable"; exit 1; } || true
	@grep -q '^FAIL: scan flop spare_unstitched is on no chain$$' $(SPARE_CHECK_WORK)/floorplan_spare_scan_enable.log && \
		test "$(call spare_set_aside,floorplan_spare_scan_enable)" = "$(call spare_set_aside,floorplan_unstitched)" || \
		{ echo "ERROR: check_floorplan failed spare_unstitched with SE on the scan enable for another reason," \
			"see $(SPARE_CHECK_WORK)/floorplan_spare_scan_enable.log"; exit 1; }
	@grep -E '^scan flops|^FAIL' $(SPARE_CHECK_WORK)/floorplan_spare_scan_enable.log
	@echo "check_floorplan sets aside tied spare flops only, as expected"
