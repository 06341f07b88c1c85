# Sign-off configuration of the hash join engine
include = "signoff/hje.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hje_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hje_shift.sdc"]

# Macros, with models that have the pins of their LEF
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Functional ports in scan shift
# The neighbours run on the same tester clock in shift, so each functional port keeps its functional budget.
[[timing.port]]
name = "s_key_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "m_match_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 0.400]

# Scan inserted after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are added after synthesis, and scan_out is tied low in the RTL"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock domain to another holds its data for half a cycle in a lockup latch clocked by the domain it leaves"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is synchronized by two flip-flops in its own domain and then acts synchronously"

[power]
workload = "test=workload"
