# Netlist and estimated parasitics of a placed level

source [file dirname [info script]]/../flow/openroad.tcl

# Read the placed database
set output $::env(OUTPUT)
open_stage $::env(PLACED_ODB)
source $rc_script
# Take the clock nets at the tree's own layer, as the flow's tree and repair do: with the signal
# wires' resistance the estimate put the top's column registers near 850 ps instead of the flow's 470.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
file mkdir [file dirname $output]

# Write the netlist and the placement estimate of its parasitics
# The estimate stands in for the extracted SPEF until the level is routed.
estimate_parasitics -placement -spef_file $output.spef
write_verilog -remove_cells $physical_only_cells $output.v
puts "Wrote $output.v and $output.spef"
