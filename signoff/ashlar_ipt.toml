# Translator top level sign-off
# The supply feed points are generated from the power grid (scripts/power_sources.py)
include = ["signoff/ashlar_ipt.limits.toml", "signoff/ashlar_ipt.sources.toml"]
design = "design.json"
related_clocks = [["mclk", "fclk"]]
# The flat top holds about 210,000 cells, eleven times the partition, whose power check alone took
# 26 minutes: every tool of the run gets four times its time-out
patience = 4

# The partition's final views, unless given with -D port_views=...
[vars]
port_views = "build/ashlar_port/views"

[files]
synth = "build/ashlar_ipt/synth.v"
odb = "build/ashlar_ipt/final.odb"
gds = "build/ashlar_ipt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ashlar_ipt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ashlar_ipt_shift.sdc"]

# Scan outputs in functional mode
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tests/models/fakeram7_2048x39.sv"]

# Hardened port partition, from its own build
[[macro]]
name = "ashlar_port"
lef = "$port_views/ashlar_port.lef"
gds = "build/ashlar_port/final.gds"
lib = { SS = "$port_views/ashlar_port_SS.lib", TT = "$port_views/ashlar_port_TT.lib", FF = "$port_views/ashlar_port_FF.lib" }
report = "build/signoff/ashlar_port/report.json"

# mclk reset
[[crossing]]
scheme = "reset"
from = ["mrst_n"]
modes = ["func"]
reason = "the raw mclk reset pin, synchronized on mclk before use"

# Host-link resets
[[crossing]]
scheme = "other"
from = ["host0_rst_n", "host1_rst_n", "host2_rst_n", "host3_rst_n", "host4_rst_n", "host5_rst_n", "host6_rst_n", "host7_rst_n"]
reason = "each raw host-link reset passes straight to its partition, which synchronizes it on pclk and signs off that crossing"

# Scan and lockup latches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the top's chains and lockup latches are inserted by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the AHB-Lite registers are 32-bit words, so the byte offset haddr[1:0] is not decoded; a transfer is active on htrans[1] alone, since sequential and non-sequential transfers are handled alike; the widest register field is the 29-bit key, so hwdata[31:29] is not stored"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latches where a chain passes between fclk and mclk flops"

[power]
workload = "test=workload"
