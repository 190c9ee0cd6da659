# Netlist from a placed database

source $::env(FLOW_DIR)/setup.tcl

# Read the physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  read_lef $::env(PARTITION_LEF)
}

# Write the placed netlist
read_db $::env(ODB)
write_verilog $::env(NETLIST)
puts "scan_shift: wrote $::env(NETLIST)"
exit
