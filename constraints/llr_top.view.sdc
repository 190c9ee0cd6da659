# Top level, timing view for both modes of the chip

# Functional clocks and interfaces, with the scan controls left free
set ::timing_view 1
source [file dirname [info script]]/llr_top.func.sdc

# scan_clk
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Every clock mux passes either scan_clk or its functional clock, never both.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk rx_clk_* tx_clk_* ring_clk}]

# The partitions take scan_clk at their own scan_clk pins, and their clock muxes deselect core_clk in scan
# mode, so the scan_clk that reaches their core_clk pins through the top's clock mux clocks nothing.
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] [get_pins u_channel_*/core_clk]
