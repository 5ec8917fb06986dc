# ============================================================================
# rx_delay.tcl   delay cells on the receive data inputs
# ============================================================================

# The PHY holds rx_data for 0 ps after the clock pin, so each capture flop
# needs as much data delay as its clock insertion at FF. Two delay cells go
# on every rx_data input beside its pin, ahead of the port buffer, and hold
# repair takes what is left. Repair alone stalled on these inputs, and an
# early clock branch for the capture flops put 96 ps of skew into each lane.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set delay_stages 2

set inserted 0
foreach term [$block getBTerms] {
  if {![string match {rx_data_*} [$term getName]]} {
    continue
  }
  set port_net [$term getNet]
  set loads [$port_net getITerms]
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [$core yMin]

  set net $port_net
  for {set stage 1} {$stage <= $delay_stages} {incr stage} {
    set name [string map {[ _ ] _} [$term getName]]_delay$stage
    set cell [odb::dbInst_create $block $delay_master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm Y] connect $net
    incr inserted
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}
if {$inserted != 160 * $delay_stages} {
  error "rx_delay: $inserted delay cells, [expr {160 * $delay_stages}] expected"
}
utl::info FLW 134 "rx_delay: $inserted delay cells on the rx_data inputs"

global_connect
source [file join [file dirname [info script]] .. common post_cts.tcl]
