include = "signoff/llr_channel.limits.toml"
design = "designs/llr_channel.json"

[files]
synth = "build/llr_channel/synth.v"
odb = "build/llr_channel/final.odb"
gds = "build/llr_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_channel.shift.sdc"]

# Port budgets of the partition, derived in the specification (section Partition budgets)

# Buses to and from the top: registered at both pins, 30% of the core period on this side
[[timing.port]]
name = "txq_*"
modes = ["func"]
input_ns = [0.0, 0.622]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "errlog_*"
modes = ["func"]
input_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bank_*"
modes = ["func"]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "replay_*"
modes = ["func"]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rxq_*"
modes = ["func"]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "acked_*"
modes = ["func"]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "link_up"
modes = ["func"]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# PHY receive: data launched 420 ps after its lane clock at the pin
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.420, 0.420]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# PHY transmit
[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Ring, as at the top
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The ring reset is synchronous to ring_clk, with the timing of ring_in_valid
[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains start and end on core_clk flops, so in the functional mode they are timed like the scheduler ports
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and test controls
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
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

# The top's macros, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
