# ============================================================================
# own_cell_models.tcl   ASAP7 cell models for the gate simulations
# ============================================================================

# tclsh own_cell_models.tcl OUTPUT
#
# The kit ships Verilog for its RVT cells alone. The netlists also use LVT
# and SLVT cells, whose function is the same, so each module is written
# again under the other two suffixes. The kit files are read at run time and
# the result stays in the build folder.

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh own_cell_models.tcl OUTPUT"
  exit 2
}
set output [lindex $argv 0]

set model_dir "$::env(FLOW_HOME)/platforms/asap7/verilog/stdcell"
set sources {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  set found [glob -nocomplain $model_dir/asap7sc7p5t_${group}_RVT_TT_*.v]
  if {[llength $found] != 1} {
    puts stderr "own_cell_models: no single $group model in $model_dir"
    exit 1
  }
  lappend sources [lindex $found 0]
}
lappend sources $model_dir/empty.v

# Flop and latch outputs change 100 ps after the clock. Clock buffers and
# gates stay at zero delay, so every register samples before any output
# moves, whatever the depth of its clock tree.
set file [open $output w]
foreach source $sources {
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {[string match *_SEQ_* $source]} {
    set count [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #0.1 (\1, \2);} text]
    if {$count < 20} {
      puts stderr "own_cell_models: only $count register outputs delayed in $source"
      exit 1
    }
  }
  foreach suffix {R L SL} {
    puts $file [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$suffix"]
  }
}
close $file
puts "own_cell_models: [llength $sources] kit files in three thresholds written to $output"
