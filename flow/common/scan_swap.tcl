# ============================================================================
# scan_swap.tcl   replace plain flops by scan flops
# ============================================================================

# Every DFFHQNx1..x3 becomes the SDFH of the same drive and threshold, with
# the same QN polarity. Flops with an asynchronous reset (the reset
# synchronizers) have no scan twin and stay as they are. Until the chains are
# stitched, SI takes the flop's own QN. SI on the D net instead put every
# input port on two pins of each port flop, and hold repair after the clock
# tree stalled on the second one.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_term [$block findBTerm scan_en]
if {$scan_enable_term eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_term getNet]

set swapped 0
set plain_area 0
set scan_area 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]L?)$} [$master getName] -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${size}_ASAP7_75t_$vt in the libraries"
  }

  set name     [$inst getName]
  set clock    [[$inst findITerm CLK] getNet]
  set data     [[$inst findITerm D] getNet]
  set output   [[$inst findITerm QN] getNet]

  # new flop under a temporary name, then the old one goes
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D]   connect $data
  [$scan_inst findITerm SE]  connect $scan_enable
  if {$output ne "NULL"} {
    [$scan_inst findITerm QN] connect $output
    [$scan_inst findITerm SI] connect $output
  } else {
    [$scan_inst findITerm SI] connect $data
  }

  set plain_area [expr {$plain_area + [$master getWidth] * [$master getHeight]}]
  set scan_area  [expr {$scan_area + [$scan_master getWidth] * [$scan_master getHeight]}]
  incr swapped
}

set dbu [$block getDbUnitsPerMicron]
puts [format "scan_swap: %d flops swapped, flop area %.1f um2 -> %.1f um2" \
  $swapped [expr {double($plain_area) / $dbu / $dbu}] [expr {double($scan_area) / $dbu / $dbu}]]
