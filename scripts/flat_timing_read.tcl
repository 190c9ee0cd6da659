# Flat design for OpenSTA

source [file dirname [info script]]/../flow/setup.tcl

# Check the inputs
set top_netlist $::env(TOP_NETLIST)
set partition_netlist $::env(PARTITION_NETLIST)
set top_spef $::env(TOP_SPEF)
set partition_spef $::env(PARTITION_SPEF)
set mode $::env(MODE)
set sdc $::env(SDC)
foreach path [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}
set partitions {}
for {set channel 0} {$channel < 8} {incr channel} {
  lappend partitions u_channel_$channel
}

# Read one corner's Liberty
# Each session reads a single corner, since some fast cells have arcs that the slow ones lack.
set corner $::env(CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
puts "Reading the $corner Liberty"
foreach lib [concat $cell_libs($kit_corner) $macro_libs] {
  read_liberty $lib
}

# Link the top with the partition's netlist under each instance
puts "Reading $partition_netlist and $top_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design llr_top
foreach name $partitions {
  set cell [get_cells -quiet $name]
  if {![llength $cell] || [get_property $cell ref_name] ne "llr_channel"} {
    error "$name is not an instance of llr_channel"
  }
}

# Read each level's parasitics, the partition's once per instance
puts "Reading $top_spef and $partition_spef"
read_spef $top_spef
foreach name $partitions {
  read_spef -path $name $partition_spef
}

# Find the nets left without parasitics
# An unused input port or a tie cell without a load has no wire to extract, so its driver is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set dangling 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} continue
  set name [string trim $line]
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unparsed annotation line: $line"
  }
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    incr dangling
    continue
  }
  lappend unannotated $name
}
puts "Parasitics: [llength $unannotated] driven nets without them, $dangling drivers without a load left out"
if {[llength $unannotated]} {
  error "[llength $unannotated] nets are not annotated, the first: [lrange $unannotated 0 4]"
}

# Read the mode's constraints with propagated clocks
# With clock_tree_built set, the constraints place the port budgets at the mean clock arrival, as the flow
# does after the tree. That takes minutes, so a caller that times no port can set ideal_port_budgets.
puts "Reading $sdc"
set ::clock_tree_built [expr {![info exists ideal_port_budgets] || !$ideal_port_budgets}]
# OpenSTA passes no edge through a clock gate whose enable is held at 1, so the top's scan_mode, which
# enables the gates in front of the partitions' clock pins, stays free, and the partitions' own clock
# muxes are held as the mode holds them.
set ::scan_mode_free 1
read_sdc $sdc
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_pins u_channel_*/scan_mode]
set_propagated_clock [all_clocks]

# Bound the partition's crossings by clock pair
# OpenSTA applies no constraints per hierarchy level, so the partition's crossing exceptions are repeated
# here with the top's clock names.
if {$mode eq "func"} {
  set crossings {}
  for {set channel 0} {$channel < 8} {incr channel} {
    lappend crossings core_clk tx_clk_$channel
    for {set lane 0} {$lane < 8} {incr lane} {
      lappend crossings core_clk rx_clk_[expr {8 * $channel + $lane}]
    }
  }
  lappend crossings core_clk ring_clk
  foreach {first second} $crossings {
    foreach {from to} [list $first $second $second $first] {
      # Asynchronous pair: the synchronizer takes the timing, the path only needs a bound.
      set_max_delay 700.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      # Asynchronous pair: no hold relation exists between the two clocks.
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }

  # Scan inputs between unrelated clocks
  # A partition's chains pass from one clock's registers to another's through lockup latches. scan_en
  # holds every scan flop on its functional input in this mode, so those links carry nothing, and the
  # partition's own sign-off never sees them with the top's clock arrivals (run T15: ring_clk lockups
  # into lane registers at -263.9 ps).
  set scan_clocks [get_clocks {ring_clk tx_clk_* rx_clk_*}]
  foreach clock $scan_clocks {
    set scan_inputs [get_pins -quiet -of_objects [all_registers -clock $clock -cells] -filter "lib_pin_name == SI"]
    set others [lmap other $scan_clocks {expr {[get_name $other] eq [get_name $clock] ? [continue] : $other}}]
    if {[llength $scan_inputs]} {
      # Asynchronous pair, scan link only: no data passes in the functional mode.
      set_false_path -from $others -to $scan_inputs
    }
  }
}
