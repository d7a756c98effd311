# Release 1.4: an order cancel is no longer rejected for its reserved bits,
# as a metal-only change on the routed database of release 1.3, made from two
# of its spare cells. The design, bench and synthesized netlist are the
# patched sources of release 1.4.
include = ["signoff/risk_gate.limits.toml", "signoff/risk_gate.bumps.toml"]
design = "eco/cancel_reserved/design.json"
patience = 4

[files]
synth = "build/eco/cancel_reserved/flow/results/asap7/risk_gate/cancel/1_2_yosys.v"
odb = "build/eco/cancel_reserved/flow/results/asap7/risk_gate/cancel/6_final.odb"
gds = "build/eco/cancel_reserved/flow/results/asap7/risk_gate/cancel/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# In shift every port is driven and strobed by the tester at 4 ns of the 10 ns cycle.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The chains are idle in func but stay timed, at 40% of their clock as in shift.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into nine chains after global placement"

# FIELDS THAT THE INTERFACE FIXES
[[allow]]
what = "constant_output"
names = ["cx_data[25]", "cx_data[26]", "cx_data[27]", "cx_data[28]", "cx_data[29]", "cx_data[30]", "cx_data[31]"]
reason = "bits 31:25 of the mass cancel are zero by the interface"

[[allow]]
what = "constant_output"
names = ["vd_data[63]"]
reason = "bit 63 of the verdict is zero by the interface"

[[allow]]
what = "constant_output"
names = ["vd_data[36]"]
reason = "reason codes run from 0 to 7, so the top bit of the 4-bit reason field is zero"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.cross_request"]
reason = "register port request level, synchronized into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.core_ack"]
reason = "core acknowledge level, synchronized into the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_arbiter.init_done"]
reason = "core-ready level, synchronized into the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.core_idle"]
reason = "core-idle level, synchronized into the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regport.cross_write", "u_regport.cross_address", "u_regport.cross_write_data"]
reason = "request word, held while the request level is high and captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.core_read_data"]
reason = "read word, held while the acknowledge is high and captured under the synchronized acknowledge"

# Crossings are not searched in shift, where every flop shifts, so the resets have no
# entry for that mode.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
modes = ["func"]
reason = "each reset enters the reset synchronizer of its own domain"

# POWER
# The bump sources come from signoff/risk_gate.bumps.toml, a committed copy of the flow's bump map
[[rebuilt]]
committed = "signoff/risk_gate.bumps.toml"
built = "build/flow/bumps.toml"

[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_256x32 = 0.9
macro_mw.fakeram7_64x28 = 0.197

# CORE AT RTL FREEZE
# The locked limits hold the die of 194.400 x 162.000 um. The core of 190.080 x 157.680 um
# inside it is held here.
[[goal]]
figure = "core_area_um2"
max = 29972

# THE FIX AGAINST RELEASE 1.3
# The start is the routed database of release 1.3 as make rebuilds it. Only
# wiring below V4 may change: no cell is added, removed, moved or resized,
# the fill stays, and the clock tree is untouched.
[frozen]
start = "build/eco/spare_cells/flow/results/asap7/risk_gate/spares/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only fix from spare cells, with every mask from V4 up held"

# Six nets change their pins: the two taps, the two tie nets and the two
# new nets. At most 20 more may be released by the router's violations.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "clock_skew_ns"
max = 0.050

[[goal]]
figure = "ir_drop_pct"
max = 2.0
