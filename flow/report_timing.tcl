# Timing report per clock and per unit

set report_dir $::env(BUILD_DIR)/reports
set prefix $report_dir/$::env(TIMING_REPORT)

# Unit of a pin: the first level of hierarchy below the block
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return (ports)
}

# Summarize setup per path group
set groups [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay} asynchronous}]
set summary [open $prefix.summary.txt w]
puts $summary [format "%-16s %10s %12s %9s" group "WNS (ps)" "TNS (ps)" failing]
set by_unit {}
foreach group $groups {
  # Each search frees the paths of the one before, so take the worst slack at once
  set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
  if {![llength $worst]} continue
  set wns [[lindex $worst 0] slack]
  set failing [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set slack [$path slack]
    set tns [expr {$tns + $slack}]
    set key [list $group [unit_of [[[$path path] start_path] pin]] [unit_of [$path pin]]]
    if {![dict exists $by_unit $key]} {
      dict set by_unit $key [list 0 $slack]
    }
    lassign [dict get $by_unit $key] count worst_slack
    dict set by_unit $key [list [incr count] [expr {min($worst_slack, $slack)}]]
  }
  puts $summary [format "%-16s %10.1f %12.1f %9d" $group [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $failing]]
}
close $summary

# Failing endpoints by start and end unit
set units [open $prefix.units.txt w]
puts $units [format "%-16s %-28s %-28s %9s %10s" group from to endpoints "WNS (ps)"]
foreach entry [lsort -real -index 4 [lmap {key value} $by_unit {list {*}$key {*}$value}]] {
  lassign $entry group from to count slack
  puts $units [format "%-16s %-28s %-28s %9d %10.1f" $group $from $to $count [sta::time_sta_ui $slack]]
}
close $units

# Worst paths in full
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $prefix.paths.txt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $prefix.paths.txt
puts [exec cat $prefix.summary.txt]
