# ============================================================================
# scan_stitch.tcl   scan chains by clock tree and location
# ============================================================================

# SDFH has only QN, so every flop of a chain inverts the shifted data.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------

# Each scan_out bit that the RTL ties low becomes a chain, fed from the
# scan_in bit of the same index. Once stitched, the bit is found by its port
# buffer, so the chains can be laid again after the clock tree.

set chains {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$term getName] -> index]} {
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]] || [$inst getName] eq "scan_out_buffer_$index"} {
      lappend chains $index
      break
    }
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  error "scan_stitch: no scan_out bit is tied low or stitched, nothing to stitch"
}

# ----------------------------------------------------------------------------
# Earlier stitch
# ----------------------------------------------------------------------------

# Lockup latches go, and so do buffers that later drive nothing, so the
# chains can be laid again from the same ports.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set output [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops and their clock trees
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# net at the root of the tree that clocks a pin, through clock gates and
# buffers
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG*       { set next [[$inst findITerm CLK] getNet] }
      BUF* - HB* { set next [[$inst findITerm A] getNet] }
      default    { return $net }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

proc centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set core_term [$block findBTerm core_clk]
if {$core_term eq "NULL" || [$core_term getNet] eq "NULL"} {
  error "scan_stitch: no core_clk port"
}
set core_root [[$core_term getNet] getName]

# each flop as {instance x y leaf}, by tree
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set root [clock_root $leaf]
  lassign [centre $inst] x y
  dict lappend domains [$root getName] [list $inst $x $y [$leaf getName]]
  incr flop_count
}
if {![dict exists $domains $core_root]} {
  error "scan_stitch: no scan flop on core_clk"
}

# ----------------------------------------------------------------------------
# Order by leaf and location
# ----------------------------------------------------------------------------

# Flops under one leaf buffer differ by a few ps of skew, and an SDFH leaves
# only about 7 ps of hold beyond the uncertainty and the repair margin. Hops
# are therefore kept under one leaf where they can be: ordered by location
# alone, 2,931 scan inputs needed a hold buffer after the tree.

# Stripes from north to south, walked east and west in turn.
proc serpentine {items stripe} {
  set keyed {}
  foreach item $items {
    set x [lindex $item 1]
    set y [lindex $item 2]
    set row [expr {int(floor(-$y / $stripe))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Leaf groups in serpentine order of their centres (8 um stripes), and the
# flops of each group in 2.16 um stripes (eight rows).
proc walk {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    set count [llength $members]
    lappend centres [list $leaf [expr {$x / $count}] [expr {$y / $count}]]
  }
  set result {}
  foreach centre [serpentine $centres 8.0] {
    lappend result {*}[serpentine [dict get $groups [lindex $centre 0]] 2.16]
  }
  return $result
}

proc mean_x {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex $flop 1]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# Other trees west to east, each walked on its own, as one sequence
set others {}
dict for {root flops} $domains {
  if {$root ne $core_root} {
    lappend others [list $root [mean_x $flops]]
  }
}
set sequence {}
foreach other [lsort -real -index 1 $others] {
  set root [lindex $other 0]
  foreach flop [walk [dict get $domains $root]] {
    lappend sequence [list $root {*}$flop]
  }
}

# Core flops in bands west to east, one band for each chain, sized so that
# every chain gets the same length. A chain starts and ends on core_clk
# flops, so the scan ports keep their core_clk budgets in the functional mode.
set chain_count [llength $chains]
set core_flops [lsort -real -index 1 [dict get $domains $core_root]]
set other_count [llength $sequence]

set plan {}
set core_next 0
set other_next 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {($flop_count * ($c + 1)) / $chain_count - ($flop_count * $c) / $chain_count}]
  set other_end [expr {($other_count * ($c + 1)) / $chain_count}]
  set slice [lrange $sequence $other_next [expr {$other_end - 1}]]
  set band_size [expr {$length - [llength $slice]}]
  set band [lrange $core_flops $core_next [expr {$core_next + $band_size - 1}]]
  set core_next [expr {$core_next + $band_size}]
  set other_next $other_end

  set band [walk $band]
  set half [expr {[llength $band] / 2}]
  set chain {}
  foreach flop [lrange $band 0 [expr {$half - 1}]] {
    lappend chain [list $core_root {*}$flop]
  }
  lappend chain {*}$slice

  # The tail runs back north, so the chain ends near the scan_out pins.
  foreach flop [lreverse [lrange $band $half end]] {
    lappend chain [list $core_root {*}$flop]
  }
  lappend plan $chain
}

# instance name as the netlist writes it, without the database's escapes
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# A synchronizer's first stage must feed nothing but the second, so it never
# ends a chain (it would drive the scan output port) nor sits ahead of a
# lockup latch. The nearest earlier flop of the same tree that is no first
# stage takes that place instead.
proc first_stage {inst} {
  set name [plain_name $inst]
  return [expr {[string match {*sync*.stage\[0\]*} $name] || [string match {*sync_stage\[0\]*} $name]}]
}

set fixed_plan {}
foreach chain $plan {
  set last [expr {[llength $chain] - 1}]
  for {set k 0} {$k <= $last} {incr k} {
    set root [lindex $chain $k 0]
    if {$k < $last && [lindex $chain [expr {$k + 1}] 0] eq $root} {
      continue
    }
    if {![first_stage [lindex $chain $k 1]]} {
      continue
    }
    for {set j [expr {$k - 1}]} {$j >= 0 && [lindex $chain $j 0] eq $root} {incr j -1} {
      if {![first_stage [lindex $chain $j 1]]} {
        set moved [lindex $chain $j]
        set chain [linsert [lreplace $chain $j $j] $k $moved]
        break
      }
    }
  }
  lappend fixed_plan $chain
}
set plan $fixed_plan

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_stitch: no $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x * $dbu)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y * $dbu)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# output net of a flop, made if the flop drove nothing
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc pin_centre {term} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# every scan input comes off its old net first
set old_nets {}
foreach chain $plan {
  foreach element $chain {
    set scan_input [[lindex $element 1] findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend old_nets [$scan_input getNet]
    }
    $scan_input disconnect
  }
}

