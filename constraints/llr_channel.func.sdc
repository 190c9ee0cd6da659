# Channel partition, functional mode

set core_period 888.9
set lane_period 1000.0
set tx_period 1000.0
set ring_period 5000.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Lane clocks
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk_$lane -period $lane_period [get_ports rx_clk_$lane]
}
set_clock_uncertainty -setup 30.0 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 8.0 [get_clocks rx_clk_*]

# tx_clk
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
set_clock_uncertainty -setup 30.0 [get_clocks tx_clk]
set_clock_uncertainty -hold 8.0 [get_clocks tx_clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# Scan controls
# Every clock mux passes its functional clock in this mode.
set_case_analysis 0 [get_ports scan_mode]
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

# Drivers and loads
# The timing view is written without drivers, which would otherwise be counted into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk_* tx_clk ring_clk}]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Scheduler-side buses, registered at both pins
# The top registers each bus at its own pin as well, so the partition keeps 35% of the period for its
# register, port buffer and wire to the pin, and the top's register, the channel wire and the top's side
# take 65%: 0.65 x 888.9 ps = 577.8 ps of input and output delay.
set core_outside [at_mean_arrival core_clk]
set core_budget [expr {0.65 * $core_period}]
set core_inputs [get_ports {txq_valid txq_replay txq_data[*] errlog_valid errlog_tag[*] errlog_beat[*] errlog_address[*]}]
set core_outputs [get_ports {txq_ready txq_replay_ready bank_valid bank_data[*] replay_valid replay_first[*] replay_last[*]
  rxq_valid rxq_duplicate rxq_data[*] acked_valid acked_seq[*] link_up}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Scan ports, idle in this mode
# Every chain starts and ends on core_clk flops, so the ports take the same budget as the buses.
set_input_delay {*}$core_outside -max $core_budget [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max $core_budget [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[*]]

# PHY receive, launched 420 ps after the lane clock at the pin
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_bits {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend lane_bits phy_rx_data\[$bit\]
  }
  set_input_delay -clock rx_clk_$lane -max 420.0 [get_ports $lane_bits]
  set_input_delay -clock rx_clk_$lane -min 420.0 [get_ports $lane_bits]
}

# PHY transmit, against tx_clk at the pin
# The PHY samples with tx_clk as it leaves the PHY, and the top has no tx_clk register, so its budget of
# 400 ps counts from the clock at the top's pin, and this partition's insertion delay counts against it. The
# partition takes 450 ps: the top's 400 and 50 ps for the top's buffer and wire from this pin to the die edge
# (specification, section Partition budgets).
set_output_delay -clock tx_clk -max 450.0 [get_ports phy_tx_data[*]]
set_output_delay -clock tx_clk -min 0.0 [get_ports phy_tx_data[*]]

# Configuration ring; ring_rst_n comes with ring_in_valid
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2500.0 [get_ports {ring_in_data[*] ring_in_valid ring_rst_n}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_valid ring_rst_n}]
set_output_delay {*}$ring_outside -max 2500.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Clock domain crossings
# Each crossing is a Gray pointer or handshake through a two-flop synchronizer, or data qualified by one,
# so its setup is bounded by the pointer budget and hold between unrelated clocks has no meaning.
set crossings {core_clk tx_clk core_clk ring_clk}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend crossings core_clk rx_clk_$lane
}
foreach {first second} $crossings {
  foreach {from to} [list $first $second $second $first] {
    # Asynchronous pair: the synchronizer takes the timing, the path only needs a bound.
    set_max_delay 700.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Asynchronous pair: no hold relation exists between the two clocks.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Asynchronous resets
# Each reset asserts at once and is released through a reset synchronizer, so only its delay is bounded.
set reset_ports [get_ports {core_rst_n rx_rst_n tx_rst_n}]
# Asynchronous reset inputs: the reset synchronizers take the release timing.
set_max_delay 700.0 -from $reset_ports
# Asynchronous reset inputs: no hold relation to any clock.
set_false_path -hold -from $reset_ports
