# Synthesis

yosys -import
source [file dirname [info script]]/setup.tcl

set design $::env(DESIGN)
set output $::env(OUTPUT)
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# Read kit cells and macros as black boxes
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL, keeping every instance as its own module
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Keep units and wrappers, dissolve everything below them
foreach module $::env(SYNTH_KEEP) {
  select -assert-any [string cat $module {$*}]
  setattr -mod -set keep_hierarchy 1 [string cat $module {$*}]
}
flatten
synth -top $design -noabc

# Name every flop after the register it holds
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge

# Map flops to the primary flavour
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib(SS) {*}$dont_use_args
opt

# Map logic
set constraint_file $report_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_R"
puts $stream "set_load 3.898"
close $stream
set liberty_args {}
foreach lib $cell_libs(SS) {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $::env(ABC_PERIOD_PS) {*}$liberty_args {*}$dont_use_args -constr $constraint_file
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Instantiate black boxes without parameters, which the netlist readers of the later stages refuse
foreach module $::env(SYNTH_BLACKBOX) {
  set names [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]]
  foreach {match name} $names {
    setparam -unset $name t:$module
  }
}

# Check and report
check -assert -mapped
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat -top $design {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $output

# Count cells over the flattened netlist
design -save mapped
flatten
set classes {all t:* buffers t:BUF* ties t:TIE* flops t:DFF* macros t:fake* \
  rvt t:*_ASAP7_75t_R lvt t:*_ASAP7_75t_L slvt t:*_ASAP7_75t_SL}
foreach {class pattern} $classes {
  regexp {(\d+) objects} [tee -q -s result.string select -count $pattern] -> count($class)
}
design -load mapped
set logic [expr {$count(all) - $count(buffers) - $count(ties)}]
set counts [open $report_dir/synth_cells.txt w]
puts $counts [format "%-22s %8d" "cells" $count(all)]
puts $counts [format "%-22s %8d" "logic cells" $logic]
puts $counts [format "%-22s %8d" "buffers" $count(buffers)]
puts $counts [format "%-22s %8d" "ties" $count(ties)]
puts $counts [format "%-22s %8d" "flops" $count(flops)]
puts $counts [format "%-22s %8d" "macros" $count(macros)]
foreach flavour {rvt lvt slvt} {
  puts $counts [format "%-22s %8d %5.1f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $count(all)}]]
}
close $counts
