# Channel partition, scan shift mode

# scan_clk
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Every clock mux passes scan_clk in this mode.
set_case_analysis 1 [get_ports scan_mode]
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave the gated
# registers untimed. The flow's own sessions therefore set ::scan_en_free and time both inputs of every
# scan flop instead, and every other reader holds scan_en as the mode has it.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # Every scan flop takes SI and every clock gate is held open while shifting.
  set_case_analysis 1 [get_ports scan_en]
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
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_clk]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port against the tester's scan_clk
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 4000.0 $shift_inputs
set_input_delay {*}$scan_outside -min 0.0 $shift_inputs
set_output_delay {*}$scan_outside -max 4000.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
