# Gray pointer buses of one corner

# Read the flat design
# No pointer path touches a port, so the port budgets may stay at the ideal clock edge.
set ideal_port_budgets 1
source [file dirname [info script]]/flat_timing_read.tcl
set part_file $::env(PART_FILE)
file delete $part_file

# Find the synchronizers with more than one first-stage register
puts "Finding the synchronizer buses"
set buses {}
foreach cell [get_cells -hierarchical *u_sync_*stage1*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*/u_sync_[^/]+)/stage1(?:\[(\d+)\])?} $name -> bus bit]} continue
  dict lappend buses $bus [get_pins $name/D]
}
set buses [dict filter $buses script {bus pins} {expr {[llength $pins] > 1}}]
# Each partition holds two pointer buses per lane and two in its transmit FIFO.
set expected [expr {8 * (8 * 2 + 2)}]
puts "Found [dict size $buses] Gray buses, $expected expected"
if {[dict size $buses] != $expected} {
  error "found [dict size $buses] Gray buses instead of $expected"
}

# Measure each bit from its launching register's clock pin, and the spread of each bus
set rows {}
dict for {bus pins} $buses {
  set delays {}
  set launch {}
  set capture {}
  foreach pin $pins {
    # Keep the paths from another clock, since the synchronizer's clear reaches the same pin
    # Reading a pin's arrival may retime and free the paths found, so the launching registers are
    # measured only once every path of the bit has been read.
    set crossings {}
    foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 50 -endpoint_path_count 50] {
      set from [get_property $path_end startpoint_clock]
      set to [get_property $path_end endpoint_clock]
      if {$from in {"" NULL} || $to in {"" NULL}} continue
      set from [get_name $from]
      set to [get_name $to]
      if {$from eq $to} continue
      set points [get_property $path_end points]
      lappend crossings [list $from $to [get_property [lindex $points 0] pin] [$path_end is_path_delay] \
        [sta::time_sta_ui [$path_end data_arrival_time]]]
    }
    if {![llength $crossings]} {
      error "[get_full_name $pin] has no timed path from another clock"
    }

    # Measure from the launching register's clock pin
    # Every crossing is bounded by a maximum delay that ignores the clocks' latency (see the flat design's
    # reading), so its data arrival counts from the launching register's clock pin. The pin's own arrival
    # property is no measure of that: it is the latest of every clock edge that reaches the pin, and on
    # run T21's layout it gave the transmit FIFOs' write pointers -31.6 ps at FF.
    set delay ""
    foreach crossing $crossings {
      lassign $crossing from to start_pin bounded bit_delay
      if {!$bounded} {
        error "[get_full_name $pin] is reached from $from without the crossing's delay bound"
      }
      set clock_pins {}
      foreach other [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start_pin]] {
        if {[get_property $other is_register_clock]} {
          lappend clock_pins $other
        }
      }
      if {[llength $clock_pins] != 1} {
        error "[get_full_name $pin] is reached from [get_full_name $start_pin], which is no register output"
      }
      if {$delay eq "" || $bit_delay > $delay} {
        set delay $bit_delay
      }
      lappend launch $from
      lappend capture $to
    }
    lappend delays $delay
  }
  set launch [lsort -unique $launch]
  set capture [lsort -unique $capture]
  if {[llength $launch] != 1 || [llength $capture] != 1 || $launch eq $capture} {
    error "$bus is not a crossing between two clocks: $launch to $capture"
  }
  set latest [tcl::mathfunc::max {*}$delays]
  set spread [expr {$latest - [tcl::mathfunc::min {*}$delays]}]
  lappend rows [join [list $corner $bus [llength $pins] $launch $capture [format %.1f $latest] [format %.1f $spread]]]
  if {[llength $rows] % 18 == 0} {
    puts "Measured [llength $rows] buses"
  }
}

# Write this corner's part of the table
set stream [open $part_file w]
puts $stream [join $rows "\n"]
close $stream
puts "Wrote [llength $rows] crossings to $part_file"
