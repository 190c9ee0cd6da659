# Flat timing summary

lassign $argv part_dir report
set faults {}
set slack_rows {}
set tree_rows {}

# Read every session's part, each line either a slack or a clock tree line
foreach mode {func shift} {
  foreach corner {slow fast} {
    set part $part_dir/flat_timing.$mode.$corner.txt
    if {![file readable $part]} {
      lappend faults "no result of the $mode mode at the $corner corner ($part)"
      continue
    }
    set stream [open $part]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set slack_lines 0
    set tree_lines 0
    set number {-?\d+(?:\.\d+)?}
    foreach line $lines {
      if {[regexp "^slack $mode $corner (\\S+) ($number|none) ($number|none) (\\d+) (\\d+)$" $line -> clock setup hold setup_fails hold_fails]} {
        lappend slack_rows [list $mode $corner $clock $setup $hold "$setup_fails/$hold_fails"]
        incr slack_lines
        foreach check {setup hold} {
          if {[set $check] ne "none" && [set $check] < 0.0} {
            lappend faults "$clock $check slack [set $check] ps in the $mode mode at the $corner corner"
          }
        }
        if {$setup_fails || $hold_fails} {
          lappend faults "$clock has $setup_fails setup and $hold_fails hold endpoints failing in the $mode mode at the $corner corner"
        }
      } elseif {[regexp "^tree $mode $corner (\\S+) (\\d+) ($number) ($number) ($number) ($number)$" $line -> clock sinks skew insertion skew_limit insertion_limit]} {
        set ok [expr {$skew <= $skew_limit && $insertion <= $insertion_limit}]
        lappend tree_rows [list $corner $clock $sinks $skew $insertion "$skew_limit/$insertion_limit" [expr {$ok ? "pass" : "FAIL"}]]
        incr tree_lines
        if {!$ok} {
          lappend faults "$clock skew $skew ps, insertion $insertion ps at the $corner corner"
        }
      } else {
        lappend faults "unparsed line in $part: $line"
      }
    }
    if {!$slack_lines || ($mode eq "func" && !$tree_lines)} {
      lappend faults "$part lacks its slack or clock tree lines"
    }
  }
}

# Write the tables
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
puts $stream "Flat timing of llr_top with its eight partitions, written by scripts/flat_timing_summary.tcl\n"
puts $stream [table {mode corner clock "setup WNS (ps)" "hold WNS (ps)" "failing endpoints (setup/hold)"} $slack_rows]
puts $stream "\nClock trees from the clock pin, functional mode\n"
puts $stream [table {corner clock sinks "skew (ps)" "insertion (ps)" "limits (ps)" result} $tree_rows]
if {[llength $faults]} {
  puts $stream "\n[llength $faults] faults:"
  foreach fault $faults {
    puts $stream "  $fault"
  }
}
close $stream
puts "Wrote $report"

# Give the verdict
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
if {[llength $faults]} {
  puts "FAIL check-flat-timing [llength $faults] faults, see $report"
  exit 1
}
puts "pass check-flat-timing [llength $slack_rows] clock and corner rows without a negative slack, [llength $tree_rows] clock trees within their limits"
