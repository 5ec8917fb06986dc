# ============================================================================
# check_place.tcl   placed database against the flow gate
# ============================================================================

# Runs in openroad under the flow's environment (make quad-gate), on the
# globally placed database unless KUDU_CHECK_DB names another one.

set db_file $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(KUDU_CHECK_DB)]} {
  set db_file $::env(KUDU_CHECK_DB)
}
set sdc_file $::env(KUDU_GATE_SDC)

read_db $db_file
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}

set block    [ord::get_db_block]
set failures 0

proc judge {ok label detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-26s %s" $label $detail]
  } else {
    puts [format "FAIL  %-26s %s" $label $detail]
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The SDC is read again with its messages captured, so that a name which
# matches nothing (STA-0366 and the like) shows as a failure here.
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc_file} read_message]
set sdc_messages [sta::redirect_string_end]
set unmatched [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*not found[^\n]*} $sdc_messages]
judge [expr {!$read_failed && [llength $unmatched] == 0}] "constraints match" \
  "[llength $unmatched] unmatched [lrange $unmatched 0 2] $read_message"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_messages -> unconstrained
judge [expr {$unconstrained == 0}] "constrained endpoints" \
  "$unconstrained unconstrained [string range $setup_messages 0 200]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set illegal  {}
set macros   0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] || !$inside} {
    lappend illegal [$inst getName]
  }
}
judge [expr {[llength $illegal] == 0}] "macros fixed and inside" "$macros macros, illegal: $illegal"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr {[llength $open_supply] == 0}] "supply pins connected" \
  "[llength $open_supply] open [lrange $open_supply 0 4]"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ok [expr {$net ne "NULL" && [$net getSWires] ne ""}]
  judge $ok "supply grid $net_name" [expr {$ok ? "special wiring present" : "no grid"}]
}

if {$failures > 0} {
  puts "check_place: $failures failed"
  exit 1
}
puts "check_place: all passed"
exit 0
