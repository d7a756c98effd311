LATENCY_WORK    ?= build/latency
LATENCY_RUN     ?= latency-01
LATENCY_THREADS := 3
# The design file whose RTL and bench the figure is taken from, and the routed netlist. A later
# release's figure passes its own design file, work folder and netlist (see its ECO's make file).
LATENCY_DESIGN  ?= design.json

# BENCH
# +trace and +ports print every transfer and the handshake levels at every clk edge.
LATENCY_PERIOD   = $(shell jq -r '.clocks[0].period_ns' $(LATENCY_DESIGN))
LATENCY_RTL      = $(shell jq -r '.files[]' $(LATENCY_DESIGN))
LATENCY_TB       = $(shell jq -r '.bench.files[]' $(LATENCY_DESIGN))
LATENCY_INC      = $(shell jq -r '.bench.inc[]' $(LATENCY_DESIGN))
LATENCY_MODELS  := scripts/icg_model.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
	tb/models/fakeram7_64x28.sv
LATENCY_SOURCES  = $(LATENCY_TB) $(wildcard $(addsuffix /*.svh,$(LATENCY_INC))) $(LATENCY_MODELS) $(LATENCY_DESIGN)
LATENCY_ARGS     = +trace +ports +period_ns=$(LATENCY_PERIOD)
LATENCY_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(LATENCY_THREADS) --threads 1 \
	-Wno-fatal -Wno-lint -Wno-style $(addprefix -I,$(LATENCY_INC)) --top-module risk_gate_tb -o bench

# NETLIST
# The routed netlist runs with cell models made from the slow Liberty of the platform copy and
# the same ICG and macro models. The kit's own Verilog models are built on UDP tables, which
# Verilator does not read, and the bench needs Verilator.
LATENCY_NETLIST   ?= $(FLOW_RESULTS)/6_final.v
LATENCY_CELLS     := $(LATENCY_WORK)/cells/asap7_cells.v
LATENCY_CELL_LIBS  = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
	$(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))

.PHONY: latency-figure latency-runs

latency-figure: latency-runs
	@python3 scripts/latency_figure.py --run "bench $(LATENCY_RUN)" --commit $$(git rev-parse --short HEAD) \
		--period $(LATENCY_PERIOD) \
		--rtl $(LATENCY_WORK)/rtl/workload.log --netlist $(LATENCY_WORK)/netlist/workload.log \
		--extra $(LATENCY_WORK)/rtl/backpressure.log \
		--svg $(LATENCY_WORK)/latency.svg --table $(LATENCY_WORK)/latency_table.rst

# A run passes when its log holds BENCH PASS, which latency_figure.py checks again.
define latency_run
	@echo "+test=$(1) on the $(2) bench"
	@timeout 600 $(LATENCY_WORK)/$(2)/obj/bench +test=$(1) $(LATENCY_ARGS) > $(LATENCY_WORK)/$(2)/$(1).log 2>&1 || \
		{ grep -m5 'BENCH FAIL' $(LATENCY_WORK)/$(2)/$(1).log; echo "ERROR: +test=$(1) failed on the $(2) bench"; exit 1; }
	@grep -E '^FIGURE|^BENCH|^[a-z_]+: [0-9]+ messages' $(LATENCY_WORK)/$(2)/$(1).log
endef

latency-runs: $(LATENCY_WORK)/rtl/obj/bench $(LATENCY_WORK)/netlist/obj/bench
	@test -n "$(LATENCY_PERIOD)" || { echo "ERROR: design.json gives no clock period"; exit 1; }
	$(call latency_run,workload,rtl)
	$(call latency_run,backpressure,rtl)
	$(call latency_run,workload,netlist)

$(LATENCY_WORK)/rtl/obj/bench: $(LATENCY_RTL) $(LATENCY_SOURCES)
	@rm -rf $(LATENCY_WORK)/rtl && mkdir -p $(LATENCY_WORK)/rtl
	@timeout 1200 $(LATENCY_VERILATOR) --Mdir $(LATENCY_WORK)/rtl/obj $(LATENCY_RTL) $(LATENCY_MODELS) \
		$(LATENCY_TB) > $(LATENCY_WORK)/rtl/build.log 2>&1 || \
		{ grep -m5 '%Error' $(LATENCY_WORK)/rtl/build.log; echo "ERROR: Verilator failed on the RTL bench"; exit 1; }

$(LATENCY_WORK)/netlist/obj/bench: $(LATENCY_NETLIST) $(LATENCY_CELLS) $(LATENCY_SOURCES)
	@test -f $(LATENCY_NETLIST) || { echo "ERROR: no netlist $(LATENCY_NETLIST)"; exit 1; }
	@rm -rf $(LATENCY_WORK)/netlist && mkdir -p $(LATENCY_WORK)/netlist
	@timeout 1800 $(LATENCY_VERILATOR) --Mdir $(LATENCY_WORK)/netlist/obj $(LATENCY_NETLIST) $(LATENCY_CELLS) \
		$(LATENCY_MODELS) $(LATENCY_TB) > $(LATENCY_WORK)/netlist/build.log 2>&1 || \
		{ grep -m5 '%Error' $(LATENCY_WORK)/netlist/build.log; echo "ERROR: Verilator failed on the netlist bench"; exit 1; }

$(LATENCY_CELLS):
	@mkdir -p $(dir $@)
	@libraries=$$(ls $(LATENCY_CELL_LIBS)) && test $$(echo "$$libraries" | wc -l) -eq 15 || \
		{ echo "ERROR: the platform copy lacks some of the 15 slow Liberty files"; exit 1; }
	@timeout 600 yosys -q -l $(dir $@)yosys.log -p "read_liberty -ignore_miss_func $$(echo $$(ls $(LATENCY_CELL_LIBS))); \
		write_verilog -noattr $@"
