# ============================================================================
# eco_liberty.tcl   corner Liberty for the ECO's timing sessions
# ============================================================================

# The ICG's falling clock arc to GCLK holds only while ENA or SE is 1, and
# OpenSTA drops a conditioned arc under case analysis, so in shift mode
# (test_mode 1 at every SE) the gated registers lose their clock and go
# untimed. The sequential libraries are therefore read from copies without
# that condition. A copy in which nothing was removed stops the run.
proc read_eco_liberty {corners} {
  define_corners {*}$corners
  set folder $::env(OBJECTS_DIR)/liberty
  file mkdir $folder
  foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      if {[string match *_SEQ_* [file tail $library]]} {
        set library [ungated_copy $library $folder]
      }
      read_liberty -corner $corner $library
    }
  }
}

proc ungated_copy {library folder} {
  set name [file rootname [file tail $library]]
  if {[file extension $library] ne ".gz"} {
    set name [file tail $library]
  }
  set copy $folder/$name
  set file [open $library rb]
  if {[file extension $library] eq ".gz"} {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {!$count} {
    error "eco_liberty: no clock gate arc condition in $library"
  }
  set file [open $copy.part w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.part $copy
  return $copy
}

# One routed top in one corner, with its extracted wires and a mode's SDC
proc read_routed_top {corner database parasitics constraints} {
  read_eco_liberty $corner
  read_db $database
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
}
