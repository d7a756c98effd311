include = ["signoff/risk_gate.limits.toml", "signoff/risk_gate.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/risk_gate/base/1_2_yosys.v"
odb = "build/flow/results/asap7/risk_gate/base/6_final.odb"
gds = "build/flow/results/asap7/risk_gate/base/6_final.gds"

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
reason = "request word, loaded only at the edge that raises the request level and never in reset, so held while the core can take it, and captured under the synchronized request"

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
