# ============================================================================
# handoff_sdc_check.tcl   hand-off SDC against the sign-off figures
# ============================================================================

set check_name handoff_sdc_check
source [file join [file dirname [info script]] handoff_read.tcl]

foreach key {KUDU_SDC KUDU_REPORT} {
  if {![info exists ::env($key)]} {
    verdict 0 "$key is not set"
  }
}
set sdc    $::env(KUDU_SDC)
set report $::env(KUDU_REPORT)
foreach path [list $sdc $report] {
  if {![file readable $path]} {
    verdict 0 "missing input $path"
  }
}

# Figures that differ by less than this are equal. The report's figures and
# the hand-off file's arrivals have 1 fs steps, and its items five digits,
# so an item also gets half its last step.
set tolerance_ps 0.01

proc item_step_ps {text} {
  set decimals [string length [lindex [split $text .] 1]]
  return [expr {0.5e3 * pow(10, -$decimals)}]
}

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

# Figures, this mode and corner's slack items and the inputs of the run, one
# a line: figure NAME VALUE, item KIND TEXT, input PATH HASH.
set listing [exec python3 -c {
import json, sys
report = json.load(open(sys.argv[1]))
suffix = "/" + sys.argv[2] + "/" + sys.argv[3]
for name, value in report["figures"].items():
    print("figure", name, value)
for item in report["checks"].get("slack", {}).get("items", []):
    if item["name"].endswith(suffix):
        print("item", item["name"][: -len(suffix)], item["text"].split()[0])
for path, digest in report["inputs"].items():
    print("input", path, digest)
} $report $mode $pvt]
set figures [dict create]
set items   [dict create]
set inputs  [dict create]
foreach line [split $listing \n] {
  lassign $line kind name value
  dict set [dict get {figure figures item items input inputs} $kind] $name $value
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# The run must have read this mode's committed SDC and the same macro views,
# and exported the same netlist and parasitics as the hand-off set holds.
set stale {}
set committed constraints/${level}_$mode.sdc
if {![dict exists $inputs $committed] || [dict get $inputs $committed] ne [sha256 [file join $root $committed]]} {
  lappend stale $committed
}
foreach library $macro_libraries {
  set read ""
  dict for {path hash} $inputs {
    if {[file tail $path] eq [file tail $library]} {
      set read $path
    }
  }
  if {$read eq ""} {
    lappend stale "[file tail $library] (not read by the run)"
  } elseif {[sha256 $library] ne [dict get $inputs $read]} {
    lappend stale $read
  }
}
set run [file dirname $report]
foreach {ours theirs} [list $::env(KUDU_NETLIST) $run/layout/final.v $::env(KUDU_SPEF) $run/parasitics/$pvt.spef] {
  if {[catch {exec diff -q -I {^\*DATE} $ours $theirs}]} {
    lappend stale "[file tail $ours] (against $theirs)"
  }
}
if {[llength $stale]} {
  verdict 0 "$report is from other inputs: [join $stale {, }]"
}

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

if {[catch {read_sdc $sdc} message]} {
  verdict 0 "could not read $sdc: $message"
}

# Checks that the sign-off session also makes
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]

# Pins listed by a check_setup report, one a line
proc listed {option} {
  sta::redirect_string_begin
  check_setup -verbose $option
  set names {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

# A macro's input can carry a check for one edge only, as the quad's view
# does for its lane resets, which are asynchronous on assertion. Such a pin
# passes when its other edge is bounded by a maximum delay; any other
# unconstrained endpoint is a miss.
set one_edge 0
foreach name [listed -unconstrained_endpoints] {
  set pin [get_pins -quiet $name]
  set bounded 0
  if {$pin ne "" && [get_property [get_cells -of_objects $pin] ref_name] in $macro_cells} {
    foreach edge {-rise_to -fall_to} {
      set ends [find_timing_paths $edge $pin -path_delay max -group_path_count 1]
      if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
        set bounded 1
      }
    }
  }
  if {$bounded} {
    incr one_edge
  } else {
    append setup_report "\n$name is an unconstrained endpoint"
  }
}

# An asynchronous input has no input delay and is bounded by a maximum delay
# alone, as the sign-off check of constraints allows. Any other input without
# one is a miss.
set bounded 0
foreach name [listed -no_input_delay] {
  set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]
  if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
    incr bounded
  } else {
    append setup_report "\n$name has no input delay and no maximum delay"
  }
}
set clean [expr {[string trim $setup_report] eq ""}]
if {!$clean} {
  puts $setup_report
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst slack of each check kind, named as the report's items are. Latch
# checks count with the flops', since the report has no item of their own.
set worst [dict create]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set role [$end check_role]
    regsub {^latch } $role "" role
    regsub {^.*gat.*$} $role "gating" role
    set kind [string map {" " _} $role]
    set slack [ps [$end slack]]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
}

set misses {}
set compared {}

foreach {side figure} {max setup min hold} {
  set ours [ps [sta::worst_slack_cmd $side]]
  set key ${figure}_slack_${mode}_${pvt}_ns
  if {![dict exists $figures $key]} {
    verdict 0 "$report has no $key"
  }
  set theirs [format %.3f [expr {[dict get $figures $key] * 1e3}]]
  lappend compared "$figure $ours ps (sign-off $theirs)"
  if {abs($ours - $theirs) > $tolerance_ps} {
    lappend misses "$figure $ours ps against $theirs"
  }
}

dict for {kind slack} $worst {
  if {![dict exists $items $kind]} {
    lappend misses "$kind has no item in the report"
    continue
  }
  set text [dict get $items $kind]
  set theirs [format %.3f [expr {$text * 1e3}]]
  if {abs($slack - $theirs) > $tolerance_ps + [item_step_ps $text]} {
    lappend misses "$kind $slack ps against $theirs"
  }
  lappend compared "$kind $slack ($theirs)"
}

# Pulse width and minimum period are checks at clock pins, not path ends
dict for {kind text} $items {
  if {$kind ni {pulse_width min_period} && ![dict exists $worst $kind]} {
    lappend misses "$kind of the report found no path here"
  }
}

if {!$clean} {
  lappend misses "check_setup is not clean"
}
set summary "[join $compared {, }]"
if {[llength $misses]} {
  verdict 0 "[join $misses {; }] ($summary)"
}
verdict 1 "check_setup clean ($bounded inputs bounded by a maximum delay alone, $one_edge macro pins checked on one edge), $summary"
