CHECK_WORK     := build/checks
CHECK_THREADS  := 4
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

# The latest database the flow has written, from the final one down to placement
CHECK_ODB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_route.odb \
	$(FLOW_RESULTS)/4_cts.odb) $(PLACED_ODB))

.PHONY: check-scan check-reset check-targets check-no-256x128 check-own check-own-bad \
	check-scan-bad check-reset-bad check-targets-bad check-no-256x128-bad

check-own: check-scan check-reset check-no-256x128 check-targets

check-own-bad: check-scan-bad check-reset-bad check-targets-bad check-no-256x128-bad

# SCAN SHIFT
# The netlist of the database runs in Verilator with cell models made from
# the slow Liberty, an own ICG model and the macro models of the bench.
SCAN_CHAINS     := $(FLOW_WORK)/scan_chains.txt
SCAN_CELLS      := $(CHECK_WORK)/cells/asap7_cells.v
SCAN_CELL_LIBS  = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
	$(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))
SCAN_MODELS     := scripts/icg_model.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
	tb/models/fakeram7_64x28.sv
SCAN_VERILATOR  = verilator --binary --timing --timescale 1ns/1ps -j $(CHECK_THREADS) --threads 1 \
	-Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -o scan_shift_sim

$(SCAN_CELLS): $(FLOW_PLATFORM_DONE)
	@mkdir -p $(dir $@)
	@libraries=$$(ls $(SCAN_CELL_LIBS)) && test $$(echo "$$libraries" | wc -l) -eq 15 || \
		{ echo "ERROR: the platform copy lacks some of the 15 slow Liberty files"; exit 1; }
	@echo "cell models from the slow Liberty into $@"
	@yosys -q -l $(dir $@)yosys.log -p "read_liberty -ignore_miss_func $$(echo $$(ls $(SCAN_CELL_LIBS))); \
		write_verilog -noattr $@"

# Netlist, build and shift for database $(1) in folder $(2)
define scan_shift
	@rm -rf $(2) && mkdir -p $(2)
	@SCAN_ODB=$(1) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(2) timeout 600 \
		$(CHECK_OPENROAD) scripts/scan_shift.tcl > $(2)/netlist.log 2>&1 || \
		{ grep -E '^Error' $(2)/netlist.log; echo "ERROR: scan_shift.tcl failed on $(1)"; exit 1; }
	@grep '^chain' $(2)/netlist.log
	@timeout 1800 $(SCAN_VERILATOR) --Mdir $(2)/obj scripts/scan_shift_tb.sv $(2)/risk_gate.v \
		$(SCAN_CELLS) $(SCAN_MODELS) > $(2)/build.log 2>&1 || \
		{ grep -m5 '%Error' $(2)/build.log; echo "ERROR: Verilator failed, see $(2)/build.log"; exit 1; }
	@timeout 300 $(2)/obj/scan_shift_sim +verilator+rand+reset+2 +verilator+seed+1 \
		$$(cat $(2)/chains.args) > $(2)/shift.log 2>&1; status=$$?; \
		grep -E '^chain|^SCAN SHIFT' $(2)/shift.log; \
		test $$status -eq 0 && test "$$(grep -v '^- ' $(2)/shift.log | tail -1)" = "SCAN SHIFT PASS"
endef

check-scan: $(SCAN_CELLS)
	@test -f "$(CHECK_ODB)" || { echo "ERROR: no database $(CHECK_ODB)"; exit 1; }
	$(call scan_shift,$(CHECK_ODB),$(CHECK_WORK)/scan)

