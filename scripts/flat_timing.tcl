# Flat timing of one mode and corner

source [file dirname [info script]]/flat_timing_read.tcl
set part_file $::env(PART_FILE)
file delete $part_file
set rows {}

proc clock_name {path_end} {
  set clock [$path_end target_clk]
  if {$clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

# Collect the worst slack and the failing endpoints of each capture clock
# Recovery checks and bounded crossings share path groups across clocks, so every endpoint's own worst
# path is taken rather than each group's.
# Paths from an input port or to an output port are left to the top's sign-off, which counts their budgets
# from the mean clock arrival of the top's registers, as the blocks around it see them. Flat, the budgets
# count from the mean over the registers of both levels: on run T21's layout that mean was 534.6 ps at SS,
# the top's about 400 ps, and every one of the 744 setup misses that this check then read was a scheduler
# input.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set failing_pins {}
foreach {check delay} {setup max hold min} {
  puts "Timing $check at the $corner corner"
  set ends 0
  set port_ends 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port] || [[$path_end pin] is_top_level_port]} {
      incr port_ends
      continue
    }
    incr ends
    set clock [clock_name $path_end]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![info exists worst($check,$clock)] || $slack < $worst($check,$clock)} {
      set worst($check,$clock) $slack
    }
    if {$slack < 0.0} {
      dict set failing_pins $check $clock [$path_end pin] 1
    }
    if {$clock ni $clock_names} {
      lappend clock_names $clock
    }
  }
  puts "Timed $ends $check path ends between registers, and left $port_ends at ports to the top's sign-off"
  if {!$ends} {
    error "no $check path ends between registers"
  }
}
foreach clock $clock_names {
  set fields [list slack $mode $corner $clock]
  foreach check {setup hold} {
    lappend fields [expr {[info exists worst($check,$clock)] ? [format %.1f $worst($check,$clock)] : "none"}]
  }
  foreach check {setup hold} {
    lappend fields [expr {[dict exists $failing_pins $check $clock] ? [dict size [dict get $failing_pins $check $clock]] : 0}]
  }
  lappend rows $fields
}

# Measure the functional clock trees, from the clock pin to every register and macro clock pin
# OpenSTA keeps no arrival at a hierarchical pin. A lane clock is therefore measured from its pin on the
# top, which adds the top's short wire to the partition pin to its insertion delay. The derates of
# on-chip variation are taken off first, so that they do not widen the skew. The tool's own clock
# latency report is read rather than each clock pin's arrival property, which also carried arrivals
# other than the clock's own edge and put the top's column registers 405 ps late on run T15's global
# route.
proc clock_latency {name} {
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $name] -digits 1
  set text [sta::redirect_string_end]
  set section ""
  set latency ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^min\s+max$} $line] || [regexp {^-+$} $line] || $line eq "Clock $name"} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line]} {
      set section $line
    } elseif {[regexp {^([-0-9.]+)\s+([-0-9.]+) source latency$} $line]} {
    } elseif {[regexp {^[-0-9.]+\s+network latency \S+$} $line]} {
    } elseif {[regexp {^([-0-9.]+)\s+([-0-9.]+) latency$} $line -> earliest latest]} {
      if {$section eq "rise -> rise"} {
        set latency [list $earliest $latest]
      }
    } elseif {[regexp {^[-0-9.]+ skew$} $line]} {
    } else {
      error "unparsed clock latency line for $name: $line"
    }
  }
  if {$latency eq ""} {
    error "no rising clock latency of $name"
  }
  return $latency
}
if {$mode eq "func"} {
  puts "Measuring the clock trees at the $corner corner"
  unset_timing_derate
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[regexp {^(core_clk|tx_clk_\d+)$} $name]} {
      lassign {100.0 600.0} skew_limit insertion_limit
    } elseif {[regexp {^rx_clk_\d+$} $name]} {
      lassign {80.0 350.0} skew_limit insertion_limit
    } else {
      continue
    }
    set sinks [llength [all_registers -clock $name -clock_pins]]
    if {!$sinks} {
      error "$name reaches no register"
    }
    lassign [clock_latency $name] earliest latest
    lappend rows [list tree $mode $corner $name $sinks [format %.1f [expr {$latest - $earliest}]] \
      [format %.1f $latest] $skew_limit $insertion_limit]
  }
}

# Write this session's part of the summary
set stream [open $part_file w]
puts $stream [join $rows "\n"]
close $stream
puts "Wrote [llength $rows] lines to $part_file"
