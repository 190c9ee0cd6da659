# Top level, functional mode

set core_period 888.9
set lane_period 1000.0
set tx_period 1000.0
set ring_period 5000.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Lane clocks, one per lane of every channel
for {set lane 0} {$lane < 64} {incr lane} {
  create_clock -name rx_clk_$lane -period $lane_period [get_ports rx_clk_$lane]
}
set_clock_uncertainty -setup 30.0 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 8.0 [get_clocks rx_clk_*]

# Transmit clocks, one per channel
for {set channel 0} {$channel < 8} {incr channel} {
  create_clock -name tx_clk_$channel -period $tx_period [get_ports tx_clk_$channel]
}
set_clock_uncertainty -setup 30.0 [get_clocks tx_clk_*]
set_clock_uncertainty -hold 8.0 [get_clocks tx_clk_*]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# Scan controls
# OpenSTA passes no clock edge through a clock gate whose enable is held at 1, and scan_mode enables the
# gates in front of the partitions' clock pins. The flow's own sessions therefore set ::scan_mode_free and
# leave it free, with only core_clk defined, so the clock mux passes core_clk alone there. Every other
# reader holds it as the mode has it.
if {![info exists ::scan_mode_free] || !$::scan_mode_free} {
  # Every clock mux passes its functional clock, and the partitions' scan_clk pins are held low.
  set_case_analysis 0 [get_ports scan_mode]
}
# The flow's own sessions set ::scan_en_free, so that repair buffers the enable and mends hold along the
# chains in the same pass. Every other reader holds it as the mode has it.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # Shift is off in the functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The kit's SRAM and register file views are typical only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46 */fakeregfile_128x64}]
# The kit's SRAM and register file views are typical only, so they get twice the derate.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46 */fakeregfile_128x64}]

# Drivers and loads
# The timing view is written without drivers, which would otherwise be counted into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk_* tx_clk_* ring_clk}]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Scheduler interface, north edge
set core_outside [at_mean_arrival core_clk]
set scheduler_inputs [get_ports {sched_tx_valid[*] sched_tx_data[*] sched_rx_ready[*]}]
set scheduler_outputs [get_ports {sched_tx_ready[*] sched_rx_valid[*] sched_rx_data[*]
  sched_tag_free_valid[*] sched_tag_free_tag[*] sched_link_up[*]}]
set_input_delay {*}$core_outside -max 400.0 $scheduler_inputs
set_input_delay {*}$core_outside -min 0.0 $scheduler_inputs
set_output_delay {*}$core_outside -max 400.0 $scheduler_outputs
set_output_delay {*}$core_outside -min 0.0 $scheduler_outputs

# scan_mode in the flow's own sessions, where it stays free
if {[info exists ::scan_mode_free] && $::scan_mode_free} {
  # scan_mode is static in each mode, so its paths into the clock gates, the reset synchronizers and the
  # port gating need no repair; with an input delay, hold repair strung buffers on the scan_mode net (run T10).
  set_false_path -from [get_ports scan_mode]
  # With scan_mode free, the partitions' chain outputs would pass the scan_mode gates to scan_out[15:0];
  # every mode that sign-off times holds those ports low or times them on scan_clk, so repair leaves them
  # alone (run T14 spent its repair after the tree on them).
  set_false_path -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15]}]
}

# Scan ports, idle in this mode
# Every chain starts and ends on core_clk flops. The ports carry nothing in this mode and the
# partitions' chains run up to 500 um to the west edge, so the outside keeps only 100 ps.
set_input_delay {*}$core_outside -max 100.0 [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 100.0 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[*]]

# PHY receive, launched 420 ps after the lane clock at the pin
for {set lane 0} {$lane < 64} {incr lane} {
  set lane_bits {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend lane_bits phy_rx_data\[$bit\]
  }
  set_input_delay -clock rx_clk_$lane -max 420.0 [get_ports $lane_bits]
  set_input_delay -clock rx_clk_$lane -min 420.0 [get_ports $lane_bits]
}

# PHY transmit
for {set channel 0} {$channel < 8} {incr channel} {
  set channel_bits {}
  for {set bit [expr {128 * $channel}]} {$bit < 128 * ($channel + 1)} {incr bit} {
    lappend channel_bits phy_tx_data\[$bit\]
  }
  set tx_outside [at_mean_arrival tx_clk_$channel]
  set_output_delay {*}$tx_outside -max 400.0 [get_ports $channel_bits]
  set_output_delay {*}$tx_outside -min 0.0 [get_ports $channel_bits]
}

# Configuration ring, in on the west edge and out on the east edge; ring_rst_n comes with ring_in_valid
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2500.0 [get_ports {ring_in_data[*] ring_in_valid ring_rst_n}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid ring_rst_n}]
set_output_delay {*}$ring_outside -max 2500.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Asynchronous resets
set reset_ports [get_ports {core_rst_n rx_rst_n_* tx_rst_n_*}]
# Asynchronous reset inputs: the reset synchronizers take the release timing.
set_max_delay 700.0 -from $reset_ports
# Asynchronous reset inputs: no hold relation to any clock.
set_false_path -hold -from $reset_ports
