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

# Buses to and from the top: registered at both pins, 35% of the core period (311 ps) on this side
[[timing.port]]
name = "txq_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "errlog_*"
modes = ["func"]
input_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bank_*"
modes = ["func"]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "replay_*"
modes = ["func"]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rxq_*"
modes = ["func"]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "acked_*"
modes = ["func"]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "link_up"
modes = ["func"]
output_ns = [0.0, 0.578]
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

# PHY transmit: against tx_clk at the pin, as at the top, where no register takes tx_clk
[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [0.0, 0.450]
against = "pin"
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
input_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.578]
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

[[allow]]
what = "unread_input"
names = ["txq_data[0]", "txq_data[1]", "txq_data[2]", "txq_data[3]", "txq_data[4]", "txq_data[5]", "txq_data[6]", "txq_data[7]", "txq_data[8]", "txq_data[9]", "txq_data[10]", "txq_data[11]", "txq_data[12]", "txq_data[13]", "txq_data[14]", "txq_data[15]", "txq_data[24]", "txq_data[25]", "txq_data[26]", "txq_data[27]", "txq_data[28]", "txq_data[29]", "txq_data[30]", "txq_data[31]"]
reason = "the top sends zero in the acknowledge and CRC fields, which the framer fills in (interface, section Ports of llr_channel)"

[[allow]]
what = "constant_output"
names = ["bank_data[9]", "bank_data[14]"]
reason = "bits 15:0 of a stored frame are zero or a training word, whose mark bytes 0xBC and 0xBD hold both bits at 0"

# Clock domain crossings (specification, section Clocks and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.read_gray", "g_lane[*].u_lane.write_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
gated_by = ["lane_hold", "tx_hold", "rx_rst_n", "tx_rst_n"]
reason = "Gray pointers of the elastic buffers and the transmit FIFO, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.overflow_level"]
gated_by = ["lane_hold", "rx_rst_n"]
reason = "the overflow level of each lane, held until the core side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_seen", "u_ring.request_toggle"]
gated_by = ["u_ring.ring_reset_registered_n"]
reason = "toggle handshake between the ring node and the core side"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.g_slot[*].stored_word", "u_tx_fifo.g_slot[*].stored_data"]
reason = "buffer and FIFO words, read only where the synchronized pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_address", "u_ring.request_write", "u_ring.request_data", "u_ring.response_data"]
reason = "ring request and answer, held from the toggle until the other side answers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n", "lane_hold", "tx_hold", "u_ring.ring_reset_registered_n", "u_reset_sync_core.stage2"]
reason = "asynchronous assertion, released through a reset synchronizer in each domain (specification, section Resets)"
