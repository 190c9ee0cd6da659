include = ["signoff/llr_top.limits.toml", "signoff/llr_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/llr_top/synth.v"
odb = "build/llr_top/final.odb"
gds = "build/llr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "llr_channel"
lef = "build/llr_channel/views/llr_channel.lef"
gds = "build/llr_channel/final.gds"
lib = { slow = "build/llr_channel/views/llr_channel_slow.lib", typical = "build/llr_channel/views/llr_channel_typical.lib", fast = "build/llr_channel/views/llr_channel_fast.lib" }

# The ring reset is synchronous to ring_clk, with the timing of ring_in_valid
[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains start and end on core_clk flops; the ports carry nothing in the functional mode, so the outside keeps 100 ps
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# Clock domain crossings of the top's own logic (specification, section Resets)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous assertion, released through the top's reset synchronizer and each column's behind it"