# Leaf buffers of each tree, as {net x y}. Only nets driven by a buffer
# count, so a latch never hangs behind a clock gate.
set ::leaf_buffers [dict create]
dict for {root flops} $domains {
  set seen {}
  foreach flop $flops {
    set net [$block findNet [lindex $flop 3]]
    set driver [net_driver $net]
    if {$driver eq "" || [lsearch -exact $seen [$net getName]] >= 0} {
      continue
    }
    lappend seen [$net getName]
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict lappend ::leaf_buffers $root [list $net {*}[centre [$driver getInst]]]
    }
  }
}

# leaf buffer of a tree nearest to x, y, or "" if the tree has none
proc nearest_leaf {root x y} {
  if {![dict exists $::leaf_buffers $root]} {
    return ""
  }
  set best ""
  set best_distance 1e9
  foreach leaf [dict get $::leaf_buffers $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# With SCAN_LOCKUP_ON_LEAF set, a lockup latch sits beside the leaf buffer
# of its tree nearest to the flop that it feeds, on that leaf's net. Placed
# between the two flops on the first flop's own net, latches at the top lay
# up to 250 um from their leaf, with 297 ps of clock slew and a data wire
# that took the half period of a core to register clock hop.
set lockup_on_leaf [expr {[info exists ::env(SCAN_LOCKUP_ON_LEAF)] && $::env(SCAN_LOCKUP_ON_LEAF)}]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain INDEX scan_in\[INDEX\] scan_out\[INDEX\] FLOPS LATCHES"
puts $report "# then one line per element in shift order: POSITION KIND CLOCK INVERSIONS INSTANCE"
puts $report "# INVERSIONS is the number of inversions from scan_in to the element's output, modulo 2:"
puts $report "# 1 means the element shows the complement of the bit that entered at scan_in."
puts $report "# Names are the netlist's, without the escape of Verilog."
puts $report "# A latch is a lockup latch (transparent while its clock is low) and adds no shift cycle."

set latches 0
foreach index $chains chain $plan {
  set in_term  [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]

  # scan_in port buffer
  set buffer [$block findInst "scan_in_buffer_$index"]
  if {$buffer eq "NULL"} {
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [new_net "scan_in\[$index\]"]
      $in_term connect $in_net
    }
    lassign [pin_centre $in_term] x y
    set buffer [new_cell BUFx2_ASAP7_75t_L "scan_in_buffer_$index" $x [expr {$y - 1.0}]]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect [new_net "scan_in_buffered_$index"]
  }
  set previous_net [[$buffer findITerm Y] getNet]

  set previous_root ""
  set previous_inst ""
  set inversions 0
  set position 0
  set lines {}
  set chain_latches 0
  foreach element $chain {
    lassign $element root inst x y

    # Lockup latch where the chain changes tree, on the clock net of the flop
    # that it follows. Hung on the root instead, the latches spread the port
    # net over the whole quad and slowed the edge at the clock pin.
    if {$previous_root ne "" && $root ne $previous_root} {
      set leaf [expr {$lockup_on_leaf ? [nearest_leaf $previous_root $x $y] : ""}]
      if {$leaf ne ""} {
        lassign $leaf clock_net latch_x latch_y
      } else {
        lassign [centre $previous_inst] x_from y_from
        set latch_x [expr {($x_from + $x) / 2}]
        set latch_y [expr {($y_from + $y) / 2}]
        set clock_net [[$previous_inst findITerm CLK] getNet]
      }
      set latch [new_cell DLLx1_ASAP7_75t_L "scan_lockup_${index}_$chain_latches" $latch_x $latch_y]
      [$latch findITerm CLK] connect $clock_net
      [$latch findITerm D] connect $previous_net
      set previous_net [new_net "scan_lockup_${index}_${chain_latches}_q"]
      [$latch findITerm Q] connect $previous_net
      lappend lines [format "%6d latch %-10s %d %s" $position $previous_root $inversions [plain_name $latch]]
      incr chain_latches
    }

    [$inst findITerm SI] connect $previous_net
    set inversions [expr {1 - $inversions}]
    lappend lines [format "%6d flop  %-10s %d %s" $position $root $inversions [plain_name $inst]]

    set previous_net  [output_net $inst]
    set previous_root $root
    set previous_inst $inst
    incr position
  }

  # scan_out port buffer in place of the tie
  set buffer [$block findInst "scan_out_buffer_$index"]
  if {$buffer eq "NULL"} {
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    lassign [pin_centre $out_term] x y
    set buffer [new_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$index" $x [expr {$y - 1.0}]]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous_net

  puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $position $chain_latches"
  puts $report [join $lines "\n"]
  puts [format "scan_stitch: chain %d, %d flops, %d lockup latches, last %s" \
    $index $position $chain_latches [plain_name $previous_inst]]
  incr latches $chain_latches
}
close $report

# Buffers that fed only scan inputs before are left without a load.
set removed 0
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  set driver [net_driver $net]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  set upstream [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne "NULL"} {
    lappend old_nets $upstream
  }
}

puts "scan_stitch: $flop_count flops in [llength $chains] chains over [dict size $domains] clock trees,\
  $latches lockup latches, $removed buffers without load removed"

# new cells get their supplies
global_connect
