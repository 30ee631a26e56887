include = "signoff/zrr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/zrr.v"
odb = "build/flow/port_eco/zrr.odb"
gds = "build/flow/port_eco/zrr.gds"

# STAGES AFTER THE FINISHED BLOCK
# The trunk ECO redraws trunk wires and routes again the signal nets in
# their way, and the marker stage routes again the nets at any router
# marker that its own box confirms. Both leave the cells, their places and
# the supply layers as the finish stage wrote them. The pin buffer stage
# then adds a buffer beside each input pin whose port net exceeds its
# bound, on the sites of fillers, which the netlist shows as the new
# buffer and the port net's loads now driven by it.
[frozen]
start = "build/flow/finish/zrr.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["pin_buffer1", "u_mover.wire18447"]
reason = "the trunk ECO and the marker stage change only signal and trunk wires below M8; the pin buffer stage adds one buffer at the sb_rvalid pin on the sites of four fillers, driving the port net's one load, and routes only the two halves of that port net"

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

# CLOCK-DOMAIN CROSSINGS
# Every handshake bit between core_clk and fabric_clk enters a zrr_sync
# two-stage synchronizer, and every word crosses as held data under one of
# those handshakes.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_request", "u_cfg_sync.config_acknowledge", "u_cfg_sync.status_request", "u_cfg_sync.status_acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, each through a zrr_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["func"]
reason = "the asynchronous core reset is asserted and released through zrr_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_cfg_sync.u_fabric_reset_sync.first_stage"]
modes = ["func"]
reason = "HRESETn is synchronous to fabric_clk and reaches the core domain through a zrr_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.core_reset"]
to = ["u_cfg_sync.u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset state reaches the fabric domain through a zrr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held_arcache", "u_cfg_sync.held_arprot"]
to = ["u_cfg_sync.shadow_arcache", "u_cfg_sync.shadow_arprot"]
gated_by = ["u_cfg_sync.config_request"]
reason = "the configuration word is held in the fabric domain and loaded into the core shadow when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held_counts", "u_cfg_sync.held_events"]
to = ["u_cfg_sync.axi_errors", "u_cfg_sync.command_errors", "u_cfg_sync.crc_errors", "u_cfg_sync.hit_blocks", "u_cfg_sync.irq_events"]
gated_by = ["u_cfg_sync.status_request"]
reason = "counters and events are held in the core domain and loaded into the fabric copies when the synchronized status request rises"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["sb_araddr[0]", "sb_araddr[1]", "sb_araddr[2]", "sb_araddr[3]", "sb_araddr[4]", "sb_araddr[5]", "sb_araddr[6]", "sb_araddr[7]", "sb_araddr[8]", "sb_araddr[9]", "sb_araddr[10]", "sb_araddr[11]", "sb_arlen", "sb_arsize", "sb_arburst"]
reason = "every hit burst is one aligned 4 KiB INCR burst of 128 beats of 32 bytes, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word accesses are defined, htrans[1] alone tells a transfer from IDLE or BUSY, and CONTROL has no writable bit 3 or bits above 10"

[[allow]]
what = "unread_input"
names = ["sb_rresp[0]"]
reason = "SLVERR and DECERR both set bit 1, and OKAY and EXOKAY are treated alike"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "resets are synchronous and the clock gates take scan_en, so scan mode needs no logic in this block; the port stays for the chip's test controller"

# HAND-OFF VIEWS
# The committed text views are the ones that make views rebuilds from the
# finished block (make views_commit copies them).
[[rebuilt]]
committed = "views/zrr.lef"
built = "build/flow/views/zrr.lef"

[[rebuilt]]
committed = "views/zrr_*.lib"
built = "build/flow/views/zrr_*.lib"

[[rebuilt]]
committed = "views/zrr.sdc"
built = "build/flow/views/zrr.sdc"

[[rebuilt]]
committed = "views/zrr.scandef"
built = "build/flow/views/zrr.scandef"

[[rebuilt]]
committed = "views/dfm_rules.rpt"
built = "build/flow/views/dfm_rules.rpt"
