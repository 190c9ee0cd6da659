# Extraction, timing and the final views of the layout

source [file dirname [info script]]/openroad.tcl

# The ECO's database after the threshold-voltage swaps (a copy of it where the level has none)
open_stage $::env(BUILD_DIR)/9_slew_fix.odb
set ::clock_tree_built 1
set block_dir $::env(BUILD_DIR)
set report_dir $block_dir/reports

# Supply pins of the cells marked dont_touch, which global_connect skips
# The fishbone's trunk and tap buffers are marked when they are placed, before any global connection, and
# the top's sign-off found their 16 supply pins on no net (run T19n).
set tied 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
    set net [[ord::get_db_block] findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    if {$net eq "NULL"} {
      error "no supply net for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch 1
    incr tied
  }
}
puts "Tied $tied supply pins of cells marked dont_touch"

# Write the netlist without physical cells, the DEF for streaming and the database
# Extraction drops the router's patches, so the layout is written first.
write_verilog -remove_cells $physical_only_cells $block_dir/final.v
write_def $block_dir/final.def
save_stage $block_dir/final.odb

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/final.spef

# Report the routed timing at the slow corner, on the parasitics just written
# Without this, run T21's report read +80.9 ps on core_clk, where a session of its own on the same
# database and this SPEF read -18.2 ps, as sign-off did.
# The constraints follow the parasitics, so that the port budgets count from the register that sign-off
# takes as the mean (see the ECO).
read_spef $block_dir/final.spef
read_constraints func
set_propagated_clock [all_clocks]
set ::env(TIMING_REPORT) final_timing
source $flow_dir/report_timing.tcl
report_clock_skew -digits 1 > $report_dir/final_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area > $report_dir/final_area.txt

