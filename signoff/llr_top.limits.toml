# Lebrija-LLR top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
# Static drop at the top; each partition takes 0.5% of the 3% per rail
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.7

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scheduler interface, north edge
[[timing.port]]
name = "sched_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# PHY receive, south edge: data launched 420 ps after its lane clock at the pin
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.420, 0.420]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# PHY transmit, south edge
[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Configuration ring, in on the west edge and out on the east edge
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

# Clocks, resets and test controls in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift, against the tester's scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Macro power for static IR drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_32x46 = 0.5

# Sustained throughput of the workload run, Gb/s per channel and direction
[[goal]]
figure = "bench_line_gbps"
min = 127.0

# Outline: eight partitions in one row with channels of 12 um at most, about 2.5:1
[[goal]]
figure = "die_area_um2"
max = 134000.0
