#!/usr/bin/env tclsh
# ============================================================================
# macro_libs.tcl   run-time fakeram Liberty copies without power groups
# ============================================================================

# The kit's fakeram views carry their own internal and leakage power. Sign-off
# adds the specification's per-macro power on top, so the copies drop every
# power group and leave timing untouched. The kit ships one typical view, so
# each corner gets the same data under its own file name.

if {[llength $argv] != 2} {
  puts stderr "usage: macro_libs.tcl PLATFORM_DIR OUTPUT_DIR"
  exit 2
}
lassign $argv platform_dir output_dir
file mkdir $output_dir

set macros  {fakeram7_64x256 fakeram_256x64}
set corners {slow typical fast}

# groups and attributes to drop
set drop_groups     {internal_power leakage_power power_lut_template}
set drop_attributes {cell_leakage_power default_cell_leakage_power default_leakage_power_density leakage_power_unit}

foreach macro $macros {
  set source [file join $platform_dir lib NLDM $macro.lib]
  set handle [open $source r]
  set lines [split [read $handle] "\n"]
  close $handle

  set kept {}
  set skip_depth 0
  set dropped 0
  foreach line $lines {
    set depth_change [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$skip_depth > 0} {
      incr skip_depth $depth_change
      continue
    }
    if {[regexp {^\s*(\w+)\s*\(} $line -> group] && $group in $drop_groups} {
      incr dropped
      set skip_depth $depth_change
      continue
    }
    if {[regexp {^\s*(\w+)\s*:} $line -> attribute] && $attribute in $drop_attributes} {
      incr dropped
      continue
    }
    lappend kept $line
  }

  if {$dropped == 0} {
    puts stderr "macro_libs: no power group found in $source"
    exit 1
  }

  # A copy that is already current keeps its date, because the flow
  # rebuilds every stage from synthesis when a Liberty file is newer.
  set text [join $kept "\n"]
  foreach corner $corners {
    set target [file join $output_dir ${macro}_$corner.lib]
    if {[file exists $target]} {
      set handle [open $target r]
      set current [read $handle]
      close $handle
      if {$current eq $text} {
        puts "macro_libs: $target is current"
        continue
      }
    }
    set handle [open $target w]
    puts -nonewline $handle $text
    close $handle
    puts "macro_libs: $target ($dropped groups and attributes dropped)"
  }
}
