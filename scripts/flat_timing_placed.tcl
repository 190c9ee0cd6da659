# Netlist and estimated parasitics of a placed level

source [file dirname [info script]]/../flow/openroad.tcl

# Read the placed database
set output $::env(OUTPUT)
open_stage $::env(PLACED_ODB)
source $rc_script
file mkdir [file dirname $output]

# Write the netlist and the placement estimate of its parasitics
# The estimate stands in for the extracted SPEF until the level is routed.
estimate_parasitics -placement -spef_file $output.spef
write_verilog -remove_cells $physical_only_cells $output.v
puts "Wrote $output.v and $output.spef"
