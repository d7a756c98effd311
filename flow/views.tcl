# One session for each corner, since with several corners loaded the fast
# view takes the slow clock to output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
# Functional constraints on the built tree, with the test controls held at 0
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner $::env(CORNERS)
set views $::env(WORK_HOME)/views

# The timing model would count the clock ports' driving cell into every
# arc, so the clock ports are driven ideally here.
set_drive 0 [get_ports {clk rp_clk}]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/risk_gate_$corner.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/risk_gate.lef
}
