# Repair, detailed placement and placed timing

source [file dirname [info script]]/openroad.tcl

open_stage $::env(BUILD_DIR)/4_place_global.odb
read_constraints func
source $rc_script
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $repair_dont_use

# Repair slew, capacitance and long wires
set before [instance_names]
estimate_parasitics -placement
buffer_every_port BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_$::env(CLOCK_VT)

# One tie cell beside each load, where TIE_SEPARATION is set
# Synthesis leaves one tie cell per module. At the top its low output ran across the die to the test
# enables of the partitions' clock gates, with 0.49 ns of slew at sign-off (run T15), and repair_design
# leaves constant nets alone.
if {[info exists ::env(TIE_SEPARATION)] && $::env(TIE_SEPARATION) ne ""} {
  foreach port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $port
  }
}

# Split each signal net of more than SPLIT_FANOUT loads into groups of loads side by side, each behind a
# buffer of its own, where SPLIT_FANOUT is set. Clock nets, nets at a port and nets at a hardened block or
# SRAM are left alone. The loads are grouped in order of x, then y, into equal groups of at most
# SPLIT_FANOUT, and each group's buffer stands at its loads' mean location. The kit's BUFx4 is the start;
# repair resizes it. Without -buffer_name, insert_buffer crashed in its naming.
if {[info exists ::env(SPLIT_FANOUT)] && $::env(SPLIT_FANOUT) ne ""} {
  set split_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]
  set split_nets 0
  set split_buffers 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] <= $::env(SPLIT_FANOUT) + 1} continue
    set loads {}
    set skip 0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {[sta::is_clock $pin] || [[[$db_pin getInst] getMaster] isBlock]} {
        set skip 1
        break
      }
      if {[get_property $pin direction] eq "input"} {
        lassign [$db_pin getAvgXY] found x y
        lappend loads [list $x $y $pin]
      }
    }
    set count [llength $loads]
    if {$skip || $count <= $::env(SPLIT_FANOUT)} continue
    set groups [expr {($count + $::env(SPLIT_FANOUT) - 1) / $::env(SPLIT_FANOUT)}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -real -index 0 [lsort -real -index 1 $loads]]
    for {set first 0} {$first < $count} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sx 0
      set sy 0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
      }
      insert_buffer -net [get_nets [$net getName]] -load_pins [lmap load $group {lindex $load 2}] \
        -buffer_cell $split_cell -buffer_name split_$split_buffers \
        -location [list [micron [expr {$sx / [llength $group]}]] [micron [expr {$sy / [llength $group]}]]]
      incr split_buffers
    }
    incr split_nets
  }
  puts "Split $split_nets nets of more than $::env(SPLIT_FANOUT) loads with $split_buffers buffers"
}

# Repair scan_mode's net too, which its case analysis hides from repair_design: unbuffered, it crossed the
# top with 3 ns of slew at the reset synchronizers and clock muxes
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -skip_last_gasp -max_utilization 80
}

# Put each new buffer that serves only one fenced region into that region
join_regions $before
global_connect

# Legalize
legalize
optimize_mirroring
check_placement -verbose

# Timing at the slow corner with ideal clocks and placement parasitics
estimate_parasitics -placement
set ::env(TIMING_REPORT) placed_timing
source $flow_dir/report_timing.tcl

save_stage $::env(BUILD_DIR)/5_place_detail.odb
