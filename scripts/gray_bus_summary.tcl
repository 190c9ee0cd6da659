# Gray pointer bus table

lassign $argv part_dir report
set max_delay 700.0
set max_spread 150.0
set expected 144
set faults {}
set rows {}
set failing 0

# Read both corners' crossings
foreach corner {slow fast} {
  set part $part_dir/gray_bus.$corner.txt
  if {![file readable $part]} {
    lappend faults "no result at the $corner corner ($part)"
    continue
  }
  set stream [open $part]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set crossings 0
  set number {\d+(?:\.\d+)?}
  foreach line $lines {
    if {![regexp "^$corner (\\S+) (\\d+) (\\S+) (\\S+) ($number) ($number)$" $line -> bus bits launch capture delay spread]} {
      lappend faults "unparsed line in $part: $line"
      continue
    }
    incr crossings
    set ok [expr {$delay <= $max_delay && $spread <= $max_spread}]
    if {!$ok} {
      incr failing
    }
    lappend rows [list $bus $bits "$launch to $capture" $corner $delay $spread [expr {$ok ? "pass" : "FAIL"}]]
  }
  if {$crossings != $expected} {
    lappend faults "$part has $crossings crossings instead of $expected"
  }
}

# Write the table
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set lines {}
  foreach row [linsert $rows 0 $header] {
    lappend lines [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]
  }
  return [join $lines "\n"]
}
set stream [open $report w]
puts $stream "Gray pointer buses of llr_top, written by scripts/gray_bus_summary.tcl"
puts $stream "Delay is from the launching register's clock pin to the first synchronizer stage, so the launch clock"
puts $stream [format "latency is left out. Limits: %.0f ps delay, %.0f ps spread between the bits of one bus.\n" $max_delay $max_spread]
puts $stream [table {instance bits crossing corner "max delay (ps)" "spread (ps)" result} $rows]
if {[llength $faults]} {
  puts $stream "\n[llength $faults] faults:"
  foreach fault $faults {
    puts $stream "  $fault"
  }
}
close $stream
puts "Wrote $report"

# Name the worst crossings and give the verdict
set worst_delay [lindex [lsort -real -decreasing -index 4 $rows] 0]
set worst_spread [lindex [lsort -real -decreasing -index 5 $rows] 0]
if {[llength $rows]} {
  puts "Largest delay [lindex $worst_delay 4] ps at [lindex $worst_delay 0] ([lindex $worst_delay 3])"
  puts "Largest spread [lindex $worst_spread 5] ps at [lindex $worst_spread 0] ([lindex $worst_spread 3])"
}
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
if {$failing || [llength $faults]} {
  puts "FAIL check-gray-bus $failing crossings over a limit, [llength $faults] faults, see $report"
  exit 1
}
puts "pass check-gray-bus [llength $rows] crossings within $max_delay ps and $max_spread ps"
