# SLVT share per level

source [file dirname [info script]]/../flow/setup.tcl

set limit 25.0

# Link the top first, with the partition as a black box rather than flattened into it
set levels [list llr_top $::env(TOP_NETLIST) llr_channel $::env(PARTITION_NETLIST)]

# Read the cells
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}

# Count the standard cells of each level, leaving out physical cells, macros and the partitions
set failures 0
foreach {level netlist} $levels {
  if {![file readable $netlist]} {
    error "missing netlist $netlist"
  }
  puts "Reading $netlist"
  read_verilog $netlist
  link_design $level
  set total 0
  set slvt 0
  set unknown {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq "llr_channel" || $master in $macro_names} continue
    set physical 0
    foreach pattern $physical_only_cells {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {$physical} continue
    # A cell of no known kind, such as a module left in a hierarchical netlist, fails the count.
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      lappend unknown $master
      continue
    }
    incr total
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  if {[llength $unknown] || !$total} {
    puts "FAIL $level: [llength $unknown] cells of no known kind ([lrange [lsort -unique $unknown] 0 4]), $total standard cells"
    incr failures
    continue
  }
  set share [expr {100.0 * $slvt / $total}]
  set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s: %d SLVT of %d standard cells, %.1f%% (limit %.0f%%)" $verdict $level $slvt $total $share $limit]
}

if {$failures} {
  puts "FAIL check-slvt $failures of 2 levels over the limit or not counted"
  exit 1
}
puts [format "pass check-slvt both levels within %.0f%% SLVT" $limit]
