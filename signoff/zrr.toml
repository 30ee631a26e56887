include = "signoff/zrr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/zrr.v"
odb = "build/flow/final/zrr.odb"
gds = "build/flow/final/zrr.gds"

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
