# ============================================================================
# layer_rc.tcl   resistance of the M8 and M9 supply layers and of the cuts
# ============================================================================

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report (PSM-0021). The values are the extraction
# rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# The extraction rules hold no via resistance, nor does the technology LEF,
# so the final report's extraction, which the hold ECO, its slew repair, the
# threshold swaps and the hand-off views read, gave every cut 0 ohms. Two
# long nets behind placement wire buffers then passed the ECO's slew repair
# and broke the 320 ps limit at sign-off (423 ps at SS in rebuild (13)).
# Each cut layer gets the resistance that the platform's own estimate uses
# (set_layer_rc -via in its setRC.tcl, kilohm a cut), in ohms, on the
# database's layer, which is what extract_parasitics reads.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cut_count 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> cut kohm]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      utl::error FLW 170 "layer_rc: the platform's cut layer $cut is not in the database"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cut_count
  }
}
close $rc_file
if {$cut_count != 8} {
  utl::error FLW 171 "layer_rc: found $cut_count via resistances in the platform's setRC.tcl, not 8 (V1 to V8)"
}
puts "layer_rc: resistance of $cut_count cut layers set from the platform's setRC.tcl"
