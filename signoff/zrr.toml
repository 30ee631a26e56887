include = "signoff/zrr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/zrr.v"
odb = "build/flow/finish/zrr.odb"
gds = "build/flow/finish/zrr.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zrr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrr_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before placement and the 16 chains are stitched by placement"

# POWER
[power]
workload = "test=workload"

# PORT DRIVERS AND LOADS
# A BUFx4 drives every input, and every output sees 5 fF (one BUFx4 input and
# about 20 um of M4/M5 wire), as the SDC sets.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN SHIFT PORT BUDGETS
# Shift mode keeps the functional budgets on the functional ports, and gives
# the scan ports half a core period on either side of the tester's edge.
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "sb_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "miss_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