# A copy of the database with chain 3 cut at its 100th flop
check-scan-bad: $(SCAN_CELLS)
	@rm -rf $(CHECK_WORK)/scan_bad_db && mkdir -p $(CHECK_WORK)/scan_bad_db
	@SCAN_ODB=$(CHECK_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_CUT_ODB=$(CHECK_WORK)/scan_bad_db/cut.odb \
		$(CHECK_OPENROAD) tests/cases/scan_cut_chain.tcl | grep '^scan_cut_chain'
	@if $(MAKE) --no-print-directory -f flow/flow.mk -f scripts/checks.mk \
		CHECK_ODB=$(CHECK_WORK)/scan_bad_db/cut.odb CHECK_WORK=$(CHECK_WORK)/scan_bad_db \
		SCAN_CELLS=$(SCAN_CELLS) check-scan > $(CHECK_WORK)/scan_bad_db/check.log 2>&1; then \
		echo "ERROR: check-scan passed a cut chain"; exit 1; fi
	@grep -q '^chain 3: .* [1-9][0-9]* mismatches' $(CHECK_WORK)/scan_bad_db/check.log && \
		! grep -q '^chain [0-24-8]: .* [1-9][0-9]* mismatches' $(CHECK_WORK)/scan_bad_db/check.log || \
		{ echo "ERROR: check-scan failed the cut chain for another reason," \
			"see $(CHECK_WORK)/scan_bad_db/check.log"; exit 1; }
	@grep -E '^chain 3: |^SCAN SHIFT' $(CHECK_WORK)/scan_bad_db/check.log
	@echo "check-scan rejects the cut chain as expected"

# FOUR-STATE RESET
# Icarus on the RTL that design.json lists (or RESET_DESIGN), from unknown
# flops, once for each order of the two resets
RESET_DESIGN ?= design.json
RESET_ORDERS := both core port
RESET_MODELS := scripts/icg_model.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
	tb/models/fakeram7_64x28.sv

# RTL from $(1) (a folder holding the files by name, or empty for their own
# paths), work folder $(2)
define reset_sim
	@rm -rf $(2) && mkdir -p $(2)
	@files=$$(jq -r '.files[]' $(RESET_DESIGN)) && test -n "$$files" || \
		{ echo "ERROR: $(RESET_DESIGN) lists no RTL"; exit 1; }; \
	if [ -n "$(1)" ]; then files=$$(for file in $$files; do echo $(1)/$$(basename $$file); done); fi; \
	iverilog -g2012 -o $(2)/reset_sim.vvp -s reset_sim_tb scripts/reset_sim.sv $$files \
		$(RESET_MODELS) > $(2)/build.log 2>&1 || \
		{ grep -v 'sorry: constant selects' $(2)/build.log; echo "ERROR: iverilog failed"; exit 1; }
	@failed=0; for order in $(RESET_ORDERS); do \
		timeout 300 vvp -n $(2)/reset_sim.vvp +order=$$order > $(2)/$$order.log 2>&1; status=$$?; \
		grep -v -E '^FATAL|^ +Time:|finish called' $(2)/$$order.log; \
		if [ $$status -ne 0 ] || ! grep -q '^RESET SIM PASS$$' $(2)/$$order.log; then failed=1; fi; \
	done; test $$failed -eq 0
endef

check-reset:
	$(call reset_sim,,$(CHECK_WORK)/reset)

# A copy of the RTL in which the verdict queue's done pointer has no reset
RESET_BAD_CASE := tests/cases/reset_sim_lost_reset.sed

check-reset-bad:
	@rm -rf $(CHECK_WORK)/reset_bad_rtl && mkdir -p $(CHECK_WORK)/reset_bad_rtl
	@for file in $$(jq -r '.files[]' $(RESET_DESIGN)); do \
		sed -f $(RESET_BAD_CASE) $$file > $(CHECK_WORK)/reset_bad_rtl/$$(basename $$file); done
	@changed=0; for file in $$(jq -r '.files[]' $(RESET_DESIGN)); do \
		cmp -s $$file $(CHECK_WORK)/reset_bad_rtl/$$(basename $$file) || changed=$$((changed + 1)); done; \
		test $$changed -eq 1 || { echo "ERROR: $(RESET_BAD_CASE) changed $$changed files, not one"; exit 1; }
	@if $(MAKE) --no-print-directory -f flow/flow.mk -f scripts/checks.mk \
		RESET_BAD_RTL=$(CHECK_WORK)/reset_bad_rtl check-reset-bad-run \
		> $(CHECK_WORK)/reset_bad.log 2>&1; then \
		echo "ERROR: check-reset passed $(RESET_BAD_CASE)"; exit 1; fi
	@grep -q '^vd_valid .* FAIL$$' $(CHECK_WORK)/reset_bad.log || \
		{ echo "ERROR: check-reset failed $(RESET_BAD_CASE) for another reason," \
			"see $(CHECK_WORK)/reset_bad.log"; exit 1; }
	@grep -E 'is x|^vd_valid|^RESET SIM' $(CHECK_WORK)/reset_bad/both.log
	@echo "check-reset rejects $(RESET_BAD_CASE) as expected"

.PHONY: check-reset-bad-run
check-reset-bad-run:
	$(call reset_sim,$(RESET_BAD_RTL),$(CHECK_WORK)/reset_bad)

# CHECKER COUNTS
# The bench on copies of the RTL with 2 and 3 firm leg checkers, each running
# the refresh case of multi-slot messages alone. Each copy lives in its own
# folder under the build, so rtl/ keeps the planned 4.
BENCH_CHECKERS_WORK   := build/bench_checkers
BENCH_CHECKERS_COUNTS := 2 3
BENCH_CHECKERS_TEST   := multi_slot_refresh
BENCH_CHECKERS_MODELS := scripts/icg_model.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
	tb/models/fakeram7_64x28.sv
BENCH_CHECKERS_VERILATOR = verilator --cc --exe --main --timing --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	--prefix Vbench --top-module $$(jq -r '.bench.top' design.json) -o bench

# Release 1.7's trader lane, whose refresh writes back the entry it read over
# the commit of a multi-slot message that lands between its read and write
BENCH_CHECKERS_BAD_COMMIT := 82f1797
BENCH_CHECKERS_BAD_LANE   := $(BENCH_CHECKERS_WORK)/rg_trader_lane_1.7.sv

.PHONY: bench-checkers bench-checkers-bad bench-checkers-run

bench-checkers:
	@failed=0; for count in $(BENCH_CHECKERS_COUNTS); do \
		$(MAKE) --no-print-directory -f flow/flow.mk -f scripts/checks.mk bench-checkers-run \
			BENCH_CHECKERS_COUNT=$$count BENCH_CHECKERS_DIR=$(BENCH_CHECKERS_WORK)/n$$count || failed=1; \
	done; test $$failed -eq 0

bench-checkers-bad:
	@mkdir -p $(BENCH_CHECKERS_WORK)
	@git show $(BENCH_CHECKERS_BAD_COMMIT):rtl/rg_trader_lane.sv > $(BENCH_CHECKERS_BAD_LANE)
	@for count in $(BENCH_CHECKERS_COUNTS); do \
		folder=$(BENCH_CHECKERS_WORK)/bad_n$$count; \
		if $(MAKE) --no-print-directory -f flow/flow.mk -f scripts/checks.mk bench-checkers-run \
			BENCH_CHECKERS_COUNT=$$count BENCH_CHECKERS_DIR=$$folder \
			BENCH_CHECKERS_LANE=$(BENCH_CHECKERS_BAD_LANE) > $$folder.log 2>&1; then \
			echo "ERROR: bench-checkers passed release 1.7's trader lane at N_CHECKERS $$count"; exit 1; fi; \
		grep -q '^BENCH FAIL $(BENCH_CHECKERS_TEST): .* met its refresh' $$folder/run.log || \
			{ echo "ERROR: bench-checkers failed release 1.7's trader lane for another reason," \
				"see $$folder.log"; exit 1; }; \
		grep -m2 '^N_CHECKERS' $$folder.log; \
	done
	@echo "bench-checkers rejects release 1.7's trader lane as expected"

# Copy, build and run for BENCH_CHECKERS_COUNT in BENCH_CHECKERS_DIR, with
# BENCH_CHECKERS_LANE in place of the trader lane when it is set
bench-checkers-run:
	@rm -rf $(BENCH_CHECKERS_DIR) && mkdir -p $(BENCH_CHECKERS_DIR)/rtl
	@for file in $$(jq -r '.files[]' design.json); do cp $$file $(BENCH_CHECKERS_DIR)/rtl/; done
	$(if $(BENCH_CHECKERS_LANE),@cp $(BENCH_CHECKERS_LANE) $(BENCH_CHECKERS_DIR)/rtl/rg_trader_lane.sv)
	@sed -i 's/^\(  parameter int N_CHECKERS = \)4$$/\1$(BENCH_CHECKERS_COUNT)/' $(BENCH_CHECKERS_DIR)/rtl/risk_gate.sv
	@grep -q '^  parameter int N_CHECKERS = $(BENCH_CHECKERS_COUNT)$$' $(BENCH_CHECKERS_DIR)/rtl/risk_gate.sv || \
		{ echo "ERROR: N_CHECKERS not set to $(BENCH_CHECKERS_COUNT) in the copy of risk_gate.sv"; exit 1; }
	@files=$$(for file in $$(jq -r '.files[]' design.json); do echo $(BENCH_CHECKERS_DIR)/rtl/$$(basename $$file); done); \
	timeout 1800 $(BENCH_CHECKERS_VERILATOR) -DN_CHECKERS=$(BENCH_CHECKERS_COUNT) --Mdir $(BENCH_CHECKERS_DIR)/obj \
		$$(jq -r '.bench.inc[] | "-I" + .' design.json) $(BENCH_CHECKERS_MODELS) $$files \
		$$(jq -r '.bench.files[]' design.json) > $(BENCH_CHECKERS_DIR)/build.log 2>&1 && \
	timeout 1800 make -s -C $(BENCH_CHECKERS_DIR)/obj -f Vbench.mk -j $(CHECK_THREADS) \
		OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(BENCH_CHECKERS_DIR)/build.log 2>&1 || \
		{ grep -m5 -E '%Error|error:' $(BENCH_CHECKERS_DIR)/build.log; \
			echo "ERROR: the bench did not build, see $(BENCH_CHECKERS_DIR)/build.log"; exit 1; }
	@timeout 600 $(BENCH_CHECKERS_DIR)/obj/bench +verilator+seed+1 +test=$(BENCH_CHECKERS_TEST) \
		+period_ns=$$(jq -r '.clocks[] | select(.port == "clk") | .period_ns' design.json) \
		> $(BENCH_CHECKERS_DIR)/run.log 2>&1; status=$$?; \
		grep -E '^BENCH' $(BENCH_CHECKERS_DIR)/run.log | sed 's/^/N_CHECKERS $(BENCH_CHECKERS_COUNT): /'; \
		test $$status -eq 0 && test "$$(grep '^BENCH' $(BENCH_CHECKERS_DIR)/run.log | tail -1)" = "BENCH PASS"

# TARGETS
# Utilization, cell count, SLVT share and the clock trees, read in the flow's
# own session so that Liberty and corners are the flow's
TARGETS_RUN = timeout 1200 $(FLOW_ORFS) NUM_CORES=$(CHECK_THREADS) LOG_DIR=$(abspath $(CHECK_WORK))/logs \
	run RUN_SCRIPT=scripts/targets.tcl

check-targets:
	@test -f "$(CHECK_ODB)" || { echo "ERROR: no database $(CHECK_ODB)"; exit 1; }
	@mkdir -p $(CHECK_WORK)
	@TARGETS_ODB=$(CHECK_ODB) $(TARGETS_RUN) RUN_LOG_NAME_STEM=check_targets \
		> $(CHECK_WORK)/targets.log 2>&1; status=$$?; \
		sed -n '/^targets of /,$$p' $(CHECK_WORK)/targets.log | grep -v '^make\|^Error: targets.tcl'; \
		grep -m1 -E '^Error' $(CHECK_WORK)/targets.log; \
		test $$status -eq 0 && grep -q '^TARGETS PASS$$' $(CHECK_WORK)/targets.log

# Two copies of the database: half of the LVT and RVT cells swapped to SLVT,
# and 5,000 buffers added. Each must fail its own row.
TARGETS_BAD_WORK  := $(CHECK_WORK)/targets_bad
TARGETS_BAD_CASES := slvt_heavy cells_heavy
TARGETS_BAD_ROW_slvt_heavy  := ^SLVT share of cells .* FAIL$$
TARGETS_BAD_ROW_cells_heavy := ^standard cells .* FAIL$$

define targets_bad
	@TARGETS_SOURCE_ODB=$(CHECK_ODB) TARGETS_BAD_ODB=$(TARGETS_BAD_WORK)/$(1).odb \
		$(CHECK_OPENROAD) tests/cases/targets_$(1).tcl | grep '^targets_$(1)'
	@if TARGETS_ODB=$(TARGETS_BAD_WORK)/$(1).odb $(TARGETS_RUN) RUN_LOG_NAME_STEM=check_targets_$(1) \
		> $(TARGETS_BAD_WORK)/$(1).log 2>&1; then \
		echo "ERROR: check-targets passed $(TARGETS_BAD_WORK)/$(1).odb"; exit 1; fi
	@grep -q '$(TARGETS_BAD_ROW_$(1))' $(TARGETS_BAD_WORK)/$(1).log || \
		{ echo "ERROR: check-targets failed $(1) for another reason," \
			"see $(TARGETS_BAD_WORK)/$(1).log"; exit 1; }
	@grep -E '$(TARGETS_BAD_ROW_$(1))' $(TARGETS_BAD_WORK)/$(1).log
	@echo "check-targets rejects $(1) as expected"

endef

check-targets-bad:
	@test -f "$(CHECK_ODB)" || { echo "ERROR: no database $(CHECK_ODB)"; exit 1; }
	@rm -rf $(TARGETS_BAD_WORK) && mkdir -p $(TARGETS_BAD_WORK)
	$(foreach case,$(TARGETS_BAD_CASES),$(call targets_bad,$(case)))

# NO 256x128
# Every netlist, DEF, LEF, LEF list, Liberty, database and GDS of the flow
# and of the platform copy
NO_256X128_ROOTS := $(FLOW_WORK) $(FLOW_PLATFORM)

check-no-256x128:
	@timeout 600 tclsh scripts/no_256x128.tcl $(NO_256X128_ROOTS)

# A copy of the synthesized netlist with one bank half on a 256x128 master
check-no-256x128-bad:
	@rm -rf $(CHECK_WORK)/no_256x128_bad && mkdir -p $(CHECK_WORK)/no_256x128_bad
	@test -f $(FLOW_RESULTS)/1_2_yosys.v || { echo "ERROR: no $(FLOW_RESULTS)/1_2_yosys.v"; exit 1; }
	@sed -f tests/cases/no_256x128_stray_macro.sed $(FLOW_RESULTS)/1_2_yosys.v \
		> $(CHECK_WORK)/no_256x128_bad/1_2_yosys.v
	@if timeout 600 tclsh scripts/no_256x128.tcl $(NO_256X128_ROOTS) $(CHECK_WORK)/no_256x128_bad \
		> $(CHECK_WORK)/no_256x128_bad/check.log 2>&1; then \
		echo "ERROR: check-no-256x128 passed a netlist with fakeram_256x128"; exit 1; fi
	@grep -q 'no_256x128_bad/1_2_yosys.v' $(CHECK_WORK)/no_256x128_bad/check.log || \
		{ echo "ERROR: check-no-256x128 failed for another reason," \
			"see $(CHECK_WORK)/no_256x128_bad/check.log"; exit 1; }
	@grep -E '^FAIL|^NO 256x128' $(CHECK_WORK)/no_256x128_bad/check.log
	@echo "check-no-256x128 rejects the stray macro as expected"

# DROP ON THE REQUIREMENTS' MACRO POWER
# OpenROAD's own analysis of the final database with sign-off's instance
# power and bump sources, once as sign-off counts the macros and once with
# the requirements' figure alone. It reports and judges no limit.
IR_MACRO_WORK := build/ir_macro_power

.PHONY: ir-macro-power
ir-macro-power:
	@mkdir -p $(IR_MACRO_WORK)
	@IR_ODB=$(FINAL_ODB) IR_INSTANCE_POWER=build/signoff/full/power/instances.tsv \
		IR_BUMPS=$(FLOW_WORK)/bumps.toml IR_CONFIG=$(SIGNOFF_CONFIG) IR_WORK=$(IR_MACRO_WORK) \
		timeout 1200 $(CHECK_OPENROAD) scripts/ir_macro_power.tcl > $(IR_MACRO_WORK)/ir_macro_power.log 2>&1; \
		status=$$?; grep -E '^ir_macro_power|^\[ERROR|^Error' $(IR_MACRO_WORK)/ir_macro_power.log; exit $$status
